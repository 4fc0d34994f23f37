# Clock trunk, H-tree and gate clones

# Buffer the scan enable first, so that the tree builder sees its buffers in place
source flow/scripts/enable_tree.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "clock_trunk: no master $name" }
  return $master
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} { lappend loads $iterm }
  }
  return $loads
}

proc is_gate {inst} { string match ICG* [[$inst getMaster] getName] }

proc gate_output {inst} {
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} { error "clock_trunk: [$inst getName] drives nothing" }
  return $net
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} { error "clock_trunk: net $name exists" }
  $net setSigType CLOCK
  return $net
}

proc new_inst {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [find_master $master] $name]
  if {$inst eq "NULL"} { error "clock_trunk: instance $name exists" }
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc um {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }

# Structure
# The H-tree splits the logic area below the ring row. Each group of axes is one net level: the driver at the
# centre of a region drives the centres of the regions that the splits make. The last level ends at the tap points,
# where the gate clones stand. CLOCK_HTREE is set by a trial. The default has a buffer in each half, one in each
# quadrant, and two tap points in each quadrant.
set levels [expr {[info exists ::env(CLOCK_HTREE)] ? $::env(CLOCK_HTREE) : {{x} {y} {x}}}]
set min_clone_sinks 12
set halo [expr {2 * $dbu}]

# Find the macros and the top of the logic area
set ::macro_boxes {}
set logic_top [$core yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend ::macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$box yMax] >= [$core yMax] - $dbu} { set logic_top [expr {min($logic_top, [$box yMin])}] }
}
set area [list [$core xMin] [$core yMin] [$core xMax] [expr {$logic_top - $halo}]]

# Find the upper power straps
# The trunk runs on M6 and M7, so a trunk cell whose row lies under an M6 strap pair, or whose column under an M7
# pair, has no track to leave by. Taps 2 and 3 of build m6 stood on the M6 pair at y = 121.3 um. Global routing saw
# an overflow of about 190 on each gcell of that row, dropped the trunk rule of clk_tap_2 after 29 iterations and
# took nearby clock nets off M6 and M7.
set ::strap_spans {M6 {} M7 {}}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer eq "M6" && [$box getDX] > 50 * $dbu} {
        dict lappend ::strap_spans M6 [list [$box yMin] [$box yMax]]
      } elseif {$layer eq "M7" && [$box getDY] > 50 * $dbu} {
        dict lappend ::strap_spans M7 [list [$box xMin] [$box xMax]]
      }
    }
  }
}
foreach layer {M6 M7} {
  if {![llength [dict get $::strap_spans $layer]]} { error "clock_trunk: no $layer power straps found" }
  dict set ::strap_spans $layer [lsort -unique [dict get $::strap_spans $layer]]
}

# Move a coordinate out of the straps' spans
# The window covers the cell from its origin (low to high) and a margin of 1 um on each side.
proc clear_of_straps {value spans low high} {
  set margin [[ord::get_db_block] getDbUnitsPerMicron]
  set best $value
  set best_move -1
  foreach candidate [concat [list $value] [concat {*}[lmap span $spans {
      list [expr {[lindex $span 0] - $margin - $high}] [expr {[lindex $span 1] + $margin - $low}]}]]] {
    set clear 1
    foreach span $spans {
      if {$candidate + $high + $margin > [lindex $span 0] && $candidate + $low - $margin < [lindex $span 1]} {
        set clear 0
        break
      }
    }
    set move [expr {abs($candidate - $value)}]
    if {$clear && ($best_move < 0 || $move < $best_move)} {
      set best $candidate
      set best_move $move
    }
  }
  return $best
}

# Move a point off the macros to the nearest free spot, and off the upper straps
proc free_point {x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set halo [expr {3 * $dbu}]
  foreach box $::macro_boxes {
    lassign $box x1 y1 x2 y2
    if {$x < $x1 - $halo || $x > $x2 + $halo || $y < $y1 - $halo || $y > $y2 + $halo} continue
    set options [list [list [expr {$x - $x1 + $halo}] [expr {$x1 - $halo}] $y] \
      [list [expr {$x2 + $halo - $x}] [expr {$x2 + $halo}] $y] \
      [list [expr {$y - $y1 + $halo}] $x [expr {$y1 - $halo}]] \
      [list [expr {$y2 + $halo - $y}] $x [expr {$y2 + $halo}]]]
    lassign [lindex [lsort -real -index 0 $options] 0] - x y
  }
  set x [clear_of_straps $x [dict get $::strap_spans M7] 0 [expr {4 * $dbu}]]
  set y [clear_of_straps $y [dict get $::strap_spans M6] 0 [expr {$dbu / 4}]]
  return [list $x $y]
}

