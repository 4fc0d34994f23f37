# After the detailed route
# Remove the routing blockages that kept the clock trunk on M7 (clock_guides.tcl).
source flow/scripts/eco.tcl
puts "clock_unblock: [clock_route_unblock] routing blockages of the clock trunk removed"
