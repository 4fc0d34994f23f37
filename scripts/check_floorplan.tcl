# Floorplan and scan targets on the placed design

source $::env(SCRIPTS_DIR)/util.tcl
if {![file readable $::env(RESULTS_DIR)/$::env(CI_ODB)]} {
  puts "check_floorplan: FAIL cannot run: no $::env(RESULTS_DIR)/$::env(CI_ODB)"
  exit 1
}
read_db $::env(RESULTS_DIR)/$::env(CI_ODB)

set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set failures {}
puts "check_floorplan: $::env(CI_ODB)"

proc microns {box} {
  return [list [expr {[$box xMin] / $::dbu}] [expr {[$box yMin] / $::dbu}] \
    [expr {[$box xMax] / $::dbu}] [expr {[$box yMax] / $::dbu}]]
}

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

lassign [microns [$block getCoreArea]] core_lx core_ly core_ux core_uy
lassign [microns [$block getDieArea]] die_lx die_ly die_ux die_uy
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]
set core_cx [expr {($core_lx + $core_ux) / 2.0}]
if {$core_width <= 0 || $core_height <= 0} {
  puts "check_floorplan: FAIL cannot run: $::env(CI_ODB) has no core area"
  exit 1
}
set die_cx [expr {($die_lx + $die_ux) / 2.0}]

# Check the core shape
set aspect [expr {$core_width / $core_height}]
puts [format "check_floorplan: core %.2f x %.2f um, width over height %.3f" $core_width $core_height $aspect]
if {abs($aspect - 1.5) > 0.015} {
  lappend failures [format "core is %.3f wide for its height, not 3:2" $aspect]
}

# Check the starting utilization
# Synthesis gives the area that sized the core, macros included.
set synth_area ""
if {![file readable $::env(REPORTS_DIR)/synth_stat.txt]} {
  puts "check_floorplan: FAIL cannot run: no $::env(REPORTS_DIR)/synth_stat.txt"
  exit 1
}
set stat [open $::env(REPORTS_DIR)/synth_stat.txt]
foreach line [split [read $stat] \n] {
  regexp {Chip area for module .*: ([0-9.]+)} $line -> synth_area
}
close $stat
if {$synth_area eq ""} {
  lappend failures "no chip area in synth_stat.txt"
} else {
  set start [expr {100.0 * $synth_area / ($core_width * $core_height)}]
  puts [format "check_floorplan: starting utilization %.1f%% (%.0f um2 synthesized)" $start $synth_area]
  if {abs($start - 53.0) > 1.0} {
    lappend failures [format "starting utilization %.1f%%, not 53%%" $start]
  }
}

# Sort the instances
# Taps, fill and decaps stay out of the placed utilization, but they are checked against the keep-outs.
set macros {}
set cells {}
set cell_area 0.0
set macro_area 0.0
set logic 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } else {
    lappend cells $inst
    if {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      incr logic
      set cell_area [expr {$cell_area + $area}]
    }
  }
}
puts [format "check_floorplan: placed utilization %.1f%% (%d logic cells, %.0f um2, macros %.0f um2; %d cells in all)" \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] $logic $cell_area $macro_area \
  [llength $cells]]

# Sort the macros by role
set ring {}
set tables {}
set convolution {}
set score_buffer {}
foreach inst $macros {
  set name [plain_name $inst]
  if {[regexp {^u_(key|value)_ring\.} $name -> ring_name]} {
    lappend ring $inst
  } elseif {[string match u_rotator.* $name]} {
    lappend tables $inst
  } elseif {[string match *u_conv.* $name]} {
    lappend convolution $inst
  } elseif {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
    set score_buffer $inst
  }
}
if {[llength $ring] != 16 || [llength $tables] != 4 || [llength $convolution] != 2 || $score_buffer eq ""} {
  lappend failures "macros: [llength $ring] ring, [llength $tables] angle table, [llength $convolution] convolution"
}

