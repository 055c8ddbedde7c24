source $::env(FLOW_DIR)/scripts/stage.tcl

# From the clock tree on, every stage times the slow corner for setup and the fast corner for
# hold in one session.
proc open_corners {{built 1}} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  define_corners slow fast
  foreach file $::env(LIB_FILES) {
    read_liberty -corner slow $file
  }
  foreach file $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $file
  }
  read_db $::env(STAGE_INPUT)
  read_constraints $built

  uplevel #0 [list source $::env(FLOW_DIR)/plan.tcl]
  uplevel #0 [list source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl]
  uplevel #0 [list source $::env(FLOW_DIR)/$::env(LEVEL)/backend.tcl]
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  set_dont_use $::dont_use
  if {$built} {
    set_propagated_clock [all_clocks]
  }
}

# The port budgets count from the registers' mean clock arrival, which exists only once the
# tree is built, so the constraints are read again after it.
proc read_constraints {built} {
  set ::clock_tree_built $built
  tee -variable messages [list read_sdc $::env(SDC_FILE)]
  if {[regexp {\[WARNING STA-[0-9]+\][^\n]*not found[^\n]*} $messages unmatched]} {
    error "constraints: $unmatched"
  }
}
