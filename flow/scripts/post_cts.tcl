# Clock joins, balance and timing repair

set block [ord::get_db_block]

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} { lappend loads $iterm }
  }
  return $loads
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { return $iterm }
  }
  return NULL
}

proc is_buffer {inst} { string match BUF* [[$inst getMaster] getName] }

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Tell the tree builder's dummy loads, inverters and buffers whose outputs are open
proc dummy_load {inst} {
  set master [[$inst getMaster] getName]
  if {![string match BUF* $master] && ![string match *INV* $master]} { return 0 }
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} { return 0 }
  }
  return 1
}

# Nets of a buffer tree that drive registers
proc tree_leaves {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set leaf 0
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      if {[dummy_load $inst]} continue
      if {[is_buffer $inst]} {
        lappend queue [[$inst findITerm Y] getNet]
      } else {
        set leaf 1
      }
    }
    if {$leaf} { lappend leaves $net }
  }
  return $leaves
}

source $::env(RESULTS_DIR)/clock_joins.tcl

# Release the clones and free buffers that were held for the tree builder
foreach name $::rotary_held {
  [$block findInst $name] setPlacementStatus PLACED
}

# Open the trunk nets to the balance chains, which stand on the tap nets
# They were kept from the tree builder's repair, and are kept again below once the chains are in.
foreach net [$block getNets] {
  if {[regexp {^(clk|clk_trunk_.*|clk_htree_.*|clk_spine_.*|clk_tap_.*)$} [$net getName]]} { $net setDoNotTouch 0 }
}
foreach inst [$block getInsts] {
  if {[regexp {^u_clk_(trunk|htree|spine|tap)} [$inst getName]]} { $inst setDoNotTouch 0 }
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { error "post_cts: no net $name" }
  return $net
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "post_cts: no instance $name" }
  return $inst
}


# Remove the tree builder's buffer below each clone
# The tree builder starts every tree with a root buffer of fanout 1, about 25 ps at SS. The clone, sized for its
# group, drives the tree's first level itself where that level has at most four buffers. Where the builder hung
# the whole tree on its root buffer, the buffer stays: without it the rotator clone u_icg_t2 drove sixteen BUFx12f
# over 40 um, and their inputs saw 150 to 172 ps of transition in sign-off run s8 (209 ps at placement, trial A6).
# It stays too where a load lies over 40 um from the clone: with the clones held at their tap points, the clone
# u_value_array.u_chain_gate.u_icg_t3 drove four BUFx12f at 81.6 ps, and an ICGx8DC in its place still missed
# 72 ps (build m6 at the tree stage, M6 RC).
set removed 0
set kept 0
foreach name $::rotary_tree_nets {
  set net [find_net $name]
  set loads [net_loads $net]
  if {[llength $loads] != 1} continue
  set buffer [[lindex $loads 0] getInst]
  if {![string match clkbuf_0_* [$buffer getName]]} continue
  set out [[$buffer findITerm Y] getNet]
  set reach 0
  set origin [iterm_centre [net_driver $net]]
  foreach iterm [net_loads $out] { set reach [expr {max($reach, [distance $origin [iterm_centre $iterm]])}] }
  if {[llength [net_loads $out]] > 4 || $reach > 40 * [$block getDbUnitsPerMicron]} {
    incr kept
    continue
  }
  foreach iterm [net_loads $out] {
    $iterm disconnect
    $iterm connect $net
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $out
  incr removed
}
puts "post_cts: removed $removed root buffers of fanout 1, kept $kept that drive more than four loads or reach far"

# Join the SRAM clock pins to the register tree
# Each pin gets a buffer of its own beside the macro's edge, driven from the net that feeds the nearest leaf buffer of
# its own gate's tree. The macro is then clocked at the depth of its registers, and the long wire to the pin is driven
# ahead of the buffer, so that the pin sees a short, sharp edge. A BUFx8 there took 46 ps to the score buffer's pin
# at placement (trial A4), so each gets a BUFx16f.
set dbu [$block getDbUnitsPerMicron]
set macro_buffers 0
foreach entry $::rotary_sram_clocks {
  lassign $entry inst_name net_name
  set macro [find_inst $inst_name]
  set iterm [$macro findITerm clk]
  set leaves [tree_leaves [find_net $net_name]]
  set pin [iterm_centre $iterm]
  set best ""
  foreach leaf $leaves {
    set span [distance $pin [iterm_centre [net_driver $leaf]]]
    if {$best eq "" || $span < $best_span} {
      set best $leaf
      set best_span $span
    }
  }
  if {$best eq ""} {
    # A clone that drives only SRAMs has no tree, and feeds their buffers itself
    set feed [find_net $net_name]
    set best_span 0
  } else {
    set feed [[[[net_driver $best] getInst] findITerm A] getNet]
  }

  # Outside the edge that carries the pin, clear of the halo
  set box [$macro getBBox]
  lassign $pin px py
  set gap [expr {3 * $dbu}]
  set edges [list \
    [list [expr {abs($px - [$box xMin])}] [expr {[$box xMin] - $gap - $dbu}] $py] \
    [list [expr {abs([$box xMax] - $px)}] [expr {[$box xMax] + $gap}] $py] \
    [list [expr {abs($py - [$box yMin])}] $px [expr {[$box yMin] - $gap - $dbu}]] \
    [list [expr {abs([$box yMax] - $py)}] $px [expr {[$box yMax] + $gap}]]]
  lassign [lindex [lsort -real -index 0 $edges] 0] - x y
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - 2 * $dbu, $x))}]
  set y [expr {max([$core yMin], min([$core yMax] - $dbu, $y))}]

  set name u_clk_macro_[incr macro_buffers]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL] $name]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  puts [format "post_cts: %-44s on %s, fed from %s %6.1f um away" $inst_name $name [$feed getName] \
    [expr {double($best_span) / $dbu}]]
}
global_connect

