# Repair after global routing

source flow/scripts/eco.tcl
report_repair repair_grt "after the flow's repair"

# Keep the clock network where the tree stage put it
puts "repair_grt: [fix_clock_cells] clock cells fixed in place"

# Legalize and route the changed nets
proc reroute_changes {} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_grt.rpt
  estimate_parasitics -global_routing
}

# Buffer the slow ports and the late input ports
# insert_buffer routes nothing itself, so the incremental route is opened ahead of it.
global_route -start_incremental
buffer_ports repair_grt $::env(PORT_HOLD_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_port_buffers.rpt
estimate_parasitics -global_routing

# Repair slew with margin ahead of the timing
repair_slew $::env(REPAIR_SLEW_MARGIN)
reroute_changes

# Repair setup with margin, then hold
repair_timing_helper -setup_margin $::env(REPAIR_SETUP_MARGIN)
reroute_changes

# Repair slew to the limit last, for the nets of the hold buffers
repair_slew 0
reroute_changes
report_repair repair_grt "after repair"

# Lift the clock guides that the repairs and overflow passes left below M6
source flow/scripts/clock_guides.tcl
