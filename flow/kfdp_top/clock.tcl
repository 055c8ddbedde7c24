# clock distribution
# A buffered H-tree from the clock port along the spine's centre line ends in eight taps, one
# above each eighth of the die's width. Every clock gate stands at the tap above its registers,
# and the tree builder builds only the local trees below the gates and the taps' register
# buffers. The tiles' clock pins hang on a small H-tree of their own from the trunk's first
# buffer, delayed where their registers would run ahead of the top's.
set block_buffer BUFx12_ASAP7_75t_L
set tile_buffer BUFx16f_ASAP7_75t_L
set delay_buffer BUFx4_ASAP7_75t_L
set trunk_cell BUFx16f_ASAP7_75t_L
set tap_register_cell BUFx16f_ASAP7_75t_L
set tap_count 8
set macro_step 50.0
set macro_stage_delay 38.0
set macro_tolerance 25.0
set min_stage_delay 20.0

# nested clock gates
# A gate behind another gate puts a second tree below the first, and the feeders' lane gates sat
# 350 ps behind their front gates. Each such gate takes the parent's clock instead, with the
# product of both enables, which passes the same edges because both latches are open in the same
# phase and share the scan enable.
proc source_net {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

proc parent_gate {gate} {
  set driver [[[$gate findITerm CLK] getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    return [$driver getInst]
  }
  return ""
}

proc flatten_clock_gates {} {
  set block [ord::get_db_block]
  set and_cell [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
  set count 0
  while {1} {
    set nested {}
    foreach inst [$block getInsts] {
      if {![string match ICG* [[$inst getMaster] getName]]} continue
      set parent [parent_gate $inst]
      if {$parent ne "" && [parent_gate $parent] eq ""} {
        lappend nested [list $inst $parent]
      }
    }
    if {$nested eq {}} break
    foreach pair $nested {
      lassign $pair gate parent
      if {[source_net [[$gate findITerm SE] getNet]] ne [source_net [[$parent findITerm SE] getNet]]} {
        error "[$gate getName] and [$parent getName] have different scan enables"
      }
      set name "[$gate getName]_enable"
      regsub -all {[^A-Za-z0-9_]} $name _ name
      set product [odb::dbInst_create $block $and_cell $name]
      set net [odb::dbNet_create $block "${name}_net"]
      set enable [$gate findITerm ENA]
      [$product findITerm A] connect [[$parent findITerm ENA] getNet]
      [$product findITerm B] connect [$enable getNet]
      [$product findITerm Y] connect $net
      $enable disconnect
      $enable connect $net
      set clock [$gate findITerm CLK]
      $clock disconnect
      $clock connect [[$parent findITerm CLK] getNet]
      lassign [$gate getLocation] x y
      $product setLocation $x $y
      $product setPlacementStatus PLACED
      incr count
    }
  }
  puts "clock gates moved to their parents' clock: $count"
}

proc hold_block_clocks {} {
  flatten_clock_gates

  # The builder gets the gates' and the register buffers' nets as its roots and leaves the trunk
  # alone. Its own latency balancing evens out each root's tree. Its long-wire repair stopped on
  # the held port net (RSZ-3006), and the local trees span one tap's region, so it is left out.
  # Global routing dropped the double-spaced rule of the gated trees' root nets one net at a time,
  # with a round of overflow iterations after each, and ran for over an hour, so the top's trees
  # get no such rule.
  rename ::clock_tree_synthesis ::clock_tree_builder
  proc ::clock_tree_synthesis {args} {
    set args [lsearch -all -inline -not -exact $args -no_insertion_delay]
    set args [lsearch -all -inline -not -exact $args -repair_clock_nets]
    ::clock_tree_builder {*}$args -clk_nets [join $::tree_roots " "] -apply_ndr none
  }

  # setup, then hold
  # The stage repairs setup and hold in one call. On the seventh tree that call found 13,270 hold
  # endpoints at -338.9 ps and was still in its first hold pass after an hour, while a hold-only
  # repair on the sixth tree's database took five minutes. The top makes the two repairs apart,
  # setup first, as its global route does.
  rename ::repair_timing ::repair_timing_both
  proc ::repair_timing {args} {
    set hold [lsearch -exact $args -hold]
    set setup [lsearch -exact $args -setup]
    if {$hold < 0 || $setup < 0} {
      return [::repair_timing_both {*}$args]
    }
    set hold_margin [lindex $args [expr {[lsearch -exact $args -hold_margin] + 1}]]
    ::repair_timing_both -setup -repair_tns 100
    ::repair_timing_both -hold -hold_margin $hold_margin
  }

  # test enables
  # The gates and their clones move to the taps, away from the scan-enable buffers that the
  # resize stage placed beside them, and two clones' SE pins read 2.04 and 1.80 ns of slew on
  # the routed top of commit 711c845. repair_design leaves nets under case analysis alone, so the
  # case analysis of scan_en and test_mode is lifted while the stage's repair runs.
  rename ::repair_design ::repair_design_held
  proc ::repair_design {args} {
    set held [get_ports {scan_en test_mode}]
    unset_case_analysis $held
    ::repair_design_held {*}$args
    set_case_analysis 0 $held
  }

  set block [ord::get_db_block]
  set ::block_clock_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "kfdp_tile"} continue
    set pin [$inst findITerm clk]
    lappend ::block_clock_pins $pin
    $pin disconnect
  }
  build_trunk
  assign_taps
}

# a buffer on a legal site that legalization leaves where it is
proc fix_on_site {inst x y} {
  set block [ord::get_db_block]
  set best ""
  set best_distance 1e30
  foreach row [$block getRows] {
    set box [$row getBBox]
    set distance [expr {abs([$box yMin] - $y)}]
    if {$x >= [$box xMin] && $x < [$box xMax] && $distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  set box [$best getBBox]
  set site [[$best getSite] getWidth]
  set column [expr {int(round(($x - [$box xMin]) / double($site)))}]
  $inst setOrient [$best getOrient]
  $inst setLocation [expr {[$box xMin] + $column * $site}] [$box yMin]
  $inst setPlacementStatus FIRM
}

proc add_buffer {master name x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block "${name}_out"]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $output
}

proc center {pins} {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [$pin getAvgXY] found px py
    set x [expr {$x + $px / double([llength $pins])}]
    set y [expr {$y + $py / double([llength $pins])}]
  }
  return [list $x $y]
}

# the clock arrival at a pin, in ps, at a corner
proc pin_arrival {name corner} {
  set pin [get_pins $name]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {[dict get $arrivals clk $corner] * 1e12}]
}

