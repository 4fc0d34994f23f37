# ECO round 4 edits
#
# Sourced by eco.tcl on the ECO build e4, with the parasitics and reports of sign-off run s6t (slack, electrical
# and clocks only).

# Legalization moves neighbours freely. With every unchanged cell locked (eco_lock_unchanged), the first attempt
# of this round touched only 4,526 nets, but detailed routing stopped in its third iteration with DRT-1231 (no
# access point for u_value_array.u_conv.u_glu.gate[45]/SE, beside a new cell).
set eco_lock_unchanged 0

# Reroute the nets of the flop whose scan enable lost its access point
# The second attempt, without locking, stopped with the same DRT-1231 on the same pin after 45 min.
set eco_reroute_instances [list {u_value_array.u_conv.u_glu.gate\[45\]$_DFFE_PP_}]

# Repair slew with the test inputs free
# Round 3's hold repair came after its design repair and left hold44771, a BUFx2 that drives bit 64 of the write
# data of three value ring banks, at 232 ps.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 15 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Delay input ports near the hold limit
# Sign-off reads input ports about 10 ps tighter on hold than this session, and one port after another came up
# short by under a picosecond (in_data[42] in s4, scan_in[1] in s5, in_data[53] in s6t, with in_data[60], [110],
# [32] and [82] within 3 ps). Every data input whose loads have less than 15 ps of hold slack here gets a BUFx2 by
# the port, as do the ports that missed in the sign-off reports.
if {![info exists ::env(ECO_HOLD_REPORTS)]} { error "eco: ECO_HOLD_REPORTS is unset" }
set late_ports [eco_late_ports $::env(ECO_HOLD_REPORTS)]
foreach port [get_ports {in_* out_ready scan_in* s_axi_*}] {
  set name [get_full_name $port]
  if {[get_property $port direction] ne "input" || $name in $late_ports} continue
  set worst 1e9
  set net [get_nets [[[$block findBTerm $name] getNet] getName]]
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set worst [expr {min($worst, [get_property $pin slack_min])}]
  }
  if {$worst < 15} { lappend late_ports $name }
}
foreach name $late_ports {
  eco_port_buffer $name BUFx2_ASAP7_75t_L hold
}
puts "eco: [llength $late_ports] input ports get a hold buffer by the port: $late_ports"

# Repair setup and hold in mode func
# Round 3 repaired setup to 5 ps on mixed parasitics and lost about 10 ps in the rerouting (-4.2 ps at
# u_stream_out.spare_data[56] in the flow's final report), so this round repairs to 15 ps. The slew repair runs
# once more after the hold repair, for the nets of the new hold buffers.
repair_timing -setup -setup_margin 15
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
repair_design -slew_margin 15 -cap_margin 10
