# Hand-off constraints of one mode

set mode $::env(VIEW_MODE)
set views $::env(VIEW_DIR)
set name $::env(DESIGN_NAME)
set corners {ss tt ff}
set constraints $views/${name}_$mode.sdc

# Load every corner
# The budgets count from one register whose clock arrival is near the mean at every corner, so all three are
# loaded here.
source [file dirname [info script]]/view_libraries.tcl
suppress_message STA 1212
define_corners {*}$corners
foreach corner $corners {
  read_view_libraries $corner $::env(OBJECTS_DIR)/liberty_$corner $corner
}
read_db $::env(VIEW_ODB)
puts "write_view_sdc: read $::env(VIEW_ODB) for mode $mode"

# Read the parasitics of every corner
foreach corner $corners {
  read_spef -corner $corner $views/${name}_$corner.spef
}

# Read the mode with the tree built
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# Write the constraints
# write_sdc resolves the grade and the budget references into plain commands, so the file stands alone.
write_sdc -no_timestamp $constraints
puts "write_view_sdc: wrote $constraints"

# Check that the file reads nothing else
set file [open $constraints]
set text [read $file]
close $file
foreach pattern {{^\s*(source|read_\w+|include)\s} {/opt/} {constraints/}} {
  if {[regexp -line $pattern $text line]} {
    puts "write_view_sdc: FAIL $constraints refers to another file: $line"
    exit 1
  }
}
set derates [regexp -all -line {^set_timing_derate } $text]
set limits [regexp -all -line {^set_max_transition } $text]
set references [regexp -all {\-reference_pin} $text]
puts "write_view_sdc: $derates derates, $limits transition limits, $references delays against a reference pin"
if {$derates < 8 || $limits < 3} {
  puts "write_view_sdc: FAIL $constraints lacks the grade"
  exit 1
}
puts "write_view_sdc: PASS"
