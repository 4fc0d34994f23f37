# Clock trunk and root gates
# The clock cells are SLVT: a tree of them has about a seventh less insertion delay than one of LVT, for a few hundred
# instances.

# Buffer the scan enable first, so that the tree builder sees its buffers in place
source flow/scripts/enable_tree.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::trunk_core [$block getCoreArea]
set core $::trunk_core

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "clock_trunk: no master $name" }
  return $master
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Loads of a net, without its driver
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} { lappend loads $iterm }
  }
  return $loads
}

proc gate_output {inst} {
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} { error "clock_trunk: [$inst getName] drives nothing" }
  return $net
}

proc is_gate {iterm} { string match ICG* [[[$iterm getInst] getMaster] getName] }

proc is_macro {iterm} { [[$iterm getInst] getMaster] isBlock }

# Centroid of the registers and macro pins on a gated net, without its sub-gates
proc sink_centroid {net} {
  set x 0
  set y 0
  set count 0
  foreach iterm [net_loads $net] {
    if {[is_gate $iterm]} continue
    lassign [iterm_centre $iterm] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
    incr count
  }
  if {$count == 0} { error "clock_trunk: [$net getName] has no sinks" }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc snap {x y} {
  set core $::trunk_core
  set x [expr {max([$core xMin], min([$core xMax] - 2000, $x))}]
  set y [expr {max([$core yMin], min([$core yMax] - 2000, $y))}]
  return [list [expr {int($x)}] [expr {int($y)}]]
}

proc place_at {inst x y} {
  lassign [snap $x $y] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Collect the root and register-level gates
set clk_net [$block findNet clk]
set root_gates {}
set free_sinks {}
foreach iterm [net_loads $clk_net] {
  if {[is_gate $iterm]} { lappend root_gates [$iterm getInst] } else { lappend free_sinks $iterm }
}
if {[llength $root_gates] != 7} { error "clock_trunk: expected 7 root gates on clk, found [llength $root_gates]" }

set sub_gates {}
foreach gate $root_gates {
  foreach iterm [net_loads [gate_output $gate]] {
    if {[is_gate $iterm]} { lappend sub_gates [list [$iterm getInst] $gate] }
  }
}
puts "clock_trunk: [llength $root_gates] root gates, [llength $sub_gates] register-level gates, [llength $free_sinks] ungated sinks"

# Move each gate to the centroid of its own sinks
foreach gate [concat $root_gates [lmap pair $sub_gates {lindex $pair 0}]] {
  lassign [sink_centroid [gate_output $gate]] x y
  place_at $gate $x $y
  puts [format "clock_trunk: %-36s at %7.2f %7.2f" [$gate getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Upsize the root gates
# An ICGx1 at the head of a subtree of thousands of registers gives a slow first edge.
foreach gate $root_gates {
  $gate swapMaster [find_master ICGx4_ASAP7_75t_SL]
}
foreach pair $sub_gates {
  [lindex $pair 0] swapMaster [find_master ICGx4_ASAP7_75t_SL]
}

# Detach the SRAM clock pins
# The tree builder would otherwise give the macros a tree of their own, clocked apart from the registers. The pins
# are joined to the register tree after it is built.
set ::rotary_sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} { error "clock_trunk: [$inst getName]/clk is unconnected" }
  lappend ::rotary_sram_clocks [list [$inst getName] [$net getName]]
  $iterm disconnect
}
puts "clock_trunk: detached [llength $::rotary_sram_clocks] SRAM clock pins"

# Remember the register-level gates
# They are moved to the top of their root gate's tree once it is built, so that their registers see the same depth.
set ::rotary_sub_gates {}
foreach pair $sub_gates {
  lassign $pair sub root
  lappend ::rotary_sub_gates [list [$sub getName] [[gate_output $root] getName]]
}

# Put the ungated registers behind a buffer of their own
set free_net [odb::dbNet_create $block clk_free]
$free_net setSigType CLOCK
foreach iterm $free_sinks {
  $iterm disconnect
  $iterm connect $free_net
}
set free_buffer [odb::dbInst_create $block [find_master BUFx16f_ASAP7_75t_SL] u_clk_free]
[$free_buffer findITerm Y] connect $free_net
lassign [sink_centroid $free_net] x y
place_at $free_buffer $x $y

# Build the trunk
# One buffer stands by the port and one at the centre of the branch points, and the centre buffer drives the root
# gates and the free branch. A buffer halfway keeps the edge sharp. The trunk is kept from repair once the tree is
# built.
set branch_x 0
set branch_y 0
foreach inst [concat $root_gates [list $free_buffer]] {
  lassign [inst_centre $inst] x y
  set branch_x [expr {$branch_x + $x}]
  set branch_y [expr {$branch_y + $y}]
}
set branch_x [expr {$branch_x / 8}]
set branch_y [expr {$branch_y / 8}]

set port_pin [lindex [[$block findBTerm clk] getBPins] 0]
set port_y [[lindex [$port_pin getBoxes] 0] yMin]

set west_x [expr {[$core xMin] + 1000}]
set west [odb::dbInst_create $block [find_master BUFx24_ASAP7_75t_SL] u_clk_trunk_west]
place_at $west $west_x $port_y
set middle [odb::dbInst_create $block [find_master BUFx24_ASAP7_75t_SL] u_clk_trunk_middle]
place_at $middle [expr {($west_x + $branch_x) / 2}] [expr {($port_y + $branch_y) / 2}]
set centre [odb::dbInst_create $block [find_master BUFx24_ASAP7_75t_SL] u_clk_trunk_centre]
place_at $centre $branch_x $branch_y
puts [format "clock_trunk: centre buffer at %7.2f %7.2f" [expr {double($branch_x) / $dbu}] [expr {double($branch_y) / $dbu}]]

set west_net [odb::dbNet_create $block clk_trunk_west]
set middle_net [odb::dbNet_create $block clk_trunk_middle]
set trunk_net [odb::dbNet_create $block clk_trunk]
foreach net [list $west_net $middle_net $trunk_net] { $net setSigType CLOCK }

foreach gate $root_gates {
  set iterm [$gate findITerm CLK]
  $iterm disconnect
  $iterm connect $trunk_net
}
[$free_buffer findITerm A] connect $trunk_net
[$centre findITerm Y] connect $trunk_net
[$centre findITerm A] connect $middle_net
[$middle findITerm Y] connect $middle_net
[$middle findITerm A] connect $west_net
[$west findITerm Y] connect $west_net
[$west findITerm A] connect $clk_net

# Estimate clock wires on the upper layers
# The platform's clock estimate of 51 ohm/um is for thin layers; the tree runs on M5 and above.
set_wire_rc -clock -layer M5

# Record the joins for the stage's hook after the tree
set joins [open $::env(RESULTS_DIR)/clock_joins.tcl w]
puts $joins "set ::rotary_sram_clocks [list $::rotary_sram_clocks]"
puts $joins "set ::rotary_sub_gates [list $::rotary_sub_gates]"
close $joins

# Tree builder arguments
# Only the nets below the gates get a tree. The trunk above them is the one built here.
set tree_nets [list [$free_net getName]]
foreach gate $root_gates { lappend tree_nets [[gate_output $gate] getName] }
foreach pair $sub_gates { lappend tree_nets [[gate_output [lindex $pair 0]] getName] }
lappend tree_nets axi_clk
# Left to size its clusters by the buffers' capacitance limit, the builder made clusters of about eight registers,
# which gave the largest subtrees six levels. Clusters of up to 20 registers within 40 um take a level or two off.
set ::env(CTS_ARGS) [list -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
  -repair_clock_nets -buf_list {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} -root_buf BUFx12f_ASAP7_75t_SL \
  -clk_nets $tree_nets]
puts "clock_trunk: tree nets $tree_nets"
