# Repair after the clock tree

source flow/scripts/eco.tcl

# Estimate the parasitics again after the clock edits
# The repair stops with EST-0104 (inconsistent parasitics state) on the estimate that the tree's balance chains
# left behind, as in the clock-tree trials k4a and k4b.
estimate_parasitics -placement
report_repair repair_cts "before repair"

# Time the reset ports as mode shift does
# The added checks stay in the constraints that the stage writes, so the later repairs keep them.
time_resets_as_shift

# Buffer the ports over the slew limit
buffer_ports repair_cts ""
estimate_parasitics -placement

# Repair slew with margin ahead of the timing
repair_slew $::env(REPAIR_SLEW_MARGIN)

# Repair setup with margin, then hold
repair_timing_helper -setup_margin $::env(REPAIR_SETUP_MARGIN)

# Repair slew to the limit last, for the nets of the hold buffers
# A margin here undoes hold: at 15% this repair put 415 buffers on 294 nets after the hold repair and left hold at
# -6.4 ps in the clock-stage trial c4b.
repair_slew 0
report_repair repair_cts "after repair"

# Legalize
detailed_placement
check_placement -verbose
