source $::env(FLOW_DIR)/scripts/stage.tcl
open_stage

# tie cells
# Synthesis shares a tie cell among many loads, and the reset synchronizer moved away from its
# own after placement, leaving 630 ps of slew on its constant pins. Every load gets a tie beside it.
foreach flavor {L R SL} {
  foreach {cell port} [list TIELOx1_ASAP7_75t_$flavor L TIEHIx1_ASAP7_75t_$flavor H] {
    set library [get_name [get_property [lindex [get_lib_cell $cell] 0] library]]
    repair_tie_fanout -separation 1.0 $library/$cell/$port
  }
}

# second repair
# Repair puts buffers on the Steiner trees, and those over a tile or an SRAM were legalized up to
# 200 um away, which left wires of up to 1.1 ns of slew and 400 ps of delay. One more round on
# the legal placement buffers them again.
set legalize {-max_displacement {200 100}}
estimate_parasitics -placement
set held [get_ports {scan_en test_mode}]
unset_case_analysis $held
repair_design
set_case_analysis 0 $held
detailed_placement {*}$legalize
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement {*}$legalize

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
estimate_parasitics -placement

save_stage
write_def $::env(BUILD_DIR)/placed.def
