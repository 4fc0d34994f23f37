# Timing model of one corner

set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
set name $::env(DESIGN_NAME)
set spef $views/${name}_$corner.spef
set model $views/${name}_$corner.lib

# Load the corner's libraries and the final database
# Only this corner is loaded. With several corners in one session, every view gets the slow corner's clock to
# output.
source [file dirname [info script]]/view_libraries.tcl
suppress_message STA 1212
read_view_libraries $corner $::env(OBJECTS_DIR)/liberty_$corner
read_db $::env(VIEW_ODB)
puts "write_views: read $::env(VIEW_ODB) at corner $corner"

# Read the corner's parasitics
read_spef $spef
puts "write_views: read $spef"

# Read the functional constraints with the tree built
set ::clock_tree_built 1
read_sdc constraints/views.sdc
set_propagated_clock [all_clocks]

# Read the parasitics again
# Once the budget reference has asked for an arrival, the timer keeps each net's reduced model, which the
# constraints' set_load does not reach.
read_spef $spef

# Write the timing model
# write_timing_model leaves out every derate, so the grade is applied where the view is read.
write_timing_model -library_name ${name}_$corner -cell_name $name $model
puts "write_views: wrote $model"

# Check the model
set file [open $model]
set text [read $file]
close $file
set arcs [regexp -all {related_pin} $text]
puts "write_views: $arcs timing groups"
if {![regexp "cell \\(\"?$name\"?\\)" $text] || $arcs == 0} {
  puts "write_views: FAIL $model holds no timing of $name"
  exit 1
}
puts "write_views: PASS"
