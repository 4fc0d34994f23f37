# Hand-off constraints of one mode

set mode $::env(VIEW_MODE)
set views $::env(VIEW_DIR)
set name $::env(DESIGN_NAME)
file mkdir $views

# Load both corners and their parasitics
# The budgets count from the register nearest the mean clock arrival at every corner, so both are loaded here.
suppress_message STA 1212
define_corners slow fast
foreach corner {slow fast} {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(VIEW_ODB)
foreach corner {slow fast} {
  read_spef -corner $corner $views/${name}_$corner.spef
}
puts "write_view_sdc: $::env(VIEW_ODB) in mode $mode"

# Read the mode with the tree built
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# Write the constraints
# write_sdc resolves the grade and the budget references into plain commands, so the file stands alone.
write_sdc -no_timestamp $views/${name}_$mode.sdc
puts "write_view_sdc: wrote $views/${name}_$mode.sdc"
puts "write_view_sdc: PASS"