# Read the constraints with the tree built
# The port budgets count from the mean clock arrival at the registers, which exists only once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair the heavy leaf nets
# Every register clock pin must stay under the sign-off's 60 ps at TT once routed. A leaf whose pins read over
# CLOCK_LEAF_SLEW at SS on the placement estimate gets a larger driver, or a twin where the driver is the largest,
# so that the final ECO has nothing to add at the leaves.
source flow/scripts/eco.tcl
set leaf_slew [expr {[info exists ::env(CLOCK_LEAF_SLEW)] ? $::env(CLOCK_LEAF_SLEW) : 50}]
for {set round 1} {$round <= 3} {incr round} {
  set heavy [clock_sink_slew_violations $leaf_slew]
  if {![dict size $heavy]} break
  lassign [repair_clock_leaves $heavy] resized split
  puts "post_cts: leaf round $round, [llength [concat {*}[dict values $heavy]]] pins over $leaf_slew ps on\
 [dict size $heavy] nets, $resized drivers resized, $split nets split"
  estimate_parasitics -placement
}
puts "post_cts: [llength [concat {*}[dict values [clock_sink_slew_violations $leaf_slew]]]] register clock pins\
 over $leaf_slew ps after the leaf repair"

# Repair the heavy nets inside the trees
# A clone that drives the first level of its tree itself, once the root buffer is gone, gave four BUFx12f inputs
# 81.6 ps at SS with M6's wire RC, the layer that these nets are routed on (build m6 at the tree stage). Their
# drivers are sized up against a limit of 72 ps on that estimate.
set_wire_rc -clock -layer M6
estimate_parasitics -placement
for {set round 1} {$round <= 4} {incr round} {
  set heavy [clock_buffer_slew_violations 72]
  if {![dict size $heavy]} break
  lassign [repair_clock_leaves $heavy] resized split
  puts "post_cts: tree round $round, [llength [concat {*}[dict values $heavy]]] buffer inputs over 72 ps on\
 [dict size $heavy] nets, $resized drivers resized, $split nets split"
  estimate_parasitics -placement
}
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Trace a register's clock pin up to the gate, free buffer or port that heads its branch
proc branch_head {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} { return [$net getName] }
    set inst [$driver getInst]
    if {[is_buffer $inst] && ![string match u_clk_free_t* [$inst getName]]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [$inst getName]
    }
  }
}

# Mean slow-corner arrival at the registers and SRAMs of each branch, in ps
# The SRAMs count, so that a clone that clocks only SRAMs is balanced too. Left out, the angle-table clone clocked
# its macros at 283 ps, 85 ps ahead of the registers that they talk to (build c1e4).
proc branch_means {} {
  set sums {}
  dict for {clock pins} [::clock_arrival::latencies {}] {
    dict for {pin corners} $pins {
      set head [branch_head $pin]
      dict lappend sums $head [expr {[dict get $corners slow] * 1e12}]
    }
  }
  return [dict map {head values} $sums { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }]
}

proc report_branches {means} {
  dict for {head mean} $means { puts [format "post_cts: branch %-40s mean arrival %6.1f ps" $head $mean] }
}

# Delay a set of clock loads by a chain of buffers
# Each stage is a BUFx4f beside the loads that it delays.
set ::balance_cell [expr {[info exists ::env(CLOCK_BALANCE_CELL)] ? $::env(CLOCK_BALANCE_CELL) : "BUFx4f_ASAP7_75t_L"}]
set ::balance_count 0
set ::balance_buffers {}
proc delay_loads {pins stages location} {
  for {set stage 0} {$stage < $stages} {incr stage} {
    set name u_clk_balance_[incr ::balance_count]
    insert_buffer -buffer_cell $::balance_cell -load_pins [get_pins $pins] -location $location \
      -buffer_name $name -net_name ${name}_net
    set load [sta::sta_to_db_pin [lindex [get_pins $pins] 0]]
    lappend ::balance_buffers [[net_driver [$load getNet]] getInst]
  }
}