# the latest clock arrival at a pin, in ps, over both corners, which is the slow corner's; the
# arrival helper gives no time at an SRAM's clock pin
proc max_arrival {name} {
  set arrival [get_property [get_pins $name] arrival_max_rise]
  if {![string is double -strict $arrival] || $arrival <= 0 || $arrival > 1e5} {
    error "no clock arrival at $name: $arrival"
  }
  return $arrival
}

# The mean late arrival at the slow corner over the top's register clock pins is the target of
# the SRAMs' chains and of the tiles' balance. The port budgets' reference (mean_clock_arrival)
# read 45 ps earlier than this mean on the placed top.
proc register_mean {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -rise_clock [get_clocks clk] -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fakeram_* $master] || $master eq "kfdp_tile"} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival > 1e5} {
      error "no clock arrival at [get_full_name $pin]"
    }
    set sum [expr {$sum + $arrival}]
    incr count
  }
  return [expr {$sum / $count}]
}

# a chain of buffers between a net and some of its loads
proc delay_loads {net loads count name} {
  lassign [[lindex $loads 0] getAvgXY] found x y
  set input $net
  for {set index 0} {$index < $count} {incr index} {
    set input [add_buffer $::delay_buffer "${name}_$index" $x $y $input]
  }
  foreach load $loads {
    $load disconnect
    $load connect $input
  }
}

# clock port
# The channel above the clock pin has no rows, and legalization moved a buffer placed at the pin
# 160 um west. The first buffer of the trunk therefore stands fixed on the nearest site above the
# pin, at the spine's edge, and the trunk's root at the spine's centre above it.
# The tree builder's long-wire repair buffers the port's net along a route of its own, and on the
# eighth tree the trunk below then drove its first buffer, wire19200, at (132, 13) um, 316 um
# from the trunk's first buffer at (288.5, 173.3) um, with two more back beside it and the
# register tree's root behind them. The detour cost 105 ps at the slow corner and 323 ps at the
# fast one, where the tiles' branch, balanced at the slow corner, then ran 227 ps ahead of the
# west feeder's result registers, and the global route's hold repair took 30,321 buffers. The
# trunk replaces that repair, so such buffers leave the port's net first.
proc unbuffer_port_net {net} {
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {[$load isOutputSignal] || ![string match wire* [$inst getName]] ||
          ![string match BUF* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      foreach pin [$output getITerms] {
        if {![$pin isOutputSignal]} {
          $pin disconnect
          $pin connect $net
        }
      }
      [$inst findITerm A] disconnect
      [$inst findITerm Y] disconnect
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      set found 1
      break
    }
  }
  return $removed
}

