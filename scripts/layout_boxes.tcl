# Shapes for the layout picture
#
# Usage: ODB=... BOXES=... openroad -no_init -exit scripts/layout_boxes.tcl

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set out [open $::env(BOXES) w]

# Write the die, then one line per macro and per standard cell
# Fill and decap cells are left out, so that the picture shows the placed logic.
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match FILLER* $name] || [string match DECAP* $name]} continue
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match TAP* $name]} {
    set kind tap
  } elseif {[string match ICG* $name] || [string match u_clk_* [$inst getName]] || [string match clkbuf* [$inst getName]]} {
    set kind clock_cell
  } else {
    set kind cell
  }
  set box [$inst getBBox]
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  incr count
}

# Write the wires of the clock nets above the leaves, the trunk apart
# clock_layers.tcl marks these nets CLOCK and the leaf nets SIGNAL. An unrouted database has no wires.
set wires 0
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
set paths [odb::dbWirePathItr]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
  set trunk [regexp {^(clk|axi_clk|clk_trunk_.*|clk_htree_.*|clk_spine_.*|clk_tap_[0-9]+)$} [$net getName]]
  set kind [expr {$trunk ? "trunk" : "clock"}]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} continue
      puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      incr wires
    }
  }
}

# Write the straps of the power grid on M8 and M9
set straps 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ni {M8 M9}} continue
      puts $out "power [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      incr straps
    }
  }
}
close $out
puts "layout_boxes: $count instances, $wires clock wire shapes, $straps power straps, $dbu units per um"
if {!$count} {
  puts "layout_boxes: FAIL, no instances in $::env(ODB)"
  exit 1
}
