proc summarize {line} {
  tee -quiet -append -file $::env(BUILD_DIR)/reports/eco_summary.txt [list puts $line]
}
proc hold_state {label} {
  summarize [format "%s: setup slow %.1f, hold slow %.1f fast %.1f" $label [worst_slack max slow] \
    [worst_slack min slow] [worst_slack min fast]]
}

# clock non-default rules
# As on the tile, the router would read the tree's double-spacing rule back against clock wires
# that keep only the LEF's spacing at some rails and buffer pins. The rule comes off before
# routing and is not put back, since no later stage routes.
set file [open $reports/eco_hold_ndr_nets.txt w]
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    puts $file "[$net getName] [$rule getName]"
    $net setNonDefaultRule NULL
  }
}
close $file

# hold buffers
# The threshold swaps cannot mend a path without a gate on it, such as a scan link from one
# flop's QN straight to the next one's SI. Each round puts an RVT BUFx2, the cell of the earlier
# stages' hold repair, in front of every register or macro pin under the target at either corner
# whose setup at SS has room for it, and then times the design again. The new nets are timed on
# pin loads.
set hold_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set hold_target 3.0
set setup_room 40.0
set hold_rounds 6

proc short_hold_pins {} {
  set worst {}
  foreach corner {fast slow} {
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $::hold_target] {
      set pin [get_property $path endpoint]
      if {[get_property $pin is_port]} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      set slack [get_property $path slack]
      if {![dict exists $worst $iterm] || $slack < [lindex [dict get $worst $iterm] 0]} {
        dict set worst $iterm [list $slack $pin]
      }
    }
  }
  return $worst
}
proc setup_slack {pin} {
  set slack 1e9
  foreach path [find_timing_paths -path_delay max -corner slow -to $pin] {
    set slack [expr {min($slack, [get_property $path slack])}]
  }
  return $slack
}
set hold_buffers {}
proc insert_hold_buffer {iterm} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  set index [expr {[llength $::hold_buffers] + 1}]
  set buffer [odb::dbInst_create $block $::hold_master hold_buffer_$index]
  set output [odb::dbNet_create $block hold_net_$index]
  if {$buffer eq "NULL" || $output eq "NULL"} {
    error "hold_buffer_$index or hold_net_$index exists already"
  }
  $iterm disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $iterm connect $output
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend ::hold_buffers $buffer
  dict set ::changed_nets [$net getName] $net
  dict set ::changed_nets [$output getName] $output
}

hold_state "hold buffers, before"
for {set round 0} {$round < $hold_rounds} {incr round} {
  set pins [short_hold_pins]
  set inserted 0
  set kept 0
  dict for {iterm item} $pins {
    lassign $item slack pin
    if {[[$iterm getNet] getSigType] ne "SIGNAL" || [setup_slack $pin] < $setup_room} {
      incr kept
      continue
    }
    insert_hold_buffer $iterm
    incr inserted
  }
  summarize "hold round $round: [dict size $pins] pins under $hold_target ps, $inserted buffers, $kept left alone"
  hold_state "  after round $round"
  if {$inserted == 0} {
    break
  }
}
summarize "hold buffers [llength $hold_buffers]"

# legalization
# Each buffer starts on its load pin, so the fill comes out and the buffers alone, with the
# stage's other new and resized cells, are legalized, with every other cell locked. Fill goes
# back after routing.
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}
set new_cells {}
foreach inst [concat $hold_buffers $::eco_cells] {
  dict set new_cells [$inst getName] 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires of the changed nets
dict for {name net} $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
summarize "nets routed again [dict size $changed_nets]"
global_route -end_incremental -congestion_report_file $reports/eco_hold_congestion.rpt

# guides
# The detailed router routes a net only along its guides. Every signal and clock net with two or
# more pins must have them before the wires come off, or the stage stops here, ahead of the route.
proc nets_without_guides {block} {
  set names {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[llength [$net getGuides]] == 0} {
      lappend names [$net getName]
    }
  }
  return $names
}
set unguided [nets_without_guides $block]
summarize "nets without guides [llength $unguided]"
if {[llength $unguided] > 0} {
  error "[llength $unguided] nets have no guides, first [lrange $unguided 0 9]"
}

