source $::env(FLOW_DIR)/scripts/stage.tcl
open_stage

# well taps and end caps
# The kit allows 30 um from any cell to a tap; 25 um leaves room at rows cut short by a macro.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2

save_stage
