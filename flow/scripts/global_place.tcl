source $::env(FLOW_DIR)/scripts/stage.tcl
open_stage
set_routing_layers -signal $signal_layers -clock $clock_layers

set modes {}
if {![info exists place_timing] || $place_timing} {
  lappend modes -timing_driven
}
if {$place_routability} {
  lappend modes -routability_driven
}
global_placement {*}$modes -density $place_density -pad_left 1 -pad_right 1

save_stage
