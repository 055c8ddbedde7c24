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
proc slew_pins {} {
  tee -quiet -variable report {report_check_types -max_slew -violators -digits 2}
  return [lmap {line pin_name} [regexp -all -inline -line \
    {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $report] {set pin_name}]
}
foreach pin_name [slew_pins] {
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

# wider drivers
# No stronger buffer has a BUFx2's footprint, so the driver of a net still over the limit takes
# the narrowest wider buffer that clears the net on the routed extraction and keeps hold, and is
# placed and routed again. Each width is tried in RVT, LVT and SLVT order, because the SLVT
# BUFx3 on net3534 took slow-corner hold at the broadcast's profile registers to -2.8 ps.
set buffers {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^BUFx[0-9]+f?_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor]} {
      lappend buffers [list [$master getWidth] [lsearch {R L SL} $flavor] [$master getName] $master]
    }
  }
}
set buffers [lsort -integer -index 0 [lsort -integer -index 1 [lsort -dictionary -index 2 $buffers]]]
proc misses_on {net_name} {
  set count 0
  foreach pin_name [slew_pins] {
    if {[get_full_name [get_nets -of_objects [get_pins $pin_name]]] eq $net_name} {
      incr count
    }
  }
  return $count
}
set drivers {}
foreach pin_name [slew_pins] {
  set net [get_nets -of_objects [get_pins $pin_name]]
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    dict set drivers [get_full_name [get_cells -of_objects $driver]] [get_full_name $net]
  }
}
set resized {}
dict for {name net_name} $drivers {
  set inst [$block findInst $name]
  set from [$inst getMaster]
  if {![regexp {^BUFx} [$from getName]] || [dict exists $clock_cells $name] || [$inst isDoNotTouch]} {
    continue
  }
  foreach candidate $buffers {
    set master [lindex $candidate 3]
    if {[$master getWidth] <= [$from getWidth]} {
      continue
    }
    $inst swapMaster $master
    if {[misses_on $net_name] == 0 && [hold_kept]} {
      lappend resized $inst
      lappend changes [list $name [$from getName] [$master getName] "slew on $net_name"]
      break
    }
  }
  if {[lsearch $resized $inst] < 0} {
    $inst swapMaster $from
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

if {[llength $resized] == 0} {
  save_stage
  exit
}

# held state
# The top's tree is balanced against this tile's clock wires, and its pins are placed to the
# tile's, so neither may change. The router writes every net's wire anew, so the wires are
# compared by their shapes and vias, not by their records.
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        set name [expr {$via eq "NULL" ? [[$shape getVia] getName] : [$via getName]}]
      } else {
        set name [[$shape getTechLayer] getName]
      }
      lappend shapes [list $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return [lsort $shapes]
}
proc port_shapes {port} {
  set shapes {}
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $shapes]
}
set clock_wires {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    dict set clock_wires [$net getName] [wire_shapes $net]
  }
}
set port_boxes {}
foreach port [$block getBTerms] {
  dict set port_boxes [$port getName] [port_shapes $port]
}

# clock non-default rules
# The router reads the tree's double-spacing rule back against clock wires that keep only the
# LEF's spacing at some rails and buffer pins, and its first pass on this tile then marked 386
# violations that no later pass removed. Without the rule it marked 15, which the second pass
# cleared. The rule comes off before routing and is not put back, since no later stage routes,
# and the check at the end holds every clock wire to its shapes.
set file [open $reports/eco_ndr_nets.txt w]
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    puts $file "[$net getName] [$rule getName]"
    $net setNonDefaultRule NULL
  }
}
close $file

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -start_incremental