# Check the mirrored pairs
# In every row the macros alternate R180 and MX from west to east, so that each pair's pin edges face the
# channel between them and the clock and address pins sit at the bottom.
proc check_pairs {label group} {
  set sorted [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $group]
  foreach {left right} $sorted {
    lassign [microns [$left getBBox]] lx1 ly1 lx2 ly2
    lassign [microns [$right getBBox]] rx1 ry1 rx2 ry2
    if {[$left getOrient] ne "R180" || [$right getOrient] ne "MX"} {
      lappend ::failures "$label pair [plain_name $left] [$left getOrient], [plain_name $right] [$right getOrient]: not R180 then MX"
    }
    set channel [expr {$rx1 - $lx2}]
    if {$channel < 2.0 || $channel > 10.0 || abs($ly1 - $ry1) > 0.01} {
      lappend ::failures [format "%s pair [plain_name $left] has a pin channel of %.2f um or stands out of level" $label $channel]
    }
  }
  return $sorted
}

# Check the ring row
set ring [check_pairs ring $ring]
foreach inst $ring {
  lassign [microns [$inst getBBox]] x1 y1 x2 y2
  set name [plain_name $inst]
  if {$core_uy - $y2 > 0.5} {
    lappend failures [format "ring macro %s stands %.2f um below the north edge" $name [expr {$core_uy - $y2}]]
  }
  if {[string match u_key_ring.* $name] && $x2 > $core_cx} {
    lappend failures "key ring macro $name reaches into the east half"
  }
  if {[string match u_value_ring.* $name] && $x1 < $core_cx} {
    lappend failures "value ring macro $name reaches into the west half"
  }
}

# Check the angle tables and the convolution macros
set tables [check_pairs "angle table" $tables]
foreach inst $tables {
  lassign [microns [$inst getBBox]] x1 y1 x2 y2
  if {$x2 > $core_lx + $core_width / 3.0} {
    lappend failures "angle table [plain_name $inst] is not on the west side"
  }
}
set convolution [check_pairs convolution $convolution]
foreach inst $convolution {
  lassign [microns [$inst getBBox]] x1 y1 x2 y2
  if {$x1 < $core_ux - $core_width / 3.0} {
    lappend failures "convolution macro [plain_name $inst] is not on the east side"
  }
}

# Check the score buffer
if {$score_buffer ne ""} {
  lassign [microns [$score_buffer getBBox]] x1 y1 x2 y2
  set ring_bottom [tcl::mathfunc::min {*}[lmap inst $ring {expr {[[$inst getBBox] yMin] / $dbu}}]]
  if {abs(($x1 + $x2) / 2.0 - $core_cx) > 10.0 || $y2 > $ring_bottom} {
    lappend failures "score buffer is not at the centre line below the ring row"
  }
}
puts "check_floorplan: [llength $macros] macros checked for place and orientation"

# Check the keep-outs
# No row may run under a placement blockage or within the row halo of a macro, at any stage. Once the cells are
# legal, none may overlap a keep-out. Global placement still lets cells overlap the macros' pin edges, so there
# the cells inside are only counted.
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
set keep_outs {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend keep_outs [microns [$blockage getBBox]]
  }
}
foreach inst $macros {
  lassign [microns [$inst getBBox]] x1 y1 x2 y2
  lappend keep_outs [list [expr {$x1 - $halo_x + 0.01}] [expr {$y1 - $halo_y + 0.01}] \
    [expr {$x2 + $halo_x - 0.01}] [expr {$y2 + $halo_y - 0.01}]]
}
proc overlaps {box keep_outs} {
  lassign $box x1 y1 x2 y2
  foreach keep_out $keep_outs {
    lassign $keep_out kx1 ky1 kx2 ky2
    if {$x1 < $kx2 && $x2 > $kx1 && $y1 < $ky2 && $y2 > $ky1} {
      return 1
    }
  }
  return 0
}
set bad_rows 0
foreach row [$block getRows] {
  if {[overlaps [microns [$row getBBox]] $keep_outs]} {
    incr bad_rows
    if {$bad_rows <= 5} {
      lappend failures "row [$row getName] runs under a keep-out"
    }
  }
}
set legal [expr {![catch {check_placement} message]}]
set intruders 0
foreach inst $cells {
  if {[$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  lassign [microns [$inst getBBox]] x1 y1 x2 y2
  if {!$legal} {
    set x1 [expr {($x1 + $x2) / 2.0}]
    set x2 [expr {$x1 + 0.001}]
    set y1 [expr {($y1 + $y2) / 2.0}]
    set y2 [expr {$y1 + 0.001}]
  }
  if {[overlaps [list $x1 $y1 $x2 $y2] $keep_outs]} {
    incr intruders
    if {$legal && $intruders <= 5} {
      lappend failures [format "cell %s at %.2f %.2f stands in a keep-out" [plain_name $inst] $x1 $y1]
    }
  }
}
if {$legal} {
  puts "check_floorplan: [llength $keep_outs] keep-outs, $bad_rows rows and $intruders legal cells inside"
} else {
  puts "check_floorplan: [llength $keep_outs] keep-outs, $bad_rows rows inside; not legal yet, $intruders cell centres inside"
}

# Check the pin sides and layers
set allowed_layers {M1 M2 M3 M4 M5 M6 M7}
set pin_count 0
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$term getName]
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      incr pin_count
      set layer [[$box getTechLayer] getName]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      if {$layer ni $allowed_layers} {
        lappend failures "pin $name is on $layer"
      }
      if {[string match in_* $name]} {
        set good [expr {abs($y - $die_ly) < 1.0 && $x < $die_cx}]
        set side "south, west of the centre"
      } elseif {[string match out_* $name]} {
        set good [expr {abs($y - $die_ly) < 1.0 && $x > $die_cx}]
        set side "south, east of the centre"
      } else {
        set good [expr {abs($x - $die_lx) < 1.0}]
        set side west
      }
      if {!$good} {
        lappend failures [format "pin %s at %.2f %.2f is not %s" $name $x $y $side]
      }
    }
  }
}
puts "check_floorplan: $pin_count pin shapes checked for side and layer"

