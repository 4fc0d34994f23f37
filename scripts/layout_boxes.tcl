# Instance boxes for the layout picture
#
# Usage: ODB=... BOXES=... openroad -no_init -exit scripts/layout_boxes.tcl

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set out [open $::env(BOXES) w]

# Write the die, then one line per macro and per standard cell
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [expr {[$master isBlock] ? "macro" : ([string match TAP* [$master getName]] ? "tap" : "cell")}]
  set box [$inst getBBox]
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  incr count
}
close $out
puts "layout_boxes: $count instances, $dbu units per um"
