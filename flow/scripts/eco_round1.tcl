# ECO round 1 edits
#
# Sourced by eco.tcl on run r2 with the parasitics and slew report of sign-off run s1.

eco_delay_port rst_n {u_core_reset.sync_stage1$_DFF_P_/D} 116.0
eco_delay_port axi_rst_n {u_axi_reset.sync_stage1$_DFF_P_/D} 60.0

# Slew
# Design repair takes the nets; output ports over the limit get a buffer beside their driver.
repair_design
# The ports come from the sign-off run's slew report (ECO_SLEW_REPORT).
if {![info exists ::env(ECO_SLEW_REPORT)]} { error "eco: ECO_SLEW_REPORT is unset" }
set slow_ports [eco_slow_ports $::env(ECO_SLEW_REPORT)]
foreach name $slow_ports {
  set net [get_nets [[[$block findBTerm $name] getNet] getName]]
  set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
  if {$driver eq ""} { error "eco: $name has no driving pin" }
  set inst [[sta::sta_to_db_pin $driver] getInst]
  set box [$inst getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set safe [string map {[ _ ] _} $name]
  insert_buffer -net $net -buffer_cell BUFx6f_ASAP7_75t_R \
    -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
    -buffer_name u_eco_out_$safe -net_name eco_out_$safe
  puts "eco: $name gets a buffer beside [$inst getName]"
}

# Setup and hold in mode func
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
