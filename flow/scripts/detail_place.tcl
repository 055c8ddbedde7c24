source $::env(FLOW_DIR)/scripts/stage.tcl
open_stage

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
estimate_parasitics -placement

save_stage
write_def $::env(BUILD_DIR)/placed.def