proc spine_centre {} {
  set block [ord::get_db_block]
  set south 0
  set north [[$block getDieArea] dy]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "kfdp_tile"} continue
    set box [$inst getBBox]
    if {[$box yMin] < [[$block getDieArea] dy] / 2} {
      set south [expr {max($south, [$box yMax])}]
    } else {
      set north [expr {min($north, [$box yMin])}]
    }
  }
  return [expr {($south + $north) / 2}]
}

proc trunk_buffer {name x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::trunk_cell] $name]
  fix_on_site $inst $x $y
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $output
}

proc build_trunk {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set width [[$block getDieArea] dx]
  set spine [spine_centre]
  set port [$block findBTerm clk]
  set net [$port getNet]
  puts "clock trunk: [unbuffer_port_net $net] long-wire buffers taken off the port's net"
  set ::clock_sinks {}
  foreach load [$net getITerms] {
    lappend ::clock_sinks $load
    $load disconnect
  }

  # port to the spine
  set box [$port getBBox]
  set entry [trunk_buffer clock_trunk_0 [$box xMin] [$box yMax] $net]
  $net setDoNotTouch 1
  set root [trunk_buffer clock_trunk_root [expr {$width / 2}] $spine $entry]
  set ::trunk_entry $entry

  # H-tree
  set nodes [list [list [expr {$width / 2}] $root]]
  set span [expr {$width / 4.0}]
  set level 1
  while {[llength $nodes] < $::tap_count} {
    set next {}
    foreach node $nodes {
      lassign $node x input
      foreach side {-1 1} {
        set branch_x [expr {$x + $side * $span}]
        set name clock_trunk_${level}_[llength $next]
        lappend next [list $branch_x [trunk_buffer $name $branch_x $spine $input]]
      }
    }
    set nodes $next
    set span [expr {$span / 2}]
    incr level
  }
  set ::taps $nodes
  foreach tap $::taps {
    lassign $tap x output
    puts [format "clock tap %s at x %.1f um" [$output getName] [expr {$x / double($dbu)}]]
  }
}

proc nearest_tap {x} {
  set best ""
  set best_distance 1e30
  foreach tap $::taps {
    lassign $tap tap_x net
    if {abs($tap_x - $x) < $best_distance} {
      set best $net
      set best_distance [expr {abs($tap_x - $x)}]
    }
  }
  return $best
}

# gates at their taps
# Every gate stands beside the tap above its registers and takes the tap's net straight, and a
# gate whose registers lie under several taps is cloned once for each further tap, with the same
# enable and scan enable. The registers without a gate hang on one buffer at the tap. The tree
# builder then builds only the trees below the gates and those buffers.
proc place_at_tap {inst tap} {
  lassign [[[$tap getFirstOutput] getInst] getLocation] x y
  $inst setLocation $x [expr {$y + 1080}]
  $inst setPlacementStatus PLACED
}

proc assign_taps {} {
  set block [ord::get_db_block]
  set clones 0
  set direct 0
  set ::tree_roots {}
  set register_nets {}
  foreach tap $::taps {
    lassign $tap x net
    set name "[$net getName]_registers"
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::tap_register_cell] $name]
    set output [odb::dbNet_create $block ${name}_clk]
    $output setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    place_at_tap $inst $net
    dict set register_nets $net $output
    lappend ::tree_roots [$output getName]
  }
  foreach load $::clock_sinks {
    set inst [$load getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} {
      lassign [$load getAvgXY] found x y
      $load connect [dict get $register_nets [nearest_tap $x]]
      incr direct
      continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    set groups {}
    foreach pin [$gated getITerms] {
      if {[$pin isOutputSignal]} continue
      lassign [$pin getAvgXY] found x y
      dict lappend groups [nearest_tap $x] $pin
    }
    set order [lsort -integer -decreasing -stride 2 -index 1 [concat {*}[lmap {tap pins} $groups {list $tap [llength $pins]}]]]
    set first 1
    foreach {tap size} $order {
      set pins [dict get $groups $tap]
      if {$first} {
        $load connect $tap
        place_at_tap $inst $tap
        lappend ::tree_roots [$gated getName]
        set first 0
        continue
      }
      set name "[$inst getName]_tap[incr clones]"
      regsub -all {[^A-Za-z0-9_]} $name _ name
      set clone [odb::dbInst_create $block [$inst getMaster] $name]
      set output [odb::dbNet_create $block ${name}_gclk]
      $output setSigType CLOCK
      [$clone findITerm ENA] connect [[$inst findITerm ENA] getNet]
      [$clone findITerm SE] connect [[$inst findITerm SE] getNet]
      [$clone findITerm CLK] connect $tap
      [$clone findITerm GCLK] connect $output
      foreach pin $pins {
        $pin disconnect
        $pin connect $output
      }
      place_at_tap $clone $tap
      lappend ::tree_roots [$output getName]
    }
  }
  puts "clock taps: $direct registers on the taps' register buffers, $clones gate clones"

  # The register port's clock and any gate on it get trees of their own from the builder.
  set port_net [[$block findBTerm cfg_clk] getNet]
  set loads [$port_net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set port_net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  lappend ::tree_roots [$port_net getName]
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {[lsearch -exact $::tree_roots [$gated getName]] < 0} {
      lappend ::tree_roots [$gated getName]
    }
  }
}

