source $::env(FLOW_DIR)/scripts/corners.tcl
open_corners
set reports $::env(BUILD_DIR)/reports
set block [ord::get_db_block]

# net names
# Nets named like their buffers read back from a SPEF as pins of those buffers, so they take the
# suffix that the final stage gives them.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}

# extraction
# Extraction rebuilds every wire without the router's patches, and this database is written
# again, so the routed input is extracted in a session of its own.
set spef $::env(BUILD_DIR)/eco.spef
exec env SPEF_FILE=$spef openroad -no_init -exit -threads 4 $::env(FLOW_DIR)/scripts/extract.tcl \
  >@ stdout 2>@ stderr
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# reports
proc slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL $master]} {
      incr slvt
    }
  }
  return [format "%d of %d cells SLVT (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
}

proc report_timing_state {label} {
  set summary $::env(BUILD_DIR)/reports/eco_summary.txt
  tee -quiet -append -file $summary [list puts $label]
  foreach corner {slow fast} {
    foreach check {max min} {
      set path [find_timing_paths -path_delay $check -corner $corner]
      tee -quiet -append -file $summary \
        [list puts [format "  %s worst slack %s %.1f" $corner $check [get_property $path slack]]]
    }
  }
  tee -quiet -append -file $summary [list puts "  slew misses [sta::max_slew_violation_count]"]
  tee -quiet -append -file $summary [list puts "  [slvt_share]"]
  tee -quiet -append -file $summary {report_tns -digits 1}
  tee -quiet -file $::env(BUILD_DIR)/reports/eco_${label}_electrical.txt \
    {report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1}
  report_checks -path_delay max -group_path_count 5 -corner slow -format full_clock_expanded \
    -fields {slew cap fanout} > $::env(BUILD_DIR)/reports/eco_${label}_setup.txt
  report_checks -path_delay min -group_path_count 5 -corner fast -format full_clock_expanded \
    > $::env(BUILD_DIR)/reports/eco_${label}_hold.txt
}
file delete $reports/eco_summary.txt
report_timing_state before

# clock network
# The top's tree is balanced against this tile's insertion, so the cells that drive clock nets
# keep their masters.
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

# threshold swaps
# Registers keep their masters too, because their clock pins load the tree.
proc slvt_master {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.+_ASAP7_75t_)(R|L)$} $name -> base]} {
    return NULL
  }
  return [[ord::get_db] findMaster ${base}SL]
}
proc swappable {inst} {
  return [expr {![dict exists $::clock_cells [$inst getName]] && ![[$inst getMaster] isSequential]
    && ![$inst isDoNotTouch] && [slvt_master $inst] ne "NULL"}]
}
set changes {}
proc swap {inst reason} {
  set from [[$inst getMaster] getName]
  $inst swapMaster [slvt_master $inst]
  lappend ::changes [list [$inst getName] $from [[$inst getMaster] getName] $reason]
}
proc undo_swap {inst} {
  set change [lindex $::changes end]
  $inst swapMaster [[ord::get_db] findMaster [lindex $change 1]]
  set ::changes [lrange $::changes 0 end-1]
}
proc worst_slack {check corner} {
  return [get_property [find_timing_paths -path_delay $check -corner $corner] slack]
}

# hold floors
# The slow corner starts under the fast corner's floor, so it may not fall below where it was.
set fast_hold_floor 2.0
set slow_hold_floor [expr {min(2.0, [worst_slack min slow])}]
proc hold_kept {} {
  return [expr {[worst_slack min fast] >= $::fast_hold_floor && [worst_slack min slow] >= $::slow_hold_floor}]
}

# slew
# The tool gives no list of the pins over the limit, so they are read from the report.
tee -quiet -variable slew_report {report_check_types -max_slew -violators -digits 2}
foreach {line pin_name} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $slew_report] {
  set net [get_nets -of_objects [get_pins $pin_name]]
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
    if {[swappable $inst]} {
      swap $inst "slew on [get_full_name $net]"
      if {![hold_kept]} {
        undo_swap $inst
      }
    }
  }
}

# setup
set setup_margin 5.0
set tried {}
while {[worst_slack max slow] < $setup_margin} {
  set path [find_timing_paths -path_delay max -corner slow]
  set candidates {}
  set previous 0.0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set cell [get_cells -quiet -of_objects $pin]
    if {[get_property $pin direction] eq "output" && [llength $cell] == 1} {
      set inst [$block findInst [get_full_name $cell]]
      if {$inst ne "NULL" && ![dict exists $tried [$inst getName]] && [swappable $inst]} {
        lappend candidates [list $inst [expr {$arrival - $previous}]]
      }
    }
    set previous $arrival
  }
  if {[llength $candidates] == 0} {
    break
  }
  set inst [lindex [lsort -real -decreasing -index 1 $candidates] 0 0]
  dict set tried [$inst getName] 1
  swap $inst "setup to [get_full_name [get_property $path endpoint]]"
  if {![hold_kept]} {
    undo_swap $inst
  }
}

# results
report_timing_state after
tee -quiet -append -file $reports/eco_summary.txt [list puts "swaps [llength $changes]"]
tee -quiet -append -file $reports/eco_summary.txt [list puts \
  "The after figures use the extraction of the routed input. The wires are unchanged, and the new masters' pin capacitances come from their Liberty views."]
set file [open $reports/eco_changes.txt w]
foreach change $changes {
  puts $file [join $change "  "]
}
close $file

save_stage
