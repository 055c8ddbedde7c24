source $::env(FLOW_DIR)/scripts/corners.tcl
open_corners
set reports $::env(BUILD_DIR)/reports
set block [ord::get_db_block]

# The top's ECO on its routed database first balances the trunk's taps on the routed wires
# (eco_clock.tcl) and then swaps cells between threshold flavours of one cell, which keep
# footprint and pins. OpenROAD's repair_timing with only its threshold move crashed in
# repairSetup_Legacy on the routed tile, so the swaps are chosen here. Slew repair follows, and
# then hold buffers (eco_hold.tcl), which are placed and routed with the other new cells.

# net names
# Nets named like their buffers read back from a SPEF as pins of those buffers, so they take the
# suffix that the final stage gives them.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}

# extraction
# Extraction rebuilds every wire without the router's patches, so the routed input is extracted
# in a session of its own and read back for each corner.
set spef $::env(BUILD_DIR)/eco.spef
exec env SPEF_FILE=$spef openroad -no_init -exit -threads 4 $::env(FLOW_DIR)/scripts/extract.tcl \
  >@ stdout 2>@ stderr
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# reports
proc counted_cells {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $master] || ![string match *_ASAP7_75t_* $master]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL $master]} {
      incr slvt
    }
  }
  return [list $slvt $cells]
}
proc slvt_percent {} {
  lassign [counted_cells] slvt cells
  return [expr {100.0 * $slvt / $cells}]
}
# The top times several path groups, and the query gives the worst path of each.
proc worst_slack {check corner} {
  set worst {}
  foreach path [find_timing_paths -path_delay $check -corner $corner] {
    set slack [get_property $path slack]
    if {$worst eq {} || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq {}} {
    error "no $check path at the $corner corner"
  }
  return $worst
}
proc report_timing_state {label} {
  set summary $::env(BUILD_DIR)/reports/eco_summary.txt
  tee -quiet -append -file $summary [list puts $label]
  foreach corner {slow fast} {
    foreach check {max min} {
      tee -quiet -append -file $summary \
        [list puts [format "  %s worst slack %s %.1f" $corner $check [worst_slack $check $corner]]]
    }
  }
  tee -quiet -append -file $summary [list puts "  slew misses [sta::max_slew_violation_count]"]
  lassign [counted_cells] slvt cells
  tee -quiet -append -file $summary \
    [list puts [format "  %d of %d standard cells SLVT (%.1f%%)" $slvt $cells [slvt_percent]]]
  tee -quiet -append -file $summary {report_tns -digits 1}
  report_checks -path_delay max -group_path_count 5 -corner slow -format full_clock_expanded \
    -fields {slew cap fanout} > $::env(BUILD_DIR)/reports/eco_${label}_setup.txt
  report_checks -path_delay min -group_path_count 5 -corner fast -format full_clock_expanded \
    > $::env(BUILD_DIR)/reports/eco_${label}_hold.txt
}
file delete $reports/eco_summary.txt

source $::env(FLOW_DIR)/kfdp_top/tile_master.tcl
lassign [update_tile_master [file dirname $::env(BUILD_DIR)]/kfdp_tile/kfdp_tile.lef kfdp_tile] \
  old_boxes lef_boxes added_boxes
tee -quiet -append -file $reports/eco_summary.txt [list puts \
  "tile master: $old_boxes obstructions, $lef_boxes in the tile's LEF, $added_boxes added"]

report_timing_state before

# The global router follows every netlist edit of the stage from here on, so that each new or
# changed net gets guides at the end of the stage's edits in eco_hold.tcl. Nets that a buffer
# creates before this call have no guides, and the detailed router leaves them unrouted.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -start_incremental

# The cells that the stage adds or resizes, and the nets whose wires they change, are collected
# here and legalized and routed together in eco_hold.tcl.
set ::eco_cells {}
set ::changed_nets {}
source $::env(FLOW_DIR)/kfdp_top/eco_clock.tcl
report_timing_state after_balance

# held cells
# Cells that drive clock nets keep their masters, so that the tree stays balanced against the
# tiles' insertion, and so do registers, whose clock pins load the tree.
set clock_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        dict set clock_cells [[$pin getInst] getName] 1
      }
    }
  }
}
proc flavor_master {inst from to} {
  set name [[$inst getMaster] getName]
  if {![regexp "^(.+_ASAP7_75t_)($from)\$" $name -> base]} {
    return NULL
  }
  return [[ord::get_db] findMaster $base$to]
}
proc held {inst} {
  return [expr {[dict exists $::clock_cells [$inst getName]] || [[$inst getMaster] isSequential]
    || [$inst isDoNotTouch]}]
}
set changes {}

