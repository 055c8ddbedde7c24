# leaf balancing
# Every leaf gets a chain at its clock input that brings its earliest register at the slow corner
# no earlier than skew_slack below the latest register. The earliest register is taken, not the
# mean, because the leaves of the small gated trees spread theirs over up to 12 ps. Chains mix two
# buffers whose stages differ by about a third, so they come within a few ps of the delay needed,
# and later rounds rebuild each chain that missed, with stage delays measured on the first round.
set block [ord::get_db_block]
set chains {}
set chain_index 0

# {clock {leaf {earliest latest}}} of the registers' arrivals at the slow corner, in ps
proc leaf_bounds {} {
  set bounds {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      if {![dict exists $corners slow]} continue
      set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
      if {$driver eq "NULL"} continue
      set time [expr {[dict get $corners slow] * 1e12}]
      set leaf [$driver getInst]
      if {[dict exists $bounds $clock $leaf]} {
        lassign [dict get $bounds $clock $leaf] earliest latest
        dict set bounds $clock $leaf [list [expr {min($earliest, $time)}] [expr {max($latest, $time)}]]
      } else {
        dict set bounds $clock $leaf [list $time $time]
      }
    }
  }
  return $bounds
}

proc earliest_times {bounds} {
  dict map {leaf times} $bounds {lindex $times 0}
}

proc clock_output {inst} {
  foreach name {Y GCLK} {
    set pin [$inst findITerm $name]
    if {$pin ne "NULL"} {
      return $pin
    }
  }
  error "no clock output on [$inst getName]"
}

proc is_sink {pin} {
  set master [[$pin getInst] getMaster]
  return [expr {[$master isSequential] || [$master isBlock]}]
}

