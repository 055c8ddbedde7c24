source $::env(FLOW_DIR)/scripts/stage.tcl
open_stage 0

# a routed level is timed with its tree and extracted wires
set routed [string match *final.odb $::env(STAGE_INPUT)]
if {$routed} {
  set ::clock_tree_built 1
  read_spef [file rootname $::env(STAGE_INPUT)].spef
}

# constraints without the boundary driver
# write_timing_model counts a port's driving cell into every arc, about 25 ps here, so the views
# come from the SDC without its set_driving_cell.
set file [open $::env(SDC_FILE)]
set constraints [regsub -all -line {^set_driving_cell .*$} [read $file] {}]
close $file
eval $constraints
if {$routed} {
  set_propagated_clock [all_clocks]
}

# views
if {$::env(VIEW) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(BUILD_DIR)/$::env(LEVEL).lef
}
set view $::env(LEVEL)_$::env(VIEW)
write_timing_model -library_name $view -cell_name $::env(LEVEL) $::env(BUILD_DIR)/$view.lib
