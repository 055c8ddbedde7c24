source $::env(FLOW_DIR)/scripts/corners.tcl
open_corners
set reports $::env(BUILD_DIR)/reports
set block [ord::get_db_block]

# timing on the extracted layout
proc worst {} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  return [list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
lassign [worst] setup hold
set record [open $reports/eco.txt w]
puts $record [format "before: setup %.1f ps, hold %.1f ps" $setup $hold]
if {$setup >= 0.0 && $hold >= 0.0} {
  puts $record "nothing to repair"
} else {
  # repair on fresh global routes
  # The routed database keeps no global routes in memory, so they are built again with the
  # groute stage's settings, and the repairs are timed on them.
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment $signal_layers $route_adjustment
  global_route -congestion_iterations 10 -allow_congestion
  estimate_parasitics -global_routing

  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  remove_fillers
  global_route -start_incremental
  if {$setup < 0.0} {
    repair_timing -setup -repair_tns 100
  }
  if {$hold < 0.0} {
    repair_timing -hold -hold_margin $hold_margin
  }

  # Unchanged cells are locked while legalization finds room for the new and resized ones.
  set kept {}
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend kept $inst
      }
    } else {
      lappend changed $inst
    }
  }
  detailed_placement
  foreach inst $kept {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental -allow_congestion

  # The nets of new, resized or moved cells lose their wires and are routed again.
  set nets {}
  foreach inst $changed {
    if {[$inst getMaster] eq "NULL" || [[$inst getMaster] isFiller]} continue
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts $record "changed cells: [llength $changed], rerouted nets: [dict size $nets]"

  detailed_route -verbose 1 -output_drc $reports/eco_drc.rpt
  check_antennas -report_file $reports/eco_antennas.txt
  if {![design_is_routed]} {
    error "unrouted nets remain after the eco"
  }
  set fillers {}
  foreach cell $fill_cells {
    foreach flavor {R L SL} {
      lappend fillers [regsub {_ASAP7_75t_[A-Z]+$} $cell _ASAP7_75t_$flavor]
    }
  }
  filler_placement [lsort -unique $fillers]
  global_connect
  check_placement -verbose

  lassign [worst] setup hold
  puts $record [format "after: setup %.1f ps, hold %.1f ps" $setup $hold]
}
close $record
save_stage
