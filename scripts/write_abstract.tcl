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
puts "write_abstract: $::env(VIEW_ODB)"

# Write the abstract
write_abstract_lef -bloat_occupied_layers $views/$name.lef
puts "write_abstract: wrote $views/$name.lef"

# Write the netlist
write_verilog -remove_cells [find_physical_only_masters] $views/$name.v
puts "write_abstract: wrote $views/$name.v"
puts "write_abstract: PASS"
