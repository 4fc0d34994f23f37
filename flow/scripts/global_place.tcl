# After global placement

# Stitch the scan chains by location
source flow/scripts/scan_stitch.tcl

# Connect the new cells to the supplies
global_connect