# room for the wider cells
# The driver's row neighbours can all be logic, so it moves into the nearest run of filler and
# decap cells that fits it. Only that run is removed, which leaves the legalizer no other place.
set spans {}
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend spans [list [$box yMin] [$box xMin] [$box xMax] $inst]
  }
}
set runs {}
set run {}
foreach span [lsort -integer -index 0 [lsort -integer -index 1 $spans]] {
  lassign $span y left right inst
  if {$run ne {} && [lindex $run 0] == $y && [lindex $run 2] == $left} {
    lset run 2 $right
    lset run 3 [concat [lindex $run 3] [list $inst]]
  } else {
    if {$run ne {}} {
      lappend runs $run
    }
    set run [list $y $left $right [list $inst]]
  }
}
lappend runs $run
foreach inst $resized {
  set box [$inst getBBox]
  set width [[$inst getMaster] getWidth]
  set best {}
  foreach run $runs {
    lassign $run y left right fillers
    if {$right - $left < $width} {
      continue
    }
    set distance [expr {max(0, $left - [$box xMin], [$box xMin] + $width - $right) + abs($y - [$box yMin])}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $run]
    }
  }
  # A run is emptied once, since a second driver taking it would destroy its fillers again.
  set runs [lsearch -all -inline -not -exact $runs [lindex $best 1]]
  foreach filler [lindex $best 1 3] {
    odb::dbInst_destroy $filler
  }
}

