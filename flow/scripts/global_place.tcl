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

# Partial keep-outs shape global placement only. Legalization and the legality check take any
# blockage as a place without rows and refuse the taps under it, so the partial ones end here.
foreach blockage [[ord::get_db_block] getBlockages] {
  set density [$blockage getMaxDensity]
  if {$density > 0 && $density < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

save_stage
