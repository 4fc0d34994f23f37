# Hand-off constraints of one mode at one corner

set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
set name $::env(DESIGN_NAME)
set constraints $views/${name}_${mode}_$corner.sdc

# Load the one corner
# Each port budget counts from the register whose clock arrival lies nearest the mean, and that register depends on
# the corners loaded. The sign-off run times one corner a session, so each corner's constraints are written in a
# session of their own with only that corner loaded, and name the register that the sign-off names at that corner.
# One file for all three corners (build m7) named a register near the mean at every corner, whose clock arrived
# 3.2 ps earlier at FF than the sign-off's, and the read-back's worst func setup slack at FF missed the sign-off's
# by that much.
if {$corner ni {ss tt ff}} {
  puts "write_view_sdc: FAIL corner $corner is unknown"
  exit 1
}
source [file dirname [info script]]/view_libraries.tcl
suppress_message STA 1212
read_view_libraries $corner $::env(OBJECTS_DIR)/liberty_$corner
read_db $::env(VIEW_ODB)
puts "write_view_sdc: read $::env(VIEW_ODB) for mode $mode at corner $corner"

# Read the corner's parasitics
read_spef $views/${name}_$corner.spef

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