# detailed routing
# After an ECO the router can stop with DRT-1231 (a pin without an access point) on a net that
# kept its wire, although pin access finds the pin. The wire of the net on each pin that it names
# is removed and the route is run again from its first pass, up to a fixed count of retries. Pin
# access runs on its own ahead of the routes, which then skip it, because it takes about 20
# minutes on the top and the retries change no cell. A route that reaches the limit returns -1.
set route_retry_limit 3
proc route_eco {phase passes} {
  global reports route_retry_limit
  set block [ord::get_db_block]
  set drc $reports/eco_hold_drc.rpt
  set arguments [list -no_pin_access -verbose 1 -output_drc $drc -drc_report_iter_step 10]
  if {$passes ne {}} {
    lappend arguments -droute_end_iter [expr {$passes - 1}]
  }
  set attempt 0
  while {1} {
    incr attempt
    set log $reports/eco_hold_route_${phase}_$attempt.log
    file delete $drc
    set start [clock seconds]
    set failed [catch {tee -file $log [list detailed_route {*}$arguments]} message]
    set file [open $log]
    set text [read $file]
    close $file
    set counts [lmap {line count} [regexp -all -inline {Number of violations = ([0-9]+)} $text] {set count}]
    summarize "$phase route $attempt: [expr {[clock seconds] - $start}] s, violations after each pass: $counts"
    if {!$failed} {
      break
    }
    set pins [lmap {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {set pin}]
    if {$message ne "DRT-1231" || [llength $pins] == 0} {
      error "detailed routing stopped: $message"
    }
    if {$attempt > $route_retry_limit} {
      summarize "$phase route stopped on DRT-1231 $attempt times"
      return -1
    }
    foreach pin $pins {
      set split [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
      if {$inst eq "NULL"} {
        error "DRT-1231 names $pin, whose cell is not in the design"
      }
      set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
      set net [$iterm getNet]
      set state "had no wire"
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        set state "wire removed"
      }
      summarize "  DRT-1231 at $pin ([llength [$iterm getPrefAccessPoints]] preferred access\
        points), net [$net getName] $state"
    }
  }
  # The router ends without an error when violations remain, so they are counted from its report.
  set file [open $drc]
  set markers [regexp -all {violation type} [read $file]]
  close $file
  return $markers
}

# The new cells' nets are routed with all the others: every signal wire is removed and the
# design is routed again in full on the guides that the global router keeps, so it is not run
# again. On this top, routes of the new nets alone over the kept wires stopped on DRT-1231 at
# scan pins of old flops within minutes in every attempt, and each retry started from the first
# pass again, while no full route of it has stopped on DRT-1231; the route stage's full route
# took 2,609 s at 14 threads.
pin_access
set removed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
}
summarize "signal wires removed $removed"
set markers [route_eco full {}]
summarize "full route left $markers violations"

# antennas
set rounds 0
while {$markers == 0 && [check_antennas] && $rounds < 3} {
  repair_antennas -ratio_margin 20
  pin_access
  set markers [route_eco antenna {}]
  incr rounds
}
if {$markers < 0} {
  error "detailed routing stopped on DRT-1231 more than $route_retry_limit times"
}
check_antennas -report_file $reports/eco_hold_antennas.txt
if {![design_is_routed -verbose]} {
  error "unrouted nets remain"
}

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
hold_state "hold buffers, after"

# The database is written either way, so that a failed route can be looked at.
if {$markers > 0} {
  save_stage
  error "detailed routing left $markers violations, see $reports/eco_hold_drc.rpt"
}