# Check the routing layers of the flow
foreach {variable limit} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7 MIN_CLK_ROUTING_LAYER M4} {
  set value $::env($variable)
  puts "check_floorplan: $variable $value"
  if {[lsearch $allowed_layers $value] < 0 || ($variable eq "MAX_ROUTING_LAYER" && $value ne $limit)} {
    lappend failures "$variable is $value"
  }
}

# Check the scan chains
# Each chain is traced from its scan_in port through the SI and QN pins of its scan flops to a scan_out port. A
# QN net also drives the functional logic, and repair puts buffers on long scan wires, so each step searches the
# net and the buffers and inverters behind it, nearest first, for an SI pin or a scan_out port. No chain may end
# on the first stage of a reset synchronizer.
proc chain_stage {start} {
  set queue [list $start]
  set seen [dict create $start 1]
  while {[llength $queue] > 0 && [dict size $seen] < 200} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list end [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI" &&
          [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        return [list flop [$iterm getInst]]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        set next [$output getNet]
        if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $seen $next]} {
          dict set seen $next 1
          lappend queue $next
        }
      }
    }
  }
  return ""
}

set scan_flops 0
foreach inst $cells {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}

# Require the scan flops
# Every flop is swapped to its scan twin right after the floorplan, so each database that this check reads has them.
if {$scan_flops == 0} {
  lappend failures "no scan flop in the database, so the chains cannot be traced"
} else {
  set chained 0
  for {set chain 0} {$chain < 8} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
      lappend failures "no port scan_in\[$chain\]"
      continue
    }
    set net [$port getNet]
    set length 0
    set ended nothing
    set last ""
    while {$net ne "NULL" && $length <= $scan_flops} {
      lassign [chain_stage $net] kind object
      if {$kind eq "end"} {
        set ended $object
        break
      } elseif {$kind eq "flop"} {
        incr length
        set last [plain_name $object]
        set net [[$object findITerm QN] getNet]
      } else {
        break
      }
    }
    puts "check_floorplan: chain $chain has $length flops, ends at $ended"
    if {$ended ne "scan_out\[$chain\]"} {
      lappend failures "chain $chain from scan_in\[$chain\] does not reach scan_out\[$chain\]"
    }
    if {[string match *sync_stage1* $last]} {
      lappend failures "chain $chain ends on the synchronizer stage $last"
    }
    incr chained $length
  }
  if {$chained != $scan_flops} {
    lappend failures "$chained of $scan_flops scan flops are on a chain"
  }
}

# Report the verdict
foreach failure $failures {
  puts "check_floorplan: FAIL $failure"
}
if {[llength $failures] == 0} {
  puts "check_floorplan: PASS"
} else {
  puts "check_floorplan: FAIL ([llength $failures] problems)"
}