# The trunk's nets are held from the stage's repair, so that no long-wire buffer takes them on a
# detour. A held net takes no new connections, so this runs after the tiles' balancing.
proc hold_trunk_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[regexp {^(clock_trunk|tile_clock|tile_delay)_} [$net getName]]} {
      $net setDoNotTouch 1
      incr count
    }
  }
  puts "clock trunk: $count nets held from repair"
}

# macro clocks
# Each SRAM gets a chain of buffers from the trunk buffer or tap that, with the chain, brings it
# closest to the top's registers' mean. An SRAM behind a clock gate gets a clone of that gate
# beside its clock pin at the chain's end, because a chain from the gate's own tree at the tap
# reached the SRAMs at the die's edges up to 250 ps after the registers. The clone is an ICGx4,
# because the ICGx1 of the RTL's wrapper took 157 ps and a 273 ps slew into an SRAM's clock pin.
set gate_cell ICGx4_ASAP7_75t_L
set gate_delay 35.0

proc macro_chain {pin candidates target stage_delay name} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_error 1e30
  foreach candidate $candidates {
    lassign $candidate buffer arrival
    lassign [$buffer getLocation] buffer_x buffer_y
    set length [expr {(abs($buffer_x - $x) + abs($buffer_y - $y)) / double($dbu)}]
    set stages [expr {max(1, int(ceil($length / $::macro_step)))}]
    set error [expr {abs($arrival + $stages * $stage_delay - $target)}]
    if {$error < $best_error} {
      set best [list $buffer $stages $arrival]
      set best_error $error
    }
  }
  lassign $best buffer stages arrival
  lassign [$buffer getLocation] start_x start_y
  set input [[$buffer findITerm Y] getNet]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set fraction [expr {double($stage) / $stages}]
    set input [add_buffer $::block_buffer ${name}_$stage [expr {$start_x + $fraction * ($x - 2000 - $start_x)}] \
      [expr {$start_y + $fraction * ($y - $start_y)}] $input]
  }
  $pin disconnect
  $pin connect $input
  return $best
}

proc remove_macro_chain {pin name stages} {
  set block [ord::get_db_block]
  $pin disconnect
  for {set stage 0} {$stage < $stages} {incr stage} {
    set buffer [$block findInst ${name}_$stage]
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
}

proc macro_gate {pin old_net name} {
  set block [ord::get_db_block]
  set driver [$old_net getFirstOutput]
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    return $pin
  }
  set gate [$driver getInst]
  set clone [odb::dbInst_create $block [[ord::get_db] findMaster $::gate_cell] ${name}_gate]
  set output [odb::dbNet_create $block ${name}_gate_gclk]
  $output setSigType CLOCK
  [$clone findITerm ENA] connect [[$gate findITerm ENA] getNet]
  [$clone findITerm SE] connect [[$gate findITerm SE] getNet]
  [$clone findITerm GCLK] connect $output
  $pin disconnect
  $pin connect $output
  lassign [$pin getAvgXY] found x y
  $clone setLocation [expr {int($x) - 2000}] [expr {int($y)}]
  $clone setPlacementStatus PLACED
  return [$clone findITerm CLK]
}