proc new_buffer {leaf cell suffix} {
  set name "[$leaf getName]_${suffix}_$::chain_index"
  regsub -all {[^A-Za-z0-9_]} $name _ name
  incr ::chain_index
  set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $cell] $name]
  set output [odb::dbNet_create [ord::get_db_block] "${name}_out"]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  lassign [$leaf getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# A buffer of the tree that also clocks registers would delay the leaves below it with its own
# chain. Its registers move to a leaf buffer of their own on its output before they get a chain.
proc split_leaf {inst} {
  set output [[clock_output $inst] getNet]
  set leaf [new_buffer $inst $::leaf_split_buffer leaf]
  foreach pin [$output getITerms] {
    if {[$pin isInputSignal] && [is_sink $pin]} {
      $pin disconnect
      $pin connect [[$leaf findITerm Y] getNet]
    }
  }
  [$leaf findITerm A] connect $output
  return $leaf
}

proc has_tree_loads {inst} {
  foreach pin [[[clock_output $inst] getNet] getITerms] {
    if {[$pin isInputSignal] && ![is_sink $pin]} {
      return 1
    }
  }
  return 0
}

# The cheapest counts of the long and the short buffer that give at least the delay, less a small
# tolerance. A leaf may land up to one short stage after the target, which stays inside the
# window below the latest leaf, but never before it.
proc chain_counts {delay} {
  lassign $::stage_delays long short
  set best {0 0}
  set best_delay 1e30
  if {$delay <= $::skew_tolerance} {
    return $best
  }
  for {set shorts 0} {$shorts <= 3} {incr shorts} {
    set longs [expr {max(0, int(ceil(($delay - $::skew_tolerance - $shorts * $short) / $long)))}]
    set total [expr {$longs * $long + $shorts * $short}]
    if {$total < $best_delay - 0.5} {
      set best [list $longs $shorts]
      set best_delay $total
    }
  }
  return $best
}

proc remove_chain {leaf} {
  set pin [clock_input $leaf]
  set name [$leaf getName]
  if {![dict exists $::chains $name]} return
  set input [[[lindex [dict get $::chains $name] 0] findITerm A] getNet]
  $pin disconnect
  foreach buffer [dict get $::chains $name] {
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
  $pin connect $input
  dict unset ::chains $name
}

proc build_chain {leaf counts round} {
  remove_chain $leaf
  lassign $counts longs shorts
  set cells [concat [lrepeat $longs $::skew_buffer] [lrepeat $shorts $::skew_short_buffer]]
  if {![llength $cells]} return
  set pin [clock_input $leaf]
  set input [$pin getNet]
  $pin disconnect
  set buffers {}
  foreach cell $cells {
    set buffer [new_buffer $leaf $cell skew_$round]
    [$buffer findITerm A] connect $input
    set input [[$buffer findITerm Y] getNet]
    lappend buffers $buffer
  }
  $pin connect $input
  dict set ::chains [$leaf getName] $buffers
}

proc chain_delay {counts} {
  lassign $counts longs shorts
  lassign $::stage_delays long short
  return [expr {$longs * $long + $shorts * $short}]
}

set stage_delays [list $skew_step $skew_short_step]
set targets {}
set base {}
set built {}
set leaf_clocks {}
for {set round 0} {$round < $skew_rounds} {incr round} {
  set added 0
  set rebuilt 0
  set split 0
  set bounds [leaf_bounds]
  set arrivals [dict map {clock leaves} $bounds {earliest_times $leaves}]

  # stage delays from the first round's chains, by least squares over both counts
  if {$round == 1} {
    set sums {0.0 0.0 0.0 0.0 0.0}
    dict for {name counts} $built {
      lassign $counts longs shorts
      set inst [$block findInst $name]
      set clock [dict get $leaf_clocks $name]
      if {![dict exists $arrivals $clock $inst]} continue
      set delay [expr {[dict get $arrivals $clock $inst] - [dict get $base $name]}]
      lassign $sums aa ab bb ay by
      set sums [list [expr {$aa + $longs * $longs}] [expr {$ab + $longs * $shorts}] \
        [expr {$bb + $shorts * $shorts}] [expr {$ay + $longs * $delay}] [expr {$by + $shorts * $delay}]]
    }
    lassign $sums aa ab bb ay by
    set determinant [expr {$aa * $bb - $ab * $ab}]
    if {$determinant > 0 && [llength $built] > 0} {
      set stage_delays [list [expr {($ay * $bb - $by * $ab) / $determinant}] \
        [expr {($aa * $by - $ab * $ay) / $determinant}]]
    }
  }

  dict for {clock leaves} $arrivals {
    set latest [tcl::mathfunc::max {*}[lmap times [dict values [dict get $bounds $clock]] {lindex $times 1}]]
    set earliest [tcl::mathfunc::min {*}[dict values $leaves]]
    if {![dict exists $targets $clock]} {
      dict set targets $clock [expr {$latest - $skew_slack}]
    }
    set target [dict get $targets $clock]
    puts [format "leaf balancing, round %d, %s: %d leaves, registers from %.1f to %.1f ps, target %.1f ps, stages %.1f and %.1f ps" \
      $round $clock [dict size $leaves] $earliest $latest $target {*}$stage_delays]
    dict for {inst arrival} $leaves {
      set name [$inst getName]
      if {![dict exists $base $name]} {
        set counts [chain_counts [expr {$target - $arrival}]]
        if {$counts eq {0 0}} continue
        if {[has_tree_loads $inst]} {
          set inst [split_leaf $inst]
          set name [$inst getName]
          incr split
          estimate_parasitics -placement
          set arrival [lindex [dict get [leaf_bounds] $clock $inst] 0]
          set counts [chain_counts [expr {$target - $arrival}]]
        }
        dict set base $name $arrival
        dict set leaf_clocks $name $clock
      } else {
        if {$arrival >= $target - $skew_tolerance && $arrival <= $target + $skew_short_step + $skew_tolerance} continue
        set needed [expr {[chain_delay [dict get $built $name]] + $target - $arrival}]
        set counts [chain_counts $needed]
        if {$counts eq [dict get $built $name]} continue
        incr rebuilt
      }
      build_chain $inst $counts $round
      dict set built $name $counts
      incr added [tcl::mathop::+ {*}$counts]
    }
  }
  puts "leaf balancing, round $round: $added buffers placed, $rebuilt chains rebuilt, $split leaves split"
  estimate_parasitics -placement
  if {$added == 0} break
}

dict for {clock leaves} [leaf_bounds] {
  set times [concat {*}[dict values $leaves]]
  puts [format "leaf balancing, %s: %d leaves, registers from %.1f to %.1f ps, %d chains" $clock [dict size $leaves] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [dict size $chains]]
}
