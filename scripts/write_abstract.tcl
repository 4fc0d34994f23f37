# Abstract and netlist

source $::env(SCRIPTS_DIR)/util.tcl

set views $::env(VIEW_DIR)
set name $::env(DESIGN_NAME)
file mkdir $views

# Load the slow libraries and the final database
# The libraries tell logic cells from taps, fill and decap, which the netlist leaves out.
suppress_message STA 1212
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(VIEW_ODB)
puts "write_abstract: read $::env(VIEW_ODB)"

# Write the abstract
write_abstract_lef -bloat_occupied_layers $views/$name.lef
puts "write_abstract: wrote $views/$name.lef"

# Write the netlist
set physical [find_physical_only_masters]
write_verilog -remove_cells $physical $views/$name.v
puts "write_abstract: wrote $views/$name.v without the [llength $physical] physical-only masters"

# Count what the netlist kept and left out
set kept 0
set left 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $physical} {
    incr left
  } else {
    incr kept
  }
}
puts "write_abstract: $kept instances written, $left taps, fill and decaps left out"
if {$kept == 0} {
  puts "write_abstract: FAIL the netlist holds no instance"
  exit 1
}
puts "write_abstract: PASS"
