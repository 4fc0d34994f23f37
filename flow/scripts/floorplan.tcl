# Macro, keep-out and pin placement

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]

# Report the core size against the cell area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: core %.2f x %.2f um (%.0f um2), cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
  $core_width $core_height [expr {$core_width * $core_height}] $cell_area $macro_area \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Find the macros by instance path
set key_banks {}
set value_banks {}
set angle_tables {}
set history {}
set weights {}
set score_buffer {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_key_ring\..*bank\[?([0-7])} $name -> bank]} {
    dict set key_banks $bank $inst
  } elseif {[regexp {^u_value_ring\..*bank\[?([0-7])} $name -> bank]} {
    dict set value_banks $bank $inst
  } elseif {[regexp {^u_rotator\..*table\[?([0-3])} $name -> table]} {
    dict set angle_tables $table $inst
  } elseif {[string match *u_history.* $name]} {
    set history $inst
  } elseif {[string match *u_weights.* $name]} {
    set weights $inst
  } elseif {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
    set score_buffer $inst
  } else {
    utl::error FLW 901 "floorplan: macro $name has no place in the floorplan"
  }
}
if {[dict size $key_banks] != 8 || [dict size $value_banks] != 8 || [dict size $angle_tables] != 4 ||
    $history eq "" || $weights eq "" || $score_buffer eq ""} {
  utl::error FLW 902 "floorplan: expected 8 key banks, 8 value banks, 4 angle tables, history, weights and score buffer"
}

set macro_width 16.72
set macro_height 84.0

# place_macro moves a macro by up to a few tenths of a micron to put its pins on track, so targets at the core's
# edge stand back by this much.
set snap_allowance 0.3

# Pin channel between the two macros of a pair. Each macro has 267 pins on its channel edge, on M4.
set pin_channel 5.0
set pair_width [expr {2 * $macro_width + $pin_channel}]

# Place the ring row against the north edge
# Each of the 8 pairs gets an eighth of the core width, key ring in the west half and value ring in the east half.
# In every pair of this file the left macro is turned R180 and the right one mirrored MX, so both have their pins on
# the shared channel and their clock, address and control pins at the bottom, next to the logic.
set slot_width [expr {$core_width / 8.0}]
if {$slot_width < $pair_width + 1.0} {
  utl::error FLW 903 "floorplan: core width $core_width um is too narrow for the ring row"
}
set ring_y [expr {$core_uy - $macro_height - $snap_allowance}]
set ring_order {}
foreach bank {0 2 4 6} {
  lappend ring_order [dict get $key_banks $bank] [dict get $key_banks [expr {$bank + 1}]]
}
foreach bank {0 2 4 6} {
  lappend ring_order [dict get $value_banks $bank] [dict get $value_banks [expr {$bank + 1}]]
}
for {set pair 0} {$pair < 8} {incr pair} {
  set x [expr {$core_lx + $pair * $slot_width + ($slot_width - $pair_width) / 2.0}]
  place_macro -macro_name [[lindex $ring_order [expr {2 * $pair}]] getName] -location [list $x $ring_y] -orientation R180
  place_macro -macro_name [[lindex $ring_order [expr {2 * $pair + 1}]] getName] \
    -location [list [expr {$x + $macro_width + $pin_channel}] $ring_y] -orientation MX
}

# Place the angle tables on the west side
# The row stands clear of the west edge by a strip of logic rows, which carries the register block and the wires
# from the west pins. It is centred in the height below the ring row.
set west_strip 15.0
set lower_band [expr {$ring_y - $core_ly}]
set table_y [expr {$core_ly + ($lower_band - $macro_height) / 2.0}]
set table_gap 2.0
set x [expr {$core_lx + $west_strip}]
foreach {left right} {0 1 2 3} {
  place_macro -macro_name [[dict get $angle_tables $left] getName] -location [list $x $table_y] -orientation R180
  place_macro -macro_name [[dict get $angle_tables $right] getName] \
    -location [list [expr {$x + $macro_width + $pin_channel}] $table_y] -orientation MX
  set x [expr {$x + $pair_width + $table_gap}]
}

# Place the history and weight macros against the east edge
set x [expr {$core_ux - $pair_width - $snap_allowance}]
place_macro -macro_name [$history getName] -location [list $x $table_y] -orientation R180
place_macro -macro_name [$weights getName] -location [list [expr {$x + $macro_width + $pin_channel}] $table_y] -orientation MX

# Place the score buffer between the score and softmax areas
# It sits at the centre line below the ring row, pins facing west towards the score array.
set buffer_width 8.36
set buffer_height 42.0
set buffer_gap 10.0
set buffer_x [expr {$core_lx + ($core_width - $buffer_width) / 2.0}]
set buffer_y [expr {$ring_y - $buffer_gap - $buffer_height}]
place_macro -macro_name [$score_buffer getName] -location [list $buffer_x $buffer_y] -orientation MX

# Lock the macros and check that each lies in the core
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  $inst setPlacementStatus LOCKED
  set box [$inst getBBox]
  set bounds [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  lassign $bounds x1 y1 x2 y2
  if {$x1 < $core_lx || $y1 < $core_ly || $x2 > $core_ux || $y2 > $core_uy} {
    utl::error FLW 904 "floorplan: macro [$inst getName] at $bounds leaves the core"
  }
}

# Sort the ports by edge
set south_west {}
set south_east {}
set west {}
set west_clocks {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  if {[string match in_* $name]} {
    lappend south_west $name
  } elseif {[string match out_* $name]} {
    lappend south_east $name
  } elseif {$name in {clk axi_clk}} {
    lappend west_clocks $name
  } else {
    lappend west $name
  }
}

# Constrain the pins
# The streams face the matrix array on the south edge. Everything else enters on the west edge below the ring
# row, and the clocks at mid-height of the logic rows, where the trunk starts.
set die [$block getDieArea]
set die_cx [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set pin_margin 5.0
set clock_y [expr {$core_ly + $lower_band / 2.0}]
set_io_pin_constraint -pin_names $south_west -region bottom:[expr {$core_lx + $pin_margin}]-[expr {$die_cx - $pin_margin}]
set_io_pin_constraint -pin_names $south_east -region bottom:[expr {$die_cx + $pin_margin}]-[expr {$core_ux - $pin_margin}]
set_io_pin_constraint -pin_names $west -region left:[expr {$core_ly + $pin_margin}]-[expr {$ring_y - $pin_margin}]

# Place the clock pins on the trunk layer
# Each clock pin sits on an M6 track at mid-height of the logic rows, as wide as the trunk's wire (48 nm), so that
# the trunk leaves the port without a run on the layers below. The kit's rule M6.W.3 forbids an even multiple of
# the minimum width: pins of 64 nm gave four M6.W.3 errors at sign-off (run s9).
set track_offset 0.016
set track_pitch 0.064
set clock_track [expr {round(($clock_y - $track_offset) / $track_pitch)}]
foreach name $west_clocks {
  set y [expr {$track_offset + $clock_track * $track_pitch}]
  place_pin -pin_name $name -layer M6 -location [list 0.0 $y] -pin_size {0.384 0.048} -force_to_die_boundary
  puts [format "floorplan: %s on M6 at y %.3f" $name $y]
  incr clock_track -16
}
puts "floorplan: [llength $south_west] pins south-west, [llength $south_east] south-east, [llength $west] west, clocks [join $west_clocks]"
