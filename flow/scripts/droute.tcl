source $::env(FLOW_DIR)/scripts/corners.tcl
open_corners
set reports $::env(BUILD_DIR)/reports

# Overflow left by global routing would only turn into shorts here.
set file [open $reports/overflow.txt]
set overflow [string trim [read $file]]
close $file
if {$overflow != 0} {
  error "global routing left an overflow of $overflow, see $reports/congestion_timing.rpt"
}

set_routing_layers -signal $signal_layers -clock $clock_layers
set arguments [list -verbose 1 -output_drc $reports/route_drc.rpt -drc_report_iter_step 10]
detailed_route {*}$arguments

# antennas
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas -ratio_margin 20
  detailed_route {*}$arguments
  incr rounds
}
check_antennas -report_file $reports/route_antennas.txt

if {![design_is_routed]} {
  error "unrouted nets remain"
}

# filler
# The rows take each cell's implant, so every threshold flavour needs fillers of its own. The
# routed database is written first, so that a failed fill does not cost the routing.
write_db $::env(BUILD_DIR)/route_unfilled.odb
set fillers {}
foreach cell $fill_cells {
  foreach flavor {R L SL} {
    lappend fillers [regsub {_ASAP7_75t_[A-Z]+$} $cell _ASAP7_75t_$flavor]
  }
}
filler_placement [lsort -unique $fillers]
global_connect
check_placement -verbose

save_stage