proc location_of {inst_name} {
  set block [ord::get_db_block]
  set box [[find_inst $inst_name] getBBox]
  set dbu [$block getDbUnitsPerMicron]
  return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# Balance the branches
# The tree builder balances each clone's net on its own. Buffers ahead of a clone or free buffer bring its mean
# arrival, and the axi_clk chain the mean of axi_clk, to the nearest stage of a target a little below the latest
# branch of the core clock. Raising every branch up to the latest (build m5) set the mean insertion next to the
# worst. Each step is measured again, and a second round takes up what the estimate of a stage's delay missed.
# A BUFx4f stage ahead of a clone costs 26 to 32 ps at SS and one of the axi_clk chain about 19 ps. A target 12 ps
# below the latest keeps a raised branch within 3 ps of the latest, and rounding to the nearest stage keeps the
# branches within one stage of each other. A floor 35 ps below the latest with stages rounded up left the axi_clk
# registers 73 ps before the core registers that they talk to (trial h6).
set offset [expr {[info exists ::env(CLOCK_BALANCE_OFFSET)] ? $::env(CLOCK_BALANCE_OFFSET) : 12}]
set stage_delay [expr {[info exists ::env(CLOCK_BALANCE_STAGE)] ? $::env(CLOCK_BALANCE_STAGE) : 30}]
set axi_stage_delay [expr {[info exists ::env(CLOCK_AXI_STAGE)] ? $::env(CLOCK_AXI_STAGE) : 19}]

# Aim axi_clk 35 ps below the core clock's target
# The core clock's trunk is routed wide on M6 and M7 and reads far faster routed than on the M5 estimate, while the
# axi_clk chain is nearly all cell delay: run n2 read clk 44 ps and axi_clk 5 ps earlier routed than at the tree
# stage. Balanced to the same target, axi_clk would end about 40 ps after the core registers at its crossings.
set axi_offset [expr {[info exists ::env(CLOCK_AXI_OFFSET)] ? $::env(CLOCK_AXI_OFFSET) : 35}]

proc latest_branch {means} {
  set latest 0.0
  dict for {head mean} $means {
    if {$head ne "axi_clk"} { set latest [expr {max($latest, $mean)}] }
  }
  return $latest
}

proc stages_to {target mean stage_delay} {
  return [expr {max(0, int(round(($target - $mean) / $stage_delay)))}]
}

# Put the axi_clk chain at the root of its tree, away from the port
proc axi_loads {} {
  set net [find_net axi_clk_trunk]
  set pins {}
  set sx 0.0
  set sy 0.0
  foreach iterm [net_loads $net] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    lassign [iterm_centre $iterm] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set count [llength $pins]
  return [list $pins [list [expr {$sx / $count / $dbu}] [expr {$sy / $count / $dbu}]]]
}

proc balance_roots {stage_delay axi_stage_delay target axi_target} {
  set means [branch_means]
  report_branches $means
  dict for {head mean} $means {
    if {$head eq "axi_clk"} continue
    set stages [stages_to $target $mean $stage_delay]
    if {$stages == 0} continue
    set pin [expr {[string match u_clk_free_t* $head] ? "$head/A" : "$head/CLK"}]
    puts [format "post_cts: delaying %s (%.1f ps) by %d stages" $head $mean $stages]
    delay_loads [list $pin] $stages [location_of $head]
  }

  set stages [stages_to $axi_target [dict get $means axi_clk] $axi_stage_delay]
  if {$stages > 0} {
    lassign [axi_loads] pins location
    puts [format "post_cts: delaying axi_clk (%.1f ps) by %d stages" [dict get $means axi_clk] $stages]
    delay_loads $pins $stages $location
  }
  estimate_parasitics -placement
}

# The target stays where the latest branch was before balancing, so that a branch raised too far in the first round
# does not raise every other branch in the second (a round-2 target of 370 against 360 ps in run n2's first try).
set latest [latest_branch [branch_means]]
set target [expr {$latest - $offset}]
set axi_target [expr {$target - $axi_offset}]
puts [format "post_cts: latest branch %.1f ps, balance target %.1f ps, axi_clk %.1f ps" $latest $target $axi_target]
balance_roots $stage_delay $axi_stage_delay $target $axi_target
balance_roots $stage_delay $axi_stage_delay $target $axi_target
report_branches [branch_means]

# Connect the supplies of the balance buffers before they are kept: global_connect skips dont_touch instances, and
# the first full sign-off run (s1) found their 116 supply pins on no net.
global_connect

# Keep the trunk and the balance buffers
foreach net [$block getNets] {
  if {[regexp {^(clk|clk_trunk_.*|clk_htree_.*|clk_spine_.*|clk_tap_.*)$} [$net getName]]} { $net setDoNotTouch 1 }
}
foreach inst [$block getInsts] {
  if {[regexp {^u_clk_(trunk|htree|spine|tap|free_t)} [$inst getName]]} { $inst setDoNotTouch 1 }
}
foreach inst $::balance_buffers {
  $inst setDoNotTouch 1
  [[$inst findITerm Y] getNet] setDoNotTouch 1
}

# Repair setup and hold, then legalize
# A clock trial stops here, with the tree balanced and the timing unrepaired.
if {[info exists ::env(CLOCK_TRIAL)] && $::env(CLOCK_TRIAL)} {
  detailed_placement
  return
}
source flow/scripts/repair_cts.tcl
