# Row cuts and tap cells

# Collect the macro rows
# The keep-outs are made here rather than with the macros, because the macro placer counts a hard blockage over a
# placed macro twice and then finds no room for the cells.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set ring_box {}
set table_box {}
set conv_box {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set bounds [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  set name [string map {\\ {}} [$inst getName]]
  if {[string match u_key_ring.* $name] || [string match u_value_ring.* $name]} {
    lappend ring_box $bounds
  } elseif {[string match u_rotator.* $name]} {
    lappend table_box $bounds
  } elseif {[string match *u_conv.* $name]} {
    lappend conv_box $bounds
  }
}

# Block the macro rows
# The channels between the macros of a row are too narrow for useful rows and carry the macros' pin wires, so
# each row of macros is one hard placement blockage, out to the core edge where the row reaches it. The tap cell
# rows under these blockages are removed below, and tapcell leaves a row halo around every macro.
foreach group [list $ring_box $table_box $conv_box] edges {{west east north} {} {east}} {
  set x1 [tcl::mathfunc::min {*}[lmap box $group {lindex $box 0}]]
  set y1 [tcl::mathfunc::min {*}[lmap box $group {lindex $box 1}]]
  set x2 [tcl::mathfunc::max {*}[lmap box $group {lindex $box 2}]]
  set y2 [tcl::mathfunc::max {*}[lmap box $group {lindex $box 3}]]
  if {"west" in $edges} {
    set x1 $core_lx
  }
  if {"east" in $edges} {
    set x2 $core_ux
  }
  if {"north" in $edges} {
    set y2 $core_uy
  }
  odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  puts [format "tapcell: keep-out %.2f %.2f %.2f %.2f" $x1 $y1 $x2 $y2]
}

# Keep cells away from the clock ports
# Only the port buffers stand in front of the clock pins, each in a slot of its own at the row of its pin. With the
# cells packed around the port (about 65 within 8 um on build m5), the ECO's router left clk open between its port
# and its buffer twice (DRT-0206).
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set port_rows {}
foreach name {axi_clk clk} {
  set pin_box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
  lappend port_rows [expr {$core_ly + floor(($pin_y - $core_ly) / $row_height) * $row_height}]
}
set port_rows [lsort -real $port_rows]
set slot_width 3.0
set port_depth 10.0
set port_margin 5.0
set bands {}
set y [expr {[lindex $port_rows 0] - $port_margin}]
foreach row_y $port_rows {
  lappend bands [list $core_lx $y [expr {$core_lx + $slot_width}] $row_y]
  set y [expr {$row_y + $row_height}]
}
lappend bands [list $core_lx $y [expr {$core_lx + $slot_width}] [expr {[lindex $port_rows end] + $row_height + $port_margin}]]
lappend bands [list [expr {$core_lx + $slot_width}] [expr {[lindex $port_rows 0] - $port_margin}] \
  [expr {$core_lx + $port_depth}] [expr {[lindex $port_rows end] + $row_height + $port_margin}]]
foreach band $bands {
  lassign $band x1 y1 x2 y2
  odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  puts [format "tapcell: clock port keep-out %.2f %.2f %.2f %.2f" $x1 $y1 $x2 $y2]
}

# Remove the rows under the keep-outs
# tapcell cuts rows only around each macro, which leaves short pieces in the channels of a macro row. Every row
# that crosses a hard placement blockage is replaced by the pieces beside it.
set keep_outs {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend keep_outs [$blockage getBBox]
  }
}
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set cuts {}
  foreach keep_out $keep_outs {
    if {[$keep_out yMin] < [$box yMax] && [$keep_out yMax] > [$box yMin] &&
        [$keep_out xMin] < [$box xMax] && [$keep_out xMax] > [$box xMin]} {
      lappend cuts [list [$keep_out xMin] [$keep_out xMax]]
    }
  }
  if {[llength $cuts] == 0} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  lassign [$row getOrigin] origin_x origin_y
  set orient [$row getOrient]
  set direction [$row getDirection]
  set spacing [$row getSpacing]
  set last_site [$row getSiteCount]
  odb::dbRow_destroy $row
  incr removed
  set start 0
  set piece 0
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut cut_min cut_max
    set stop [expr {($cut_min - $origin_x) / $spacing}]
    if {$stop > $start} {
      odb::dbRow_create $block ${name}_$piece $site [expr {$origin_x + $start * $spacing}] $origin_y \
        $orient $direction [expr {$stop - $start}] $spacing
      incr piece
    }
    set start [expr {max($start, ($cut_max - $origin_x + $spacing - 1) / $spacing)}]
  }
  if {$last_site > $start} {
    odb::dbRow_create $block ${name}_$piece $site [expr {$origin_x + $start * $spacing}] $origin_y \
      $orient $direction [expr {$last_site - $start}] $spacing
  }
}
puts "tapcell: $removed rows cut at [llength $keep_outs] keep-outs"

# Insert the tap and end cap cells
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)