proc split_region {region axes} {
  set regions [list $region]
  foreach axis $axes {
    set next {}
    foreach box $regions {
      lassign $box x1 y1 x2 y2
      if {$axis eq "x"} {
        set xm [expr {($x1 + $x2) / 2}]
        lappend next [list $x1 $y1 $xm $y2] [list $xm $y1 $x2 $y2]
      } else {
        set ym [expr {($y1 + $y2) / 2}]
        lappend next [list $x1 $y1 $x2 $ym] [list $x1 $ym $x2 $y2]
      }
    }
    set regions $next
  }
  return $regions
}

proc region_centre {box} {
  lassign $box x1 y1 x2 y2
  return [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
}

# Collect the root and register-level gates
set clk_net [$block findNet clk]
set root_gates {}
set free_sinks {}
foreach iterm [net_loads $clk_net] {
  if {[is_gate [$iterm getInst]]} { lappend root_gates [$iterm getInst] } else { lappend free_sinks $iterm }
}
if {[llength $root_gates] != 7} { error "clock_trunk: expected 7 root gates on clk, found [llength $root_gates]" }

set sub_gates {}
foreach gate $root_gates {
  foreach iterm [net_loads [gate_output $gate]] {
    if {[is_gate [$iterm getInst]]} { lappend sub_gates [list [$iterm getInst] $gate] }
  }
}
puts "clock_trunk: [llength $root_gates] root gates, [llength $sub_gates] register-level gates,\
  [llength $free_sinks] ungated sinks"

# Fold each register-level gate into a root-level gate
# Its enable becomes the AND of its own and its root gate's, and it is clocked from the trunk like a root gate, so
# that no branch passes two gates. Both gates have test_mode on SE, so the folded gate passes the clock in test mode
# as the pair did.
set gates $root_gates
foreach pair $sub_gates {
  lassign $pair sub root
  set root_enable [[$root findITerm ENA] getNet]
  set sub_enable [[$sub findITerm ENA] getNet]
  set fold_name u_clk_fold_[string map {. _} [$sub getName]]
  set and [new_inst AND2x2_ASAP7_75t_SL $fold_name [lindex [iterm_centre [$sub findITerm CLK]] 0] \
    [lindex [iterm_centre [$sub findITerm CLK]] 1]]
  set fold_net [odb::dbNet_create $block ${fold_name}_enable]
  [$and findITerm A] connect $root_enable
  [$and findITerm B] connect $sub_enable
  [$and findITerm Y] connect $fold_net
  [$sub findITerm ENA] disconnect
  [$sub findITerm ENA] connect $fold_net
  [$sub findITerm CLK] disconnect
  [$sub findITerm CLK] connect $clk_net
  lappend gates $sub
  puts "clock_trunk: [$sub getName] folded into an enable with [$root getName]"
}

# Lay out the tap points
set tree_regions [list [list $area]]
foreach axes $levels {
  set next {}
  foreach box [lindex $tree_regions end] { lappend next {*}[split_region $box $axes] }
  lappend tree_regions $next
}
set tap_points {}
foreach box [lindex $tree_regions end] { lappend tap_points [free_point {*}[region_centre $box]] }
puts "clock_trunk: [llength $tap_points] tap points"

# The port buffers stand in the slots that the floorplan leaves in the clock port keep-out, on the row of each pin
proc port_slot {port} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  set row_y [expr {[$core yMin] + ($y - [$core yMin]) / $height * $height}]
  return [list [expr {[$core xMin] + [$block getDbUnitsPerMicron] / 2}] $row_y]
}