# floors
# Setup swaps may not take hold below where each corner started, nor the SLVT share above
# 27%, one point inside the limit of 28%. Hold swaps may not take setup below where it stands
# after the setup swaps, nor add a pin over the slew limit.
set hold_floor [dict create slow [expr {min(2.0, [worst_slack min slow])}] \
  fast [expr {min(2.0, [worst_slack min fast])}]]
set slvt_cap 27.0
lassign [counted_cells] slvt_count cell_count

# The paths are read to lists first, because the next timing query frees them.
proc stage_delays {path skip} {
  set candidates {}
  set previous 0.0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set cell [get_cells -quiet -of_objects $pin]
    if {[get_property $pin direction] eq "output" && [llength $cell] == 1} {
      set inst [[ord::get_db_block] findInst [get_full_name $cell]]
      if {$inst ne "NULL" && ![dict exists $skip [$inst getName]] && ![held $inst]} {
        lappend candidates [list [$inst getName] [expr {$arrival - $previous}]]
      }
    }
    set previous $arrival
  }
  return [lsort -real -decreasing -index 1 $candidates]
}
proc path_cells {path} {
  set names {}
  foreach point [get_property $path points] {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if {[llength $cell] == 1} {
      lappend names [get_full_name $cell]
    }
  }
  return $names
}

# A pass swaps one cell on the worst path of each endpoint that it takes, then times the design
# once. Swaps that lie on a path now under a floor are undone, until no such path holds one.
# Timing the design after each single swap took about a second on the top.
proc undo_on {check corner floor swaps} {
  set undone {}
  set paths [find_timing_paths -path_delay $check -corner $corner -group_path_count 20000 -endpoint_path_count 1 \
    -slack_max [expr {$floor - 0.05}]]
  set lists [lmap path $paths {path_cells $path}]
  foreach names $lists {
    foreach name $names {
      if {[dict exists $swaps $name] && ![dict exists $undone $name]} {
        dict set undone $name [dict get $swaps $name]
      }
    }
  }
  dict for {name from} $undone {
    [[ord::get_db_block] findInst $name] swapMaster $from
  }
  return [dict keys $undone]
}
proc slew_pins {} {
  tee -quiet -variable report {report_check_types -max_slew -violators -digits 2}
  return [lmap {line pin_name} [regexp -all -inline -line \
    {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $report] {set pin_name}]
}
proc undo_slew {swaps floor} {
  set undone {}
  if {[sta::max_slew_violation_count] <= $floor} {
    return {}
  }
  foreach pin_name [slew_pins] {
    set net [get_nets -of_objects [get_pins $pin_name]]
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set name [get_full_name [get_cells -of_objects $driver]]
      if {[dict exists $swaps $name] && ![dict exists $undone $name]} {
        dict set undone $name [dict get $swaps $name]
      }
    }
  }
  dict for {name from} $undone {
    [[ord::get_db_block] findInst $name] swapMaster $from
  }
  return [dict keys $undone]
}

# setup
# Each pass takes the worst path of every endpoint under the margin and swaps its slowest
# stage that is not yet SLVT.
set setup_margin 5.0
set setup_passes 6
set tried {}
for {set pass 0} {$pass < $setup_passes} {incr pass} {
  set work {}
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 20000 -endpoint_path_count 1 \
      -slack_max $setup_margin] {
    lappend work [list [get_full_name [get_property $path endpoint]] [stage_delays $path $tried]]
  }
  set swaps {}
  set reasons {}
  foreach item $work {
    lassign $item endpoint candidates
    if {100.0 * ($slvt_count + [dict size $swaps]) / $cell_count >= $slvt_cap} {
      break
    }
    foreach candidate $candidates {
      set inst [$block findInst [lindex $candidate 0]]
      set faster [flavor_master $inst {R|L} SL]
      if {[dict exists $tried [$inst getName]] || $faster eq "NULL"} {
        continue
      }
      dict set tried [$inst getName] 1
      dict set swaps [$inst getName] [$inst getMaster]
      dict set reasons [$inst getName] "setup to $endpoint"
      $inst swapMaster $faster
      break
    }
  }
  set undone {}
  while {1} {
    set round {}
    foreach corner {slow fast} {
      lappend round {*}[undo_on min $corner [dict get $hold_floor $corner] $swaps]
    }
    if {[llength $round] == 0} {
      break
    }
    foreach name $round {
      dict unset swaps $name
    }
    lappend undone {*}$round
  }
  dict for {name from} $swaps {
    lappend changes [list $name [$from getName] [[[$block findInst $name] getMaster] getName] [dict get $reasons $name]]
  }
  incr slvt_count [dict size $swaps]
  tee -quiet -append -file $reports/eco_summary.txt [list puts [format \
    "setup pass %d: %d swaps, %d undone for hold, slow worst slack max %.1f" $pass [dict size $swaps] \
    [llength $undone] [worst_slack max slow]]]
  if {[dict size $swaps] == 0} {
    break
  }
}
report_timing_state after_setup