# legalize the resized cells only
set kept {}
foreach inst [$block getInsts] {
  if {[lsearch $resized $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set dbu [$block getDbUnitsPerMicron]
foreach inst $resized {
  tee -quiet -append -file $reports/eco_summary.txt [list puts [format "  [$inst getName] placed at (%.3f %.3f)" \
    {*}[lmap value [$inst getLocation] {expr {double($value) / $dbu}}]]]
}

# wires of the moved pins
set rerouted {}
foreach inst $resized {
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
      dict set rerouted [$net getName] $net
    }
  }
}
dict for {name net} $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
tee -quiet -append -file $reports/eco_summary.txt [list puts "rerouted nets [dict keys $rerouted]"]
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# detailed routing
# After an ECO the router can stop with DRT-1231 (a pin without an access point) on a net that
# kept its wire. The wire of the net on each pin that it names is removed and the route is run
# again, up to a fixed count of retries. A route that reaches the limit returns -1.
set route_retry_limit 3
proc route_eco {phase} {
  global reports route_retry_limit
  set block [ord::get_db_block]
  set drc $reports/eco_drc.rpt
  set arguments [list -verbose 1 -output_drc $drc -drc_report_iter_step 10]
  set attempt 0
  while {1} {
    incr attempt
    set log $reports/eco_route_${phase}_$attempt.log
    file delete $drc
    set start [clock seconds]
    set failed [catch {tee -file $log [list detailed_route {*}$arguments]} message]
    set file [open $log]
    set text [read $file]
    close $file
    set counts [lmap {line count} [regexp -all -inline {Number of violations = ([0-9]+)} $text] {set count}]
    tee -quiet -append -file $reports/eco_summary.txt [list puts \
      "$phase route $attempt: [expr {[clock seconds] - $start}] s, violations after each pass: $counts"]
    if {!$failed} {
      break
    }
    set pins [lmap {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {set pin}]
    if {![string match *DRT-1231* $message] || [llength $pins] == 0} {
      error "detailed routing stopped: $message"
    }
    if {$attempt > $route_retry_limit} {
      tee -quiet -append -file $reports/eco_summary.txt [list puts "$phase route stopped on DRT-1231 $attempt times"]
      return -1
    }
    foreach pin $pins {
      set split [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
      if {$inst eq "NULL"} {
        error "DRT-1231 names $pin, whose cell is not in the design"
      }
      set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      tee -quiet -append -file $reports/eco_summary.txt [list puts "  DRT-1231 at $pin, wire of [$net getName] removed"]
    }
  }
  # The router ends without an error when violations remain, so they are counted from its report.
  set file [open $drc]
  set markers [regexp -all {violation type} [read $file]]
  close $file
  return $markers
}

# Where the incremental route stops on DRT-1231 too often or leaves violations, every signal
# wire is removed and the block is routed again on the guides that the global router kept.
set markers [route_eco incremental]
if {$markers != 0} {
  set removed 0
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr removed
    }
  }
  tee -quiet -append -file $reports/eco_summary.txt [list puts "signal wires removed $removed"]
  set markers [route_eco full]
}
set rounds 0
while {$markers == 0 && [check_antennas] && $rounds < 3} {
  repair_antennas -ratio_margin 20
  set markers [route_eco antenna]
  incr rounds
}
if {$markers < 0} {
  error "detailed routing stopped on DRT-1231 more than $route_retry_limit times"
}
check_antennas -report_file $reports/eco_antennas.txt
if {![design_is_routed]} {
  error "unrouted nets remain"
}
tee -quiet -append -file $reports/eco_summary.txt [list puts "routing violations $markers"]

# filler
set fillers {}
foreach cell $fill_cells {
  foreach flavor {R L SL} {
    lappend fillers [regsub {_ASAP7_75t_[A-Z]+$} $cell _ASAP7_75t_$flavor]
  }
}
filler_placement [lsort -unique $fillers]
global_connect
check_placement -verbose

# thresholds on the routed wires
# The driver was chosen on the extraction from before routing, where the rerouted net reached
# the profile registers 16 ps later, so hold is judged again on an extraction of the new wires.
# A cell on a path under the hold floor moves to the next slower threshold while setup stays at
# the margin and no slew miss appears.
write_db $::env(BUILD_DIR)/eco_routed.odb
set spef $::env(BUILD_DIR)/eco_routed.spef
exec env SPEF_FILE=$spef STAGE_INPUT=$::env(BUILD_DIR)/eco_routed.odb openroad -no_init -exit -threads 4 \
  $::env(FLOW_DIR)/scripts/extract.tcl >@ stdout 2>@ stderr
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
file delete $::env(BUILD_DIR)/eco_routed.odb
report_timing_state routed

proc slower_master {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.+_ASAP7_75t_)(SL|L)$} $name -> base flavor]} {
    return NULL
  }
  return [[ord::get_db] findMaster $base[dict get {SL L L R} $flavor]]
}
set setup_floor [expr {min($setup_margin, [worst_slack max slow])}]
set slew_floor [sta::max_slew_violation_count]
set tried {}
while {![hold_kept]} {
  set corner [expr {[worst_slack min fast] < $fast_hold_floor ? "fast" : "slow"}]
  set path [find_timing_paths -path_delay min -corner $corner]
  set candidates {}
  set previous 0.0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set cell [get_cells -quiet -of_objects $pin]
    if {[get_property $pin direction] eq "output" && [llength $cell] == 1} {
      set inst [$block findInst [get_full_name $cell]]
      if {$inst ne "NULL" && ![dict exists $tried [$inst getName]] && ![dict exists $clock_cells [$inst getName]]
          && ![[$inst getMaster] isSequential] && [slower_master $inst] ne "NULL"} {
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
  set from [$inst getMaster]
  $inst swapMaster [slower_master $inst]
  if {[worst_slack max slow] < $setup_floor || [sta::max_slew_violation_count] > $slew_floor} {
    $inst swapMaster $from
  } else {
    lappend changes [list [$inst getName] [$from getName] [[$inst getMaster] getName] "hold on the routed wires"]
  }
}
report_timing_state after_routing
set file [open $reports/eco_changes.txt w]
foreach change $changes {
  puts $file [join $change "  "]
}
close $file

# held state kept
set moved_clocks [lmap {name shapes} $clock_wires {
  if {[wire_shapes [$block findNet $name]] eq $shapes} continue
  set name
}]
set moved_ports [lmap {name shapes} $port_boxes {
  if {[port_shapes [$block findBTerm $name]] eq $shapes} continue
  set name
}]
tee -quiet -append -file $reports/eco_summary.txt \
  [list puts "clock nets changed [llength $moved_clocks], ports moved [llength $moved_ports]"]

# The database is written either way, so that a change can be looked at.
save_stage
if {[llength $moved_clocks] > 0 || [llength $moved_ports] > 0} {
  error "clock wires or ports changed: $moved_clocks $moved_ports"
}
if {$markers > 0} {
  error "detailed routing left $markers violations, see $reports/eco_drc.rpt"
}
