source $::env(FLOW_DIR)/scripts/stage.tcl
open_stage 0

# constraints without the boundary driver
# write_timing_model counts a port's driving cell into every arc, about 25 ps here, so the views
# come from the SDC without its set_driving_cell.
set file [open $::env(SDC_FILE)]
set constraints [regsub -all -line {^set_driving_cell .*$} [read $file] {}]
close $file
eval $constraints

# views
if {$::env(VIEW) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(BUILD_DIR)/$::env(LEVEL).lef
}
set view $::env(LEVEL)_$::env(VIEW)
write_timing_model -library_name $view -cell_name $::env(LEVEL) $::env(BUILD_DIR)/$view.lib
