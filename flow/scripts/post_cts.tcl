# Timing repair against the built tree

# Read the constraints again
# The port budgets count from the mean clock arrival at the registers, which exists only once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
