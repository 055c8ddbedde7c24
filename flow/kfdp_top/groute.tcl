# The top's global route: the level's own copy of flow/scripts/groute.tcl, which repairs hold on
# placement parasitics.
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
# The test enables are under case analysis, which repair_design leaves alone, so it is lifted
# while repair_design runs.
set held [get_ports {scan_en test_mode}]
unset_case_analysis $held
repair_design
set_case_analysis 0 $held
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_repair.rpt

# Setup is repaired on the global routes. Hold repair on them ran for over three hours on the
# top's 4,737 hold endpoints without finishing, so hold is repaired on placement parasitics, as
# in the clock-tree stage, and the incremental route below takes the new buffers.
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
# The incremental route that took the hold buffers crashed the tool (a segmentation fault in the
# global router's dirty-net callback during detailed placement, commit 819c4b2, after 30,321 hold
# buffers), so the cells are legalized on their own and every net is routed again.
detailed_placement
tee -variable messages [list global_route -congestion_iterations 10 -allow_congestion -verbose \
  -congestion_report_file $reports/congestion_timing.rpt]
set overflow [total_overflow $messages]

# antennas
repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose

# A route left with overflow gives no parasitics (EST-0005 after the route of commit bc40329),
# so the stage's reports then use placement parasitics and say so.
if {$overflow == 0} {
  estimate_parasitics -global_routing
  set parasitics "global routes"
} else {
  estimate_parasitics -placement
  set parasitics "placement, since the route has overflow"
}
set file [open $reports/overflow.txt w]
puts $file $overflow
close $file
tee -quiet -file $reports/groute_summary.txt [list puts "overflow $overflow"]
tee -quiet -append -file $reports/groute_summary.txt [list puts "parasitics: $parasitics"]
tee -quiet -append -file $reports/groute_summary.txt {report_worst_slack -max -digits 1}
tee -quiet -append -file $reports/groute_summary.txt {report_worst_slack -min -digits 1}
tee -quiet -append -file $reports/groute_summary.txt {report_tns -digits 1}
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  > $reports/groute_setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/groute_hold.txt
tee -quiet -file $reports/groute_electrical.txt {report_check_types -max_slew -max_capacitance -max_fanout -violators}

global_connect
save_stage
