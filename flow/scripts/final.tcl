source $::env(FLOW_DIR)/scripts/corners.tcl
open_corners
set reports $::env(BUILD_DIR)/reports

# net names
# Verilog keeps nets and instances in one name space, and the test enable and reset trees named
# each buffer and its output net alike, so those nets take a suffix.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}

# database and hand-off views
# These come ahead of extraction, which drops the router's patches from the database.
save_stage
write_verilog $::env(BUILD_DIR)/final.v
write_def $::env(BUILD_DIR)/final.def

# extraction
# One rule set serves both corners, because the kit has no corner extraction rules.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/final.spef

# The extraction annotates the session's first corner alone, which read the fast corner's hold
# 40 ps off sign-off's, so each corner reads the SPEF back.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(BUILD_DIR)/final.spef
}

# timing on the extracted layout
file delete $reports/final_summary.txt
foreach corner {slow fast} {
  tee -quiet -append -file $reports/final_summary.txt [list puts "corner $corner"]
  foreach check {max min} {
    # the worst of the path groups, of which the top has several
    set slacks [lmap path [find_timing_paths -path_delay $check -corner $corner] {get_property $path slack}]
    tee -quiet -append -file $reports/final_summary.txt \
      [list puts [format "worst slack %s %.1f" $check [tcl::mathfunc::min {*}$slacks]]]
  }
}
tee -quiet -append -file $reports/final_summary.txt {report_tns -digits 1}
tee -quiet -append -file $reports/final_summary.txt {report_clock_skew -digits 1}
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  > $reports/final_setup.txt
report_checks -path_delay min -group_path_count 10 -corner fast -format full_clock_expanded > $reports/final_hold.txt
# stall to clock gates and sram reads
# The tile reports its paths from tile_en to its gates. The top reports the paths into the tiles'
# tile_en pins, which the tiles' views end in their gates' checks, and the SRAM read paths.
if {[llength [get_ports -quiet tile_en]] > 0} {
  report_checks -from [get_ports tile_en] -group_path_count 5 -format full_clock_expanded \
    > $reports/final_stall.txt
} else {
  set stall [lmap tile [get_cells -filter "ref_name == kfdp_tile"] {get_pins [get_full_name $tile]/tile_en}]
  report_checks -to $stall -group_path_count 8 -endpoint_path_count 1 -format full_clock_expanded \
    > $reports/final_stall.txt
}
set srams [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram_*"]
if {[llength $srams] > 0} {
  report_checks -through [get_pins -of_objects $srams -filter "direction == output"] -group_path_count 10 \
    -endpoint_path_count 1 -format full_clock_expanded > $reports/final_sram.txt
}
tee -quiet -file $reports/final_electrical.txt {report_check_types -max_slew -max_capacitance -max_fanout -violators}

# insertion delay
# The mean clock arrival at the registers, in whole ps at each corner, which a level above
# balances its own tree against. Rounding keeps the file, and the level above, unchanged by
# repairs that leave the clock nets alone.
set file [open $::env(BUILD_DIR)/clock_insertion.tcl w]
puts $file [format "set block_insertion {slow %.0f fast %.0f}" [mean_clock_arrival clk slow] \
  [mean_clock_arrival clk fast]]
close $file

# constraints as read, with the tree's reference pins
write_sdc $::env(BUILD_DIR)/final.sdc
