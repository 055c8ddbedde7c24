source $::env(FLOW_DIR)/scripts/corners.tcl
open_corners
set reports $::env(BUILD_DIR)/reports
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
pin_access

# The stage keeps a congested result, so that its map can be read, and detailed routing
# refuses it by the overflow written at the end.
proc total_overflow {messages} {
  if {![regexp -line {^Total\s.*\s(\d+)\s*$} $messages -> overflow]} {
    error "global routing printed no congestion total"
  }
  return $overflow
}
tee -variable messages [list global_route -congestion_iterations 10 -allow_congestion -verbose \
  -congestion_report_file $reports/congestion.rpt]
puts "overflow after global routing: [total_overflow $messages]"
estimate_parasitics -global_routing

# repair on global routes
# The routed wires of the broadcast data nets read up to 13% more slew than their global routes,
# and a wider driver placed after routing left shorts that neither an incremental nor a full
# route removed, so slew is repaired here with a margin.
repair_design -slew_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_repair.rpt

estimate_parasitics -global_routing
repair_timing -setup -hold -hold_margin $hold_margin -repair_tns 100
global_route -start_incremental
detailed_placement
tee -variable messages [list global_route -end_incremental -allow_congestion -verbose \
  -congestion_report_file $reports/congestion_timing.rpt]
set overflow [total_overflow $messages]

# antennas
repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose

estimate_parasitics -global_routing
set file [open $reports/overflow.txt w]
puts $file $overflow
close $file
tee -quiet -file $reports/groute_summary.txt [list puts "overflow $overflow"]
tee -quiet -append -file $reports/groute_summary.txt {report_worst_slack -max -digits 1}
tee -quiet -append -file $reports/groute_summary.txt {report_worst_slack -min -digits 1}
tee -quiet -append -file $reports/groute_summary.txt {report_tns -digits 1}
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  > $reports/groute_setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/groute_hold.txt
tee -quiet -file $reports/groute_electrical.txt {report_check_types -max_slew -max_capacitance -max_fanout -violators}

global_connect
save_stage