# Clear a pocket at each tap point and the slot of each port buffer
# The clones of a tap and their balance buffers stand at its point, and the port buffers in their slots. With the
# space cleared, the clones stacked on a point legalize within 4 um of it (trial h5).
set pocket [expr {4 * $dbu}]
set pockets {}
foreach point $tap_points {
  lassign $point x y
  lappend pockets [odb::dbBlockage_create $block [expr {int($x) - $pocket}] [expr {int($y) - $pocket}] \
    [expr {int($x) + $pocket}] [expr {int($y) + $pocket}]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach port {clk axi_clk} {
  lassign [port_slot $port] x y
  lappend pockets [odb::dbBlockage_create $block [$core xMin] $y [expr {[$core xMin] + 3 * $dbu}] \
    [expr {$y + $row_height}]]
}
detailed_placement
foreach blockage $pockets { odb::dbBlockage_destroy $blockage }

proc nearest_tap {x y taps} {
  set best 0
  set best_distance ""
  set index 0
  foreach point $taps {
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

# Group each gate's sinks by tap
# A group below min_clone_sinks registers joins the nearest tap where the gate has a full group. SRAM clock pins go
# with the nearest group of registers of their gate, since they are detached from the tree and joined after it.
proc group_sinks {sinks taps minimum} {
  set groups {}
  set macros {}
  foreach iterm $sinks {
    lassign [iterm_centre $iterm] x y
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend macros [list $iterm $x $y]
    } else {
      dict lappend groups [nearest_tap $x $y $taps] [list $iterm $x $y]
    }
  }
  set full [dict filter $groups script {tap members} {expr {[llength $members] >= $minimum}}]
  if {[dict size $full] == 0} { set full $groups }
  set full_taps [lmap tap [dict keys $full] {lindex $taps $tap}]
  set full_index [dict keys $full]
  set result {}
  dict for {tap members} $groups {
    foreach member $members {
      lassign $member iterm x y
      set target $tap
      if {![dict exists $full $tap]} { set target [lindex $full_index [nearest_tap $x $y $full_taps]] }
      dict lappend result $target $iterm
    }
  }
  set joins {}
  foreach member $macros {
    lassign $member iterm x y
    lappend joins [list $iterm [lindex $full_index [nearest_tap $x $y $full_taps]]]
  }
  return [list $result $joins]
}

# Build the H-tree
# One buffer stands by the port and drives the centre buffer. Every level below is a buffer at the centre of each
# region, and the last level's nets reach the tap points. The trunk nets get the wide trunk rule and
# the trunk layers before global routing.
set port_buffer [new_inst BUFx24_ASAP7_75t_SL u_clk_trunk_port {*}[port_slot clk]]
[$port_buffer findITerm A] connect $clk_net
set port_net [new_net clk_trunk_port]
[$port_buffer findITerm Y] connect $port_net

set tap_nets {}
set tap_of_point {}
set style [expr {[info exists ::env(CLOCK_TRUNK_STYLE)] ? $::env(CLOCK_TRUNK_STYLE) : "htree"}]
if {$style eq "spine"} {
  # Run a spine east from the port at mid-height, with one buffer at each column of tap points and a tap buffer
  # beside it that drives the clones of that column. The columns are clocked one stage apart, and the balance
  # chains make up the difference.
  set columns [dict create]
  set index 0
  foreach point $tap_points {
    dict lappend columns [lindex $point 0] $index
    incr index
  }
  set centre_y [lindex [region_centre $area] 1]
  set feed $port_net
  set column 0
  foreach x [lsort -real [dict keys $columns]] {
    lassign [free_point $x $centre_y] bx by
    set spine [new_inst BUFx24_ASAP7_75t_SL u_clk_spine_$column $bx $by]
    [$spine findITerm A] connect $feed
    set feed [new_net clk_spine_$column]
    [$spine findITerm Y] connect $feed
    set tap [new_inst BUFx24_ASAP7_75t_SL u_clk_tap_$column [expr {$bx + 2 * $dbu}] $by]
    [$tap findITerm A] connect $feed
    set net [new_net clk_tap_$column]
    [$tap findITerm Y] connect $net
    lappend tap_nets $net
    foreach point [dict get $columns $x] { dict set tap_of_point $point $net }
    puts [format "clock_trunk: u_clk_spine_%d at %7.2f %7.2f" $column [um $bx] [um $by]]
    incr column
  }
} else {
  lassign [free_point {*}[region_centre $area]] centre_x centre_y

  # Repeat the trunk on its way to the centre
  # One BUFx24 over the 175 um to the centre read 147 ps of transition on the placement estimate, and the tree
  # builder's clock-net repair then put an unnamed BUFx6f there, whose net missed the trunk's wide rule (trial h5).
  # The repeater stands 60% of the way, since halfway it landed beside the west half's buffer, which the angle
  # tables push to the same spot, and four wide trunk nets met in one gcell (build m6).
  lassign [port_slot clk] port_x port_y
  lassign [free_point [expr {$port_x + 0.6 * ($centre_x - $port_x)}] $port_y] mid_x mid_y
  set mid [new_inst BUFx16f_ASAP7_75t_SL u_clk_trunk_mid $mid_x $mid_y]
  [$mid findITerm A] connect $port_net
  set mid_net [new_net clk_trunk_mid]
  [$mid findITerm Y] connect $mid_net
  puts [format "clock_trunk: trunk repeater at %.2f %.2f" [um $mid_x] [um $mid_y]]

  set drivers {}
  foreach name {u_clk_trunk_centre u_clk_trunk_centre_east} offset {-1 1} {
    set centre [new_inst BUFx24_ASAP7_75t_SL $name [expr {$centre_x + $offset * $dbu}] $centre_y]
    [$centre findITerm A] connect $mid_net
    lappend drivers [list $centre [region_centre $area]]
  }
  puts [format "clock_trunk: centre buffers at %.2f %.2f" [um $centre_x] [um $centre_y]]

  set level_count [llength $levels]
  for {set level 1} {$level <= $level_count} {incr level} {
    set regions [lindex $tree_regions $level]
    set per_driver [expr {[llength $regions] / [llength $drivers]}]
    set next {}
    set index 0
    foreach entry $drivers {
      lassign $entry driver -
      if {$level == 1} {
        set net [new_net [expr {[llength $next] ? "clk_trunk_centre_east" : "clk_trunk_centre"}]]
      } elseif {$level == $level_count} {
        set net [new_net clk_tap_[llength $tap_nets]]
        lappend tap_nets $net
      } else {
        set net [new_net clk_htree_[expr {$level - 1}]_[llength $next]]
      }
      [$driver findITerm Y] connect $net
      for {set k 0} {$k < $per_driver} {incr k} {
        set box [lindex $regions $index]
        if {$level == $level_count} {
          dict set tap_of_point $index $net
        } else {
          lassign [free_point {*}[region_centre $box]] x y
          set places [list [list u_clk_htree_${level}_[llength $next] $x $y]]
          if {$level == $level_count - 1} {
            # Give each tap point a tap buffer of its own, 4 um from the region's centre toward its point
            # One tap buffer for the two points of a quadrant drove about 20 clones over 150 um, and the balance
            # chains at the far end saw up to 119 ps of transition at placement (build m5's tree). Side by side,
            # the two tap buffers and their trunk rule crowded one gcell, and global routing dropped the rule on
            # both (build m6).
            set places {}
            foreach child [split_region $box [lindex $levels end]] {
              lassign [region_centre $child] cx cy
              set span [expr {max(1.0, hypot($cx - $x, $cy - $y))}]
              set shift [expr {4.0 * $dbu / $span}]
              lappend places [concat u_clk_tap_[expr {[llength $next] + [llength $places]}] \
                [free_point [expr {$x + ($cx - $x) * $shift}] [expr {$y + ($cy - $y) * $shift}]]]
            }
          }
          foreach place $places {
            lassign $place name x y
            set buffer [new_inst BUFx24_ASAP7_75t_SL $name $x $y]
            [$buffer findITerm A] connect $net
            lappend next [list $buffer [region_centre $box]]
            puts [format "clock_trunk: %-20s at %7.2f %7.2f" $name [um $x] [um $y]]
          }
        }
        incr index
      }
    }
    if {$level < $level_count} { set drivers $next }
  }
  if {$level_count == 1} { error "clock_trunk: the H-tree needs at least two levels" }
}

# Clone the gates at the taps
# Each clone has the gate's enable and test enable and drives one tap's registers. The gate itself becomes the
# clone of its largest group. A group of more than max_group registers is split by location among several clones
# at the tap, since a tree of 1,800 registers took four levels below its clone in trial A. Every clone stands at
# its tap point, so that the tap net stays short: clones placed halfway to their parts spread one tap net over
# 120 um and cost 71 ps in trial A3. SRAM clock pins are detached here and joined to their clone's tree after it is built. The SRAMs of a tap
# where their gate has no registers stay on a clone of their own.
set max_group [expr {[info exists ::env(CLOCK_MAX_GROUP)] ? $::env(CLOCK_MAX_GROUP) : 500}]
set tree_nets {}
set ::rotary_sram_clocks {}
set clone_count 0
proc place_clone {clone x y sinks} {
  $clone swapMaster [find_master ICGx4_ASAP7_75t_SL]
  $clone setLocation [expr {int($x)}] [expr {int($y)}]
  $clone setPlacementStatus PLACED
}
foreach gate $gates {
  set gclk [gate_output $gate]
  lassign [group_sinks [net_loads $gclk] $tap_points $min_clone_sinks] groups joins
  set parts {}
  dict for {tap members} $groups {
    set items [lmap iterm $members {concat [iterm_centre $iterm] [list $iterm]}]
    set count [expr {([llength $items] + $max_group - 1) / $max_group}]
    set size [expr {([llength $items] + $count - 1) / $count}]
    set index 0
    foreach part [enable_tree::bisect $items $size] {
      lappend parts [list $tap $index [lmap item $part {lindex $item 2}]]
      incr index
    }
  }

  # Add the taps where the gate drives only SRAMs
  set macro_taps {}
  set kept_joins {}
  foreach join $joins {
    lassign $join iterm tap
    lassign [iterm_centre $iterm] x y
    set own [nearest_tap $x $y $tap_points]
    if {[lsearch -index 0 $parts $own] < 0} {
      dict lappend macro_taps $own $iterm
    } else {
      lappend kept_joins [list $iterm $own]
    }
  }
  dict for {tap members} $macro_taps { lappend parts [list $tap 0 $members] }

  set parts [lsort -decreasing -command {apply {{a b} {expr {[llength [lindex $a 2]] - [llength [lindex $b 2]]}}}} $parts]
  set first 1
  set clone_nets {}
  foreach part $parts {
    lassign $part tap index members
    lassign [lindex $tap_points $tap] tx ty
    set x $tx
    set y $ty
    set suffix _t$tap[expr {$index ? "_$index" : ""}]
    if {$first} {
      set clone $gate
      set net $gclk
      set first 0
    } else {
      set clone [new_inst [[$gate getMaster] getName] [$gate getName]$suffix $x $y]
      [$clone findITerm ENA] connect [[$gate findITerm ENA] getNet]
      [$clone findITerm SE] connect [[$gate findITerm SE] getNet]
      set net [new_net [$gclk getName]$suffix]
      [$clone findITerm GCLK] connect $net
      foreach iterm $members {
        $iterm disconnect
        $iterm connect $net
      }
      incr clone_count
    }
    place_clone $clone {*}[free_point $x $y] [llength $members]
    [$clone findITerm CLK] disconnect
    [$clone findITerm CLK] connect [dict get $tap_of_point $tap]
    if {![dict exists $macro_taps $tap]} {
      if {![dict exists $clone_nets $tap]} { dict set clone_nets $tap $net }
      lappend tree_nets [$net getName]
    } else {
      foreach iterm $members {
        lappend ::rotary_sram_clocks [list [[$iterm getInst] getName] [$net getName]]
        $iterm disconnect
      }
    }
    puts [format "clock_trunk: %-40s tap %2d, %5d sinks" [$clone getName] $tap [llength $members]]
  }
  foreach join $kept_joins {
    lassign $join iterm tap
    set inst [$iterm getInst]
    lappend ::rotary_sram_clocks [list [$inst getName] [[dict get $clone_nets $tap] getName]]
    $iterm disconnect
  }
}
puts "clock_trunk: $clone_count gate clones, [llength $::rotary_sram_clocks] SRAM clock pins detached"

# Put the ungated registers behind a buffer at each tap
# Every tap with ungated registers gets its own buffer, however few they are. Sent to a full group further away,
# the core reset synchronizer beside the port was clocked 54 ps after the mean of the port registers (run s8).
lassign [group_sinks $free_sinks $tap_points 1] groups joins
if {[llength $joins]} { error "clock_trunk: SRAM clock pins on the ungated clock" }
dict for {tap members} $groups {
  lassign [lindex $tap_points $tap] x y
  set buffer [new_inst BUFx12f_ASAP7_75t_SL u_clk_free_t$tap $x $y]
  set net [new_net clk_free_t$tap]
  [$buffer findITerm A] connect [dict get $tap_of_point $tap]
  [$buffer findITerm Y] connect $net
  foreach iterm $members {
    $iterm disconnect
    $iterm connect $net
  }
  lappend tree_nets [$net getName]
  puts [format "clock_trunk: %-40s tap %2d, %5d sinks" [$buffer getName] $tap [llength $members]]
}

# Hold the clones and free buffers at their tap points
# The tree builder moves a clock gate toward its registers. Left free, the clones of one tap spread over 65 by 60 um
# (trial h4), and their tap net saw up to 102 ps of transition at its far loads. Legalized in their pockets and
# fixed, they stay at the point and each tree starts there.
detailed_placement
set held {}
foreach inst [$block getInsts] {
  if {[is_gate $inst] || [string match u_clk_free_t* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    lappend held [$inst getName]
  }
}
puts "clock_trunk: [llength $held] clones and free buffers held at their tap points"

# Bring the buffers of the largest taps halfway to their clones
# Each tap buffer stands 4 um from its quadrant's centre, about 40 um from its tap point. On build m9 the loads of
# the two taps with 15 and 17 loads read up to 86.8 ps of transition at FF (sign-off parasitics of run s17), all
# from that wire. With every tap buffer halfway (trial tp50) the worst tree pin fell to 63.3 ps at FF, but the
# longer H-tree nets brought the lightly loaded taps up to 12 ps later and the worst insertion to 350.2 ps at SS.
# Only a tap with at least CLOCK_TAP_HALFWAY_LOADS loads therefore moves its buffer.
set halfway_loads [expr {[info exists ::env(CLOCK_TAP_HALFWAY_LOADS)] ? $::env(CLOCK_TAP_HALFWAY_LOADS) : 12}]
set moved 0
foreach net $tap_nets {
  set loads [net_loads $net]
  if {[llength $loads] < $halfway_loads} continue
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $loads {
    set box [[$iterm getInst] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { set driver [$iterm getInst] }
  }
  if {$driver eq ""} { error "clock_trunk: tap net [$net getName] has no driver" }
  set box [$driver getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set count [llength $loads]
  lassign [free_point [expr {($x + $sum_x / $count) / 2.0}] [expr {($y + $sum_y / $count) / 2.0}]] new_x new_y
  $driver setLocation [expr {int($new_x)}] [expr {int($new_y)}]
  puts [format "clock_trunk: %-20s of %d loads moved halfway to its clones, to %7.2f %7.2f" [$driver getName] \
    $count [um $new_x] [um $new_y]]
  incr moved
}
if {$moved} { detailed_placement }

# Buffer axi_clk by its port
set axi_net [$block findNet axi_clk]
set axi_buffer [new_inst BUFx24_ASAP7_75t_SL u_axi_clk_trunk_port {*}[port_slot axi_clk]]
set axi_trunk [new_net axi_clk_trunk]
foreach iterm [net_loads $axi_net] {
  $iterm disconnect
  $iterm connect $axi_trunk
}
[$axi_buffer findITerm A] connect $axi_net
[$axi_buffer findITerm Y] connect $axi_trunk
lappend tree_nets axi_clk_trunk

# Keep the trunk out of the tree builder's clock-net repair
# Connect the supplies first, since global_connect skips dont_touch instances.
global_connect
foreach net [$block getNets] {
  if {[regexp {^(clk|clk_trunk_.*|clk_htree_.*|clk_spine_.*|clk_tap_.*)$} [$net getName]]} { $net setDoNotTouch 1 }
}
foreach inst [$block getInsts] {
  if {[regexp {^u_clk_(trunk|htree|spine|tap)} [$inst getName]]} { $inst setDoNotTouch 1 }
}

# Estimate clock wires on the upper layers
# The platform's clock estimate of 51 ohm/um is for thin layers; the tree runs on M5 and above.
set_wire_rc -clock -layer M5

# Record the joins for the stage's hook after the tree
set joins_file [open $::env(RESULTS_DIR)/clock_joins.tcl w]
puts $joins_file "set ::rotary_sram_clocks [list $::rotary_sram_clocks]"
puts $joins_file "set ::rotary_tree_nets [list $tree_nets]"
puts $joins_file "set ::rotary_held [list $held]"
close $joins_file

# Tree builder arguments
# Only the nets below the clones and the axi_clk trunk get a tree. Clusters of up to 20 registers within 40 um keep
# the subtrees shallow. The tree builder's own wide rule on each tree's root net is left off: with the clones held
# at their tap points, several such nets leave one gcell, and global routing of build m6 took 55 minutes to drop
# the rule on four of them (and on three trunk nets) before it had no overflow.
set ::env(CTS_ARGS) [list -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
  -repair_clock_nets -apply_ndr none -buf_list {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} -root_buf BUFx12f_ASAP7_75t_SL \
  -clk_nets $tree_nets]
puts "clock_trunk: [llength $tree_nets] tree nets"
