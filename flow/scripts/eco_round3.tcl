# ECO round 3 edits
#
# Sourced by eco.tcl on the ECO build e3, with the parasitics and reports of sign-off run s5.

proc eco_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / 1000.0}] [expr {([$box yMin] + [$box yMax]) / 2.0 / 1000.0}]]
}

proc eco_find {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "eco: no instance $name" }
  return $inst
}

# Untangle scan_out[0]
# Round 2 put a buffer by the port with insert_buffer -net, which also moved the net's one internal load
# (load_slew31059, beside the driver at the far end of the die) behind it, so the wire ran to the port and back.
# That load goes back on the net ahead of the port buffer, and a repeater halves the 190 um run to the port.
set port_buffer [eco_find u_eco_port_scan_out_0_44194]
set feed_net [[$port_buffer findITerm A] getNet]
set stray [[eco_find load_slew31059] findITerm A]
$stray disconnect
$stray connect $feed_net
set driver_at [eco_centre [eco_find u_eco_out_scan_out_0_43841]]
set port_at [eco_centre $port_buffer]
insert_buffer -load_pins [get_pins u_eco_port_scan_out_0_44194/A] -buffer_cell BUFx6f_ASAP7_75t_R \
  -location [list [expr {([lindex $driver_at 0] + [lindex $port_at 0]) / 2}] \
               [expr {([lindex $driver_at 1] + [lindex $port_at 1]) / 2}]] \
  -buffer_name u_eco_scan_out_0_repeater -net_name eco_scan_out_0_repeater
puts "eco: scan_out\[0\] untangled and repeated"

# Split the value ring's level-1 clock net
# clknet_1_0__leaf_u_gate_value_ring.gclk reaches five leaf buffers south-west of its driver at 151 to 161 ps
# of slew at every corner, a wire-bound edge that the round-2 upsizing did not cure. A BUFx12f at their centroid
# takes those five.
set leaf_names {}
set x 0.0
set y 0.0
foreach index {0 1 2 3 15} {
  set name clkbuf_leaf_${index}_u_gate_value_ring.gclk
  set at [eco_centre [eco_find $name]]
  set x [expr {$x + [lindex $at 0] / 5}]
  set y [expr {$y + [lindex $at 1] / 5}]
  lappend leaf_names $name/A
}
insert_buffer -load_pins [get_pins $leaf_names] -buffer_cell BUFx12f_ASAP7_75t_SL -location [list $x $y] \
  -buffer_name u_eco_value_ring_split -net_name eco_value_ring_split
[[[eco_find clkbuf_leaf_0_u_gate_value_ring.gclk] findITerm A] getNet] setSigType CLOCK
puts [format "eco: five value ring leaves split off at (%.1f, %.1f)" $x $y]

# Repair slew with the test inputs free
# Both modes hold scan_en and test_mode by case analysis, so design repair skips their nets (u_scan_en_tree_16
# at 156 ps in s5).
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 15 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Delay input ports that miss hold at sign-off
# As in round 2: sign-off reads about 10 ps less hold slack on input ports than this session (scan_in[1],
# -0.2 ps at FF in s5).
if {![info exists ::env(ECO_HOLD_REPORTS)]} { error "eco: ECO_HOLD_REPORTS is unset" }
foreach name [eco_late_ports $::env(ECO_HOLD_REPORTS)] {
  eco_port_buffer $name BUFx2_ASAP7_75t_L hold
  puts "eco: $name gets a hold buffer by the port"
}

# Repair setup and hold in mode func
# Setup is met at sign-off (11.7 ps at SS in s5), so only a small margin is kept against the rerouting.
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
