source $::env(FLOW_DIR)/scripts/stage.tcl
open_stage
estimate_parasitics -placement
set reports $::env(BUILD_DIR)/reports

# timing at the slow corner
tee -quiet -file $reports/place_summary.txt {report_tns}
tee -quiet -append -file $reports/place_summary.txt {report_wns}
tee -quiet -append -file $reports/place_summary.txt {report_worst_slack -max}
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  > $reports/place_setup.txt

# stall to entry gate
# At the tile this is the path from tile_en to the entry clock gate, at the top the paths into
# the tiles' tile_en pins, which their models end in the gate's check.
if {[llength [get_ports -quiet tile_en]] > 0} {
  set stall [get_ports tile_en]
  report_checks -from $stall -format full_clock_expanded -fields {slew cap fanout} > $reports/place_stall.txt
} else {
  set stall [lmap tile [get_cells -filter "ref_name == kfdp_tile"] {get_pins [get_full_name $tile]/tile_en}]
  report_checks -to $stall -group_path_count 8 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout} > $reports/place_stall.txt
}

# sram reads
set srams [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram_*"]
if {[llength $srams] > 0} {
  report_checks -through [get_pins -of_objects $srams -filter "direction == output"] -group_path_count 10 \
    -endpoint_path_count 1 -format full_clock_expanded -fields {slew cap fanout} > $reports/place_sram.txt
}

# constraints
check_setup -verbose > $reports/place_check_setup.txt
tee -quiet -file $reports/place_electrical.txt {report_check_types -max_slew -max_capacitance -max_fanout -violators}

# cells, thresholds and utilization
# Utilization counts cells, taps and macros over the core, as sign-off does.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts {}
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  regexp {_ASAP7_75t_(.*)$} [$master getName] -> flavor
  dict incr counts $flavor
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
set core [$block getCoreArea]
set summary [open $reports/place_summary.txt a]
puts $summary "cells: $cells"
dict for {flavor count} $counts {
  puts $summary [format "cells %s: %d (%.1f%%)" $flavor $count [expr {100.0 * $count / $cells}]]
}
puts $summary [format "utilization: %.1f%%" [expr {100 * $area * $dbu * $dbu / double([$core dx]) / [$core dy]}]]
close $summary
