proc open_stage {{constraints 1}} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  foreach file $::env(LIB_FILES) {
    read_liberty $file
  }
  read_db $::env(STAGE_INPUT)
  if {$constraints} {
    # read_sdc only warns on a name that matches nothing, so the stage stops on it here
    tee -variable messages [list read_sdc $::env(SDC_FILE)]
    if {[regexp {\[WARNING STA-[0-9]+\][^\n]*not found[^\n]*} $messages unmatched]} {
      error "constraints: $unmatched"
    }
  }

  uplevel #0 [list source $::env(FLOW_DIR)/plan.tcl]
  uplevel #0 [list source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl]
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::dont_use
}

proc save_stage {} {
  write_db $::env(STAGE_OUTPUT)
}

# Pins in the given order, spread evenly from start to end (um) along one side of the die, on
# alternate layers and each on its layer's track.
proc place_pin_row {names side start end layers} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set across [expr {$side in {bottom top}}]
  foreach layer $layers {
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    set tracks [expr {$across ? [$grid getGridX] : [$grid getGridY]}]
    dict set origin $layer [expr {double([lindex $tracks 0]) / $dbu}]
    dict set pitch $layer [expr {double([lindex $tracks 1] - [lindex $tracks 0]) / $dbu}]
    set width [expr {double([[$tech findLayer $layer] getWidth]) / $dbu}]
    dict set size $layer [expr {$across ? [list $width 0.2] : [list 0.2 $width]}]
  }
  switch $side {
    bottom - left { set edge 0.0 }
    top { set edge [expr {double([$die yMax]) / $dbu}] }
    right { set edge [expr {double([$die xMax]) / $dbu}] }
  }
  set step [expr {($end - $start) / [llength $names]}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set along [expr {$start + ($index + 0.5) * $step}]
    set track [expr {round(($along - [dict get $origin $layer]) / [dict get $pitch $layer])}]
    set along [expr {[dict get $origin $layer] + $track * [dict get $pitch $layer]}]
    set location [expr {$across ? [list $along $edge] : [list $edge $along]}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size [dict get $size $layer] -force_to_die_boundary
    incr index
  }
}

proc port_names {pattern} {
  return [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
}
