# Supply connections

# Connect the cells that this step added
# ORFS itself connects them only in its final report, so every step that inserts buffers or tie cells ends here.
global_connect
