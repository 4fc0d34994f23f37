# Timing views of one corner

set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
set name $::env(DESIGN_NAME)
set started [clock seconds]
file mkdir $views

# Load the corner's libraries and the final database
# Only this corner is loaded. With several corners in one session, every view gets the slow corner's clock to
# output.
suppress_message STA 1212
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(VIEW_ODB)
puts "write_views: $::env(VIEW_ODB) at the $corner corner"

# Check that the database is routed
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed == 0} {
  puts "write_views: FAIL $::env(VIEW_ODB) has no routed net"
  exit 1
}
puts "write_views: $routed routed nets"

# Set the cut resistances
# The extraction rules hold no via resistance, so the cuts take the platform's values, as in the flow's final report.
source $::env(PLATFORM_DIR)/setRC.tcl

# Extract the parasitics
# The kit has one set of extraction rules, so the SPEF of every corner holds the same values.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/${name}_$corner.spef
read_spef $views/${name}_$corner.spef
puts "write_views: wrote $views/${name}_$corner.spef ([expr {[clock seconds] - $started}] s)"

# Read the constraints with the tree built
set ::clock_tree_built 1
read_sdc constraints/views.sdc
set_propagated_clock [all_clocks]

# Write the timing model
# write_timing_model leaves out every derate, so the grade is applied where the view is read.
write_timing_model -library_name ${name}_$corner -cell_name $name $views/${name}_$corner.lib
puts "write_views: wrote $views/${name}_$corner.lib ([expr {[clock seconds] - $started}] s)"
puts "write_views: PASS"
