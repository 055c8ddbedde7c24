source $::env(FLOW_DIR)/scripts/corners.tcl
open_corners 0
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
set reports $::env(BUILD_DIR)/reports

# macro clock pins
# The tree builder puts macros on a tree of their own, which clocked SRAMs well before the
# registers around them. Their clock pins leave the net here and join the register tree below.
set block [ord::get_db_block]
set held {}
foreach inst [$block getInsts] {
  if {![string match fakeram_* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm clk]
  lappend held [list $pin [$pin getNet]]
  $pin disconnect
}

# A level with hardened blocks clocks them from a tree of its own, which its clock.tcl builds
# and balances against the register tree.
set level_clock $::env(FLOW_DIR)/$::env(LEVEL)/clock.tcl
if {[file exists $level_clock]} {
  source $level_clock
  hold_block_clocks
}

# tree
# The tree builder's own latency balancing padded whole gated branches to the slowest one and
# left registers behind one gate level 300 ps ahead of those behind two, so it is turned off
# and the leaves are balanced below. Its dummy loads are left out too, because they crowded the
# broadcast registers' corner of the tile.
repair_clock_inverters
if {![info exists tree_options]} {
  set tree_options {}
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root -sink_clustering_enable \
  -repair_clock_nets -no_insertion_delay -dont_use_dummy_load {*}$tree_options
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# leaf balancing
# Every cell that clocks registers directly gets a chain of buffers at its clock input, which
# brings its registers' mean arrival at the slow corner up to skew_slack below the latest leaf.
proc clock_input {inst} {
  foreach name {A CLK} {
    set pin [$inst findITerm $name]
    if {$pin ne "NULL"} {
      return $pin
    }
  }
  error "no clock input on [$inst getName]"
}

proc leaf_arrivals {} {
  set leaves {}
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  dict for {clock pins} $latencies {
    dict for {pin corners} $pins {
      if {![dict exists $corners slow]} continue
      set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
      if {$driver eq "NULL"} continue
      dict lappend leaves [list $clock [$driver getInst]] [expr {[dict get $corners slow] * 1e12}]
    }
  }
  set means {}
  dict for {key times} $leaves {
    dict set means {*}$key [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  return $means
}

proc delay_input {inst count cell round} {
  set block [ord::get_db_block]
  set pin [clock_input $inst]
  set input [$pin getNet]
  lassign [$inst getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set name "[$inst getName]_skew_${round}_$index"
    regsub -all {[^A-Za-z0-9_]} $name _ name
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    set output [odb::dbNet_create $block "${name}_out"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set input $output
  }
  $pin disconnect
  $pin connect $input
}

# A level can balance its leaves its own way.
set level_leaves $::env(FLOW_DIR)/$::env(LEVEL)/clock_leaves.tcl
if {[file exists $level_leaves]} {
  source $level_leaves
} else {
  # The target is set in the first round, so that a leaf that a chain made later than the latest
  # does not raise it for the second.
  set block [ord::get_db_block]
  set targets {}
  for {set round 0} {$round < 2} {incr round} {
    set added 0
    dict for {clock leaves} [leaf_arrivals] {
      set latest [tcl::mathfunc::max {*}[dict values $leaves]]
      set earliest [tcl::mathfunc::min {*}[dict values $leaves]]
      puts [format "leaf balancing, round %d, %s: %d leaves from %.1f to %.1f ps" $round $clock \
        [dict size $leaves] $earliest $latest]
      if {![dict exists $targets $clock]} {
        dict set targets $clock [expr {$latest - $skew_slack}]
      }
      dict for {inst arrival} $leaves {
        set count [expr {int(([dict get $targets $clock] - $arrival) / $skew_step + 0.5)}]
        if {$count > 0} {
          delay_input $inst $count $skew_buffer $round
          incr added $count
        }
      }
    }
    puts "leaf balancing, round $round: $added buffers"
    if {$added == 0} break
    estimate_parasitics -placement
  }
}

# chains by leaf
# A scan link between two leaves of the tree fails hold at the fast corner wherever the capturing
# leaf is later, and the first tree needed 9,159 hold buffers, most of them on such links. Each
# chain is stitched again with the flops of one leaf together, leaves in the order the chain first
# reached them and the last flop's leaf last, so that both ends stay where they were.
proc next_flop {net depth} {
  foreach pin [$net getITerms] {
    if {[[$pin getMTerm] getName] eq "SI" && [string match SDF* [[[$pin getInst] getMaster] getName]]} {
      return [$pin getInst]
    }
  }
  if {$depth > 0} {
    foreach pin [$net getITerms] {
      set cell [$pin getInst]
      if {[[$pin getMTerm] getName] eq "A" && [string match BUF* [[$cell getMaster] getName]]} {
        set found [next_flop [[$cell findITerm Y] getNet] [expr {$depth - 1}]]
        if {$found ne ""} {
          return $found
        }
      }
    }
  }
  return ""
}

proc chain_members {net} {
  set members {}
  while {[set next [next_flop $net 3]] ne ""} {
    lappend members $next
    set net [[$next findITerm QN] getNet]
  }
  return $members
}

foreach port [get_ports scan_in*] {
  set input [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
  if {$input ne "NULL" && [llength [$input getITerms]] == 1} {
    set cell [[lindex [$input getITerms] 0] getInst]
    if {[string match BUF* [[$cell getMaster] getName]]} {
      set input [[$cell findITerm Y] getNet]
    }
  }
  if {$input eq "NULL"} continue
  set members [chain_members $input]
  if {[llength $members] < 2} continue
  set groups {}
  foreach inst $members {
    dict lappend groups [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst] $inst
  }
  set last [[[[[lindex $members end] findITerm CLK] getNet] getFirstOutput] getInst]
  set ordered {}
  dict for {leaf group} $groups {
    if {$leaf ne $last} {
      lappend ordered {*}$group
    }
  }
  lappend ordered {*}[dict get $groups $last]
  set net $input
  foreach inst $ordered {
    set pin [$inst findITerm SI]
    $pin disconnect
    $pin connect $net
    set net [[$inst findITerm QN] getNet]
  }
  puts "[get_full_name $port]: [llength $ordered] flops in [dict size $groups] leaf groups"
}

# sram clocks on the nearest leaf of the register tree
foreach entry $held {
  lassign $entry pin old_net
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance 1e30
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    if {![string match clkbuf_leaf* [[$driver getInst] getName]]} continue
    lassign [[$driver getInst] getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf of the register tree for [[$pin getInst] getName]"
  }
  $pin connect $best
  puts "[[$pin getInst] getName]/clk on [$best getName]"
}

if {[file exists $level_clock]} {
  build_block_clocks
}

# repair after the tree
read_constraints 1
estimate_parasitics -placement
repair_design
repair_timing -setup -hold -hold_margin $hold_margin -repair_tns 100
detailed_placement
check_placement -verbose

estimate_parasitics -placement
tee -quiet -file $reports/cts_summary.txt {report_worst_slack -max -digits 1}
tee -quiet -append -file $reports/cts_summary.txt {report_worst_slack -min -digits 1}
tee -quiet -append -file $reports/cts_summary.txt {report_tns -digits 1}
tee -quiet -append -file $reports/cts_summary.txt {report_clock_skew -digits 1}
tee -quiet -append -file $reports/cts_summary.txt {report_clock_latency -digits 1}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/cts_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/cts_hold.txt

global_connect
save_stage
