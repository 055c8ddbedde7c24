source $::env(FLOW_DIR)/scripts/corners.tcl
open_corners

# Without their double-spaced rule, as global routing would drop it net by net.
set removed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr removed
  }
}
puts "non-default rules removed: $removed"

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_iterations 2 -allow_congestion -verbose -congestion_report_file $::env(REPORT)
