# Timing views

# Read the functional constraints without their driving cell
# write_timing_model counts the driving cell of the clock port into every arc of the view, and the SoC puts its own
# driver on every port. set_driving_cell is therefore made a no-op while the functional mode is read, so that the
# views cannot drift from it.
rename ::set_driving_cell ::views_set_driving_cell
proc ::set_driving_cell {args} {}
source constraints/func.sdc
rename ::set_driving_cell {}
rename ::views_set_driving_cell ::set_driving_cell