proc hook_macro_clocks {} {
  set block [ord::get_db_block]
  set candidates {}
  foreach inst [$block getInsts] {
    if {[string match clock_trunk_* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend candidates [list $inst [max_arrival "[$inst getName]/Y"]]
    }
  }
  set target [register_mean]

  # first chains, with a stage delay from the tree's own buffers
  set chains {}
  set index 0
  foreach entry $::held {
    lassign $entry pin old_net
    set name clock_macro_$index
    incr index
    set end [macro_gate $pin $old_net $name]
    set end_target [expr {$end eq $pin ? $target : $target - $::gate_delay}]
    set chosen [macro_chain $end $candidates $end_target $::macro_stage_delay $name]
    lappend chains [list $pin $end $end_target $name {*}$chosen]
  }
  estimate_parasitics -placement

  # second chains
  # A chain's wires differ from the tree's, so each SRAM that is more than macro_tolerance off its
  # target is built again with the stage delay that its first chain showed, never faster than
  # min_stage_delay. Starts and ends are both timed with the late arrival.
  set rebuilt {}
  foreach chain $chains {
    lassign $chain pin end end_target name buffer stages arrival
    set end_arrival [max_arrival "[[$end getInst] getName]/[[$end getMTerm] getName]"]
    set stage_delay [expr {max($::min_stage_delay, ($end_arrival - $arrival) / $stages)}]
    if {abs($end_arrival - $end_target) > $::macro_tolerance} {
      remove_macro_chain $end $name $stages
      set name ${name}_again
      lassign [macro_chain $end $candidates $end_target $stage_delay $name] buffer stages arrival
    }
    lappend rebuilt [list $pin $name $stages $buffer $arrival]
  }
  estimate_parasitics -placement
  foreach chain $rebuilt {
    lassign $chain pin name stages buffer arrival
    set macro_arrival [max_arrival "[[$pin getInst] getName]/clk"]
    puts [format "%s/clk: %.1f ps against the registers' mean of %.1f ps, after %d buffers from %s at %.1f ps" \
      [[$pin getInst] getName] $macro_arrival $target $stages [$buffer getName] $arrival]
  }
}

proc build_block_clocks {} {
  hook_macro_clocks

  # tile H-tree
  # A column's north and south tiles face each other across the spine, so one buffer in the
  # spine serves each column, one more each pair of columns, and the root both pairs.
  set by_x [lsort -real -index 0 [lmap pin $::block_clock_pins {
    lassign [$pin getAvgXY] found x y
    list $x $pin
  }]]
  set columns {}
  for {set index 0} {$index < 8} {incr index 2} {
    lappend columns [list [lindex $by_x $index 1] [lindex $by_x [expr {$index + 1}] 1]]
  }
  set root [add_buffer $::tile_buffer tile_clock_root {*}[center $::block_clock_pins] $::trunk_entry]
  foreach side {west east} pair [list [lrange $columns 0 1] [lrange $columns 2 3]] {
    set half [add_buffer $::tile_buffer tile_clock_$side {*}[center [concat {*}$pair]] $root]
    foreach column $pair {
      set leaf [add_buffer $::tile_buffer tile_clock_column_$side[lsearch $pair $column] {*}[center $column] $half]
      foreach pin $column {
        $pin connect $leaf
      }
    }
  }
  estimate_parasitics -placement

  # tile balance
  # The tiles' branch leaves the trunk before its root, so it is the one that takes delay. Tiles
  # whose registers run later than the top's cannot be evened out without delay on the trunk,
  # which would move every tap, so the stage reports them and goes on.
  source [file dirname $::env(BUILD_DIR)]/kfdp_tile/clock_insertion.tcl
  set tile_load [[[ord::get_db_block] findInst tile_clock_root] findITerm A]
  for {set round 0} {$round < 3} {incr round} {
    set top_arrival [register_mean]
    set tile_arrival 0.0
    foreach pin $::block_clock_pins {
      set name [[$pin getInst] getName]/clk
      set tile_arrival [expr {$tile_arrival + [pin_arrival $name slow] / 8.0}]
    }
    set tile_registers [expr {$tile_arrival + [dict get $block_insertion slow]}]
    puts [format "tile clocks, round %d: top registers %.1f ps, tile pins %.1f ps, tile registers %.1f ps" \
      $round $top_arrival $tile_arrival $tile_registers]
    set difference [expr {$top_arrival - $tile_registers}]
    set count [expr {int($difference / 20.0)}]
    if {$count <= 0} {
      if {$difference < -20.0} {
        puts [format "tile clocks: the tiles' registers run %.1f ps after the top's" [expr {-$difference}]]
      }
      break
    }
    delay_loads $::trunk_entry [list $tile_load] $count tile_delay_$round
    set tile_load [[[ord::get_db_block] findInst tile_delay_${round}_0] findITerm A]
    estimate_parasitics -placement
  }
  hold_trunk_nets
}
