# Clock routing layers

# Keep the clock network where the tree stage put it
# The flow's own repair after global routing legalizes before the hook after global routing runs. On build m2 its
# slew repair put 209 buffers on 123 nets, the legalizer moved cells up to 41.4 um, and the incremental route
# stopped with GRT-0232, as the hook's own repair had on the first attempt of build c1. Every cell of the clock
# network is therefore fixed in place before global routing.
source flow/scripts/eco.tcl
puts "clock_layers: [fix_clock_cells] clock cells fixed in place"

# Mark the clock tree above the leaves
# The global router keeps nets of type CLOCK on the clock layers. Every clock net from the ports down to the last
# buffer above the registers is of that type, and the leaf nets, which reach the register pins, route as signals.
# The tree builder's dummy loads, inverters and buffers with open outputs, are no sinks: counted as sinks, they put
# 40 nets above the leaves on the signal layers (trial h5).
set block [ord::get_db_block]
set queue {}
foreach port {clk axi_clk} { lappend queue [$block findNet $port] }
set trunk 0
set leaves 0
while {[llength $queue]} {
  set queue [lassign $queue net]
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set open 1
    foreach output [$inst getITerms] {
      if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} { set open 0 }
    }
    if {$open && ([string match BUF* $master] || [string match *INV* $master])} continue
    if {[string match BUF* $master] || [string match ICG* $master]} {
      set out [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
      if {$out ne "NULL" && [[$iterm getMTerm] getName] in {A CLK}} { lappend queue $out }
    } else {
      set leaf 1
    }
  }
  if {$leaf} {
    $net setSigType SIGNAL
    incr leaves
  } else {
    $net setSigType CLOCK
    incr trunk
  }
}
puts "clock_layers: $trunk clock nets on M6-M7, $leaves leaf nets with the signals"

set_routing_layers -signal M2-M7 -clock M6-M7

# Space the trunk
# The trunk from each port to the tap points carries the whole clock, so its nets are spaced at twice the minimum
# on M6 and M7 to keep coupling off the edge. They keep the minimum width: M6 and M7 allow only the widths of their
# width table (0.032, 0.16 um and up), and a trunk 1.5 times as wide could not join M6 to M7 in the kit's
# rect-only rule. With the M5 blockages that put the H-tree legs on M7 (trial blkB, from m7's global route), the
# wide rule left 77 to 108 RectOnly and enclosure errors at the legs' joins and at the clock ports after 30
# iterations of the detailed router; without the blockages the router had kept every wide trunk net off M7
# (builds m6 and m7), and with the rule on M6 alone the legs stayed on M5 and the ports broke the rule (m8).
# Double width gave 40 errors of M6.W.3 and M7.W.3 at sign-off on n2e (run s8).
if {[$block findNonDefaultRule clock_trunk] eq "NULL"} {
  create_ndr -name clock_trunk -spacing {M6:M7 *2}
}
set trunk_nets 0
foreach net [$block getNets] {
  if {![regexp {^(clk|axi_clk|clk_trunk_.*|clk_htree_.*|clk_spine_.*|clk_tap_[0-9]+)$} [$net getName]]} continue
  assign_ndr -ndr clock_trunk -net [$net getName]
  incr trunk_nets
}
puts "clock_layers: $trunk_nets trunk nets on the spaced trunk rule"