# hold
# Each pass takes the worst hold path of every endpoint under zero at each corner and moves its
# slowest stage to the next slower threshold.
set setup_floor [expr {min($setup_margin, [worst_slack max slow])}]
set slew_floor [sta::max_slew_violation_count]
set hold_passes 4
set hold_tried {}
proc slower_master {inst} {
  set slower [flavor_master $inst SL L]
  if {$slower eq "NULL"} {
    set slower [flavor_master $inst L R]
  }
  return $slower
}
for {set pass 0} {$pass < $hold_passes} {incr pass} {
  set work {}
  foreach corner {fast slow} {
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 20000 \
        -endpoint_path_count 1 -slack_max 0.0] {
      lappend work [list "[get_full_name [get_property $path endpoint]] at $corner" \
        [stage_delays $path $hold_tried]]
    }
  }
  set swaps {}
  set reasons {}
  foreach item $work {
    lassign $item endpoint candidates
    foreach candidate $candidates {
      set inst [$block findInst [lindex $candidate 0]]
      set slower [slower_master $inst]
      if {[dict exists $hold_tried [$inst getName]] || $slower eq "NULL"} {
        continue
      }
      dict set hold_tried [$inst getName] 1
      dict set swaps [$inst getName] [$inst getMaster]
      dict set reasons [$inst getName] "hold to $endpoint"
      $inst swapMaster $slower
      break
    }
  }
  set undone {}
  while {1} {
    set round [undo_on max slow $setup_floor $swaps]
    lappend round {*}[undo_slew $swaps $slew_floor]
    if {[llength $round] == 0} {
      break
    }
    foreach name [lsort -unique $round] {
      dict unset swaps $name
    }
    lappend undone {*}$round
  }
  dict for {name from} $swaps {
    lappend changes [list $name [$from getName] [[[$block findInst $name] getMaster] getName] [dict get $reasons $name]]
    if {[string match *_SL [$from getName]]} {
      incr slvt_count -1
    }
  }
  tee -quiet -append -file $reports/eco_summary.txt [list puts [format \
    "hold pass %d: %d swaps, %d undone for setup or slew, worst slack min slow %.1f fast %.1f" $pass \
    [dict size $swaps] [llength [lsort -unique $undone]] [worst_slack min slow] [worst_slack min fast]]]
  if {[dict size $swaps] == 0} {
    break
  }
}

# results
report_timing_state after
tee -quiet -append -file $reports/eco_summary.txt [list puts "swaps [llength $changes]"]
tee -quiet -append -file $reports/eco_summary.txt [list puts \
  "The after figures use the extraction of the routed input, with the new masters' pin capacitances from their Liberty views."]
set file [open $reports/eco_changes.txt w]
foreach change $changes {
  puts $file [join $change "  "]
}
close $file

# slew
# Pins over the slew limit on the routed wires get buffers and wider drivers from repair_design,
# with the test enables' case analysis lifted as in the global-route stage. Its new cells and
# the cells that it resizes are legalized with the hold buffers, and every net on them is routed
# again. The new nets are timed on pin loads.
proc cell_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}
set masters_before [cell_masters]
set slew_before [sta::max_slew_violation_count]
set test_enables [get_ports {scan_en test_mode}]
unset_case_analysis $test_enables
repair_design
set_case_analysis 0 $test_enables
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]} {
    incr added
  } elseif {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    incr resized
  } else {
    continue
  }
  lappend ::eco_cells $inst
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set ::changed_nets [$net getName] $net
    }
  }
}
tee -quiet -append -file $reports/eco_summary.txt [list puts \
  "slew repair: $slew_before pins over the limit before, [sta::max_slew_violation_count] after, $added buffers added, $resized cells resized"]
report_timing_state after_slew

source $::env(FLOW_DIR)/kfdp_top/eco_hold.tcl
file delete $spef
save_stage
