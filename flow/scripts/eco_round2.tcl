# ECO round 2 edits
#
# Sourced by eco.tcl on the ECO build e2, with the parasitics and slow-corner slew report of sign-off run s4.

set dbu [$block getDbUnitsPerMicron]

proc eco_clock_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc eco_location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_distance {a b} {
  return [expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / 1000.0}]
}

# Report the port registers' mean clock arrival
set port_registers {u_core_reset.sync_stage1$_DFF_P_/CLK u_core_reset.sync_stage2$_DFF_P_/CLK
  u_stream_in.tail_data[42]$_DFFE_PP_/CLK u_stream_out.spare_data[56]$_DFFE_PP_/CLK}
foreach pin $port_registers {
  puts [format "eco: clock at %s %.1f ps before" $pin [eco_clock_arrival $pin]]
}

# Repeat the long wire to the west leaf of the free branch
# clkbuf_leaf_14_clk_free stands beside the west port with the core reset synchronizer and a few sequencer flops,
# 120 um from the level-1 buffer that drives it. Its input slew is 184 ps at SS and its registers are clocked
# 52 ps after the mean of the port registers, over the sign-off port skew. A BUFx12f halfway sharpens the edge.
# Fed from the level-0 buffer instead, the leaf came 45 ps before the mean in a trial, too early.
set leaf [$block findInst clkbuf_leaf_14_clk_free]
set root [$block findInst clkbuf_1_0_0_clk_free]
set root_net [[$root findITerm Y] getNet]
set leaf_at [eco_location $leaf]
set root_at [eco_location $root]
set repeater [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL] u_eco_clk_free_west]
$repeater setLocation [expr {([lindex $leaf_at 0] + [lindex $root_at 0]) / 2}] \
  [expr {([lindex $leaf_at 1] + [lindex $root_at 1]) / 2}]
$repeater setPlacementStatus PLACED
set repeater_net [odb::dbNet_create $block eco_clk_free_west]
$repeater_net setSigType CLOCK
[$repeater findITerm A] connect $root_net
[$repeater findITerm Y] connect $repeater_net
[$leaf findITerm A] disconnect
[$leaf findITerm A] connect $repeater_net
puts [format "eco: clkbuf_leaf_14_clk_free fed by u_eco_clk_free_west, clock at sync_stage2 %.1f ps" \
  [eco_clock_arrival {u_core_reset.sync_stage2$_DFF_P_/CLK}]]

# Move far clock sinks to the nearest leaf of their own branch
# A few registers stand far from the leaf buffer that clocks them (u_key_ring.rd_data[118] is 94 um from it), which
# breaks the 60 ps clock slew limit at TT. Each register more than 50 um from its leaf moves to the nearest leaf
# buffer of the same branch (the same clock gate) if that one is less than half as far.
set leaves [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_leaf_[0-9]+_(.+)$} [$inst getName] -> branch]} { dict lappend leaves $branch $inst }
}
set moved 0
dict for {branch buffers} $leaves {
  foreach buffer $buffers {
    set net [[$buffer findITerm Y] getNet]
    set buffer_at [eco_location $buffer]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set sink [$iterm getInst]
      if {[string match clkload* [$sink getName]]} continue
      set sink_at [eco_location $sink]
      set distance [eco_distance $sink_at $buffer_at]
      if {$distance <= 50} continue
      set best $buffer
      set best_distance $distance
      foreach other $buffers {
        set other_distance [eco_distance $sink_at [eco_location $other]]
        if {$other_distance < $best_distance} {
          set best $other
          set best_distance $other_distance
        }
      }
      if {$best_distance >= $distance / 2} continue
      $iterm disconnect
      $iterm connect [[$best findITerm Y] getNet]
      incr moved
      puts [format "eco: %s/%s moves from %s (%.0f um) to %s (%.0f um)" [$sink getName] [[$iterm getMTerm] getName] \
        [$buffer getName] $distance [$best getName] $best_distance]
    }
  }
}
puts "eco: $moved clock sinks moved"

# Upsize clock buffers that drive slow inputs
# The value ring's level-1 nets reach leaf inputs at up to 161 ps at SS. A clock buffer whose loads see more than
# 120 ps of slew takes the next drive strength.
set sizes {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || [$inst isDoNotTouch]} continue
  set net [[$inst findITerm Y] getNet]
  set worst 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} continue
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  set index [lsearch $sizes [[$inst getMaster] getName]]
  if {$worst <= 120 || $index < 0 || $index == [llength $sizes] - 1} continue
  set master [lindex $sizes [expr {$index + 1}]]
  replace_cell [get_cells [$inst getName]] $master
  puts [format "eco: %s takes %s (%.0f ps at its loads)" [$inst getName] $master $worst]
}

foreach pin $port_registers {
  puts [format "eco: clock at %s %.1f ps after the clock edits" $pin [eco_clock_arrival $pin]]
}

# Lengthen the axi_rst_n delay chain
# Hold in mode shift at FF missed by 1.3 ps at u_axi_reset.sync_stage1. One more delay cell goes in by the port.
set port_net [get_nets [[[$block findBTerm axi_rst_n] getNet] getName]]
set bpin [lindex [[$block findBTerm axi_rst_n] getBPins] 0]
set box [$bpin getBBox]
unset_dont_use [get_lib_cells */HB4xp67_ASAP7_75t_R]
insert_buffer -net $port_net -buffer_cell HB4xp67_ASAP7_75t_R \
  -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
  -buffer_name u_eco_axi_rst_n_delay_2 -net_name eco_axi_rst_n_delay_2
set_dont_use [get_lib_cells */HB4xp67_ASAP7_75t_R]

# Buffer slow output ports by the port
# Round 1 put the buffer beside the driver, and the wire to the port stayed behind it (scan_out[0], 213 ps).
if {![info exists ::env(ECO_SLEW_REPORT)]} { error "eco: ECO_SLEW_REPORT is unset" }
foreach name [eco_slow_ports $::env(ECO_SLEW_REPORT)] {
  eco_port_buffer $name BUFx6f_ASAP7_75t_R port
  puts "eco: $name gets a buffer by the port"
}

# Repair slew with the test inputs free
# Both modes hold scan_en and test_mode by case analysis, so design repair skips their nets: test_mode reached the
# root clock gates' SE pins at up to 206 ps, and scan_en's leaf nets at 156 ps.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Delay input ports that miss hold at sign-off
# Sign-off times the input ports against a reference register at the mean clock arrival, with 5% early derates,
# and reads about 10 ps less hold slack on them than this session, so the repair margin does not reach them
# (in_data[42], -0.7 ps at FF in both modes, against +9 ps here). Each input port other than the resets that
# misses in a fast-corner hold report of the sign-off run gets a BUFx2 by the port.
if {![info exists ::env(ECO_HOLD_REPORTS)]} { error "eco: ECO_HOLD_REPORTS is unset" }
foreach name [eco_late_ports $::env(ECO_HOLD_REPORTS)] {
  eco_port_buffer $name BUFx2_ASAP7_75t_L hold
  puts "eco: $name gets a hold buffer by the port"
}

# Repair setup and hold in mode func
# The single setup miss (u_rotator.s2_fine[18], -27.9 ps) had been repaired to +5 ps on mixed parasitics in round
# 1 and lost the margin in rerouting, so this round repairs to 20 ps.
repair_timing -setup -setup_margin 20
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
