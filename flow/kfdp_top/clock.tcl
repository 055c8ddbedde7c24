# tile clocks
# The tiles' clock pins leave the clock net before the register tree is built. A small H-tree
# from the clock port then drives them, and the earlier of the two branches gets a chain of
# buffers at its root, so that the tiles' registers, behind the tiles' own trees, are clocked
# with the top's.
set block_buffer BUFx12_ASAP7_75t_L
set delay_buffer BUFx4_ASAP7_75t_L
set trunk_buffer BUFx16f_ASAP7_75t_L
set trunk_step 120.0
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

  # builder balancing
  # With every gate one level below the root, the builder's own latency balancing evens out the
  # gated branches here, so the top drops the stage's -no_insertion_delay, which the tile needs.
  # Global routing dropped the double-spaced rule of the gated trees' root nets one net at a time,
  # with a round of overflow iterations after each, and ran for over an hour, so the top's tree
  # gets no such rule.
  rename ::clock_tree_synthesis ::clock_tree_builder
  proc ::clock_tree_synthesis {args} {
    ::clock_tree_builder {*}[lsearch -all -inline -not -exact $args -no_insertion_delay] -apply_ndr none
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

  set block [ord::get_db_block]
  set ::block_clock_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "kfdp_tile"} continue
    set pin [$inst findITerm clk]
    set ::block_clock_net [$pin getNet]
    lappend ::block_clock_pins $pin
    $pin disconnect
  }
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
# pin, at the spine, and more follow to the root where it is far.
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

proc buffer_clock_port {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set port [$block findBTerm clk]
  set net [$port getNet]
  puts "clock port: [unbuffer_port_net $net] long-wire buffers taken off the port's net"
  set loads [$net getITerms]
  foreach load $loads {
    $load disconnect
  }
  set box [$port getBBox]
  set input [add_buffer $::trunk_buffer clock_trunk_0 [$box xMin] [$box yMax] $net]
  set first [$block findInst clock_trunk_0]
  fix_on_site $first [$box xMin] [$box yMax]
  lassign [$first getLocation] start_x start_y
  lassign [center $loads] end_x end_y
  set length [expr {(abs($end_x - $start_x) + abs($end_y - $start_y)) / $dbu}]
  set count [expr {int(ceil($length / $::trunk_step))}]
  set previous [$first getLocation]
  for {set index 1} {$index < $count} {incr index} {
    set fraction [expr {double($index) / $count}]
    set x [expr {$start_x + $fraction * ($end_x - $start_x)}]
    set y [expr {$start_y + $fraction * ($end_y - $start_y)}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::trunk_buffer] clock_trunk_$index]
    fix_on_site $buffer $x $y
    # A step can land beside the previous buffer, and a second buffer that overlapped the first one
    # failed the stage's placement check (DPL-0033), so a step of less than 5 um ends the trunk.
    lassign [$buffer getLocation] buffer_x buffer_y
    lassign $previous previous_x previous_y
    if {abs($buffer_x - $previous_x) + abs($buffer_y - $previous_y) < 5 * $dbu} {
      odb::dbInst_destroy $buffer
      break
    }
    set previous [$buffer getLocation]
    set output [odb::dbNet_create $block clock_trunk_${index}_out]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    set input $output
  }
  foreach load $loads {
    $load connect $input
  }

  # Repair buffers on the pin's wire land where the channel has no rows and are legalized far
  # off, so the wire keeps its port's drive. The trunk's own nets are held once the tiles'
  # branches hang on them (hold_trunk_nets).
  $net setDoNotTouch 1
  puts [format "clock port: first buffer at (%.1f, %.1f), %d more over %.0f um" [expr {$start_x / double($dbu)}] \
    [expr {$start_y / double($dbu)}] [expr {$index - 1}] $length]
  return $input
}

# The trunk's own nets are held from the stage's repair too, so that no later long-wire buffer
# takes them on a detour. A held net takes no new connections, so this runs after the balancing.
proc hold_trunk_nets {} {
  set block [ord::get_db_block]
  for {set trunk 0} {[set buffer [$block findInst clock_trunk_$trunk]] ne "NULL"} {incr trunk} {
    [[$buffer findITerm Y] getNet] setDoNotTouch 1
  }
  puts "clock trunk: $trunk output nets held from repair"
}

# macro clocks
# The stage hangs each SRAM on the nearest leaf of any tree, which can be a gated one, and a
# leaf's wire to a pin on the macro's edge took up to 370 ps. Each SRAM instead gets a chain of
# buffers from the buffer below its own clock net that brings it closest to that net's leaves.
proc root_net {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL" && [regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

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

proc rehook_macro_clocks {} {
  set block [ord::get_db_block]
  set buffers {}
  set leaves {}
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    if {[$net getSigType] ne "CLOCK"} continue
    if {[catch {max_arrival "[[$driver getInst] getName]/Y"} arrival]} continue
    set root [root_net $net]
    dict lappend buffers $root [list [$driver getInst] $arrival]
    if {[string match clkbuf_leaf* [[$driver getInst] getName]]} {
      dict lappend leaves $root $arrival
    }
  }

  # first chains, with a stage delay from the tree's own buffers
  set chains {}
  set index 0
  foreach entry $::held {
    lassign $entry pin old_net
    $pin disconnect
    if {![dict exists $leaves $old_net]} {
      $pin connect $old_net
      puts "[[$pin getInst] getName]/clk on [$old_net getName]"
      continue
    }
    set times [dict get $leaves $old_net]
    set target [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set name clock_macro_$index
    incr index
    set chosen [macro_chain $pin [dict get $buffers $old_net] $target $::macro_stage_delay $name]
    lappend chains [list $pin $old_net $target $name {*}$chosen]
  }
  estimate_parasitics -placement

  # second chains
  # A chain's wires differ from the tree's, so each SRAM that is more than macro_tolerance off its
  # leaves is built again with the stage delay that its first chain showed. Starts, leaves and
  # ends are all timed with max_arrival. On the seventh tree the starts and leaves came from the
  # arrival helper's mean of the early and late times and the ends from get_property's late time,
  # 543.6 ps at an SRAM against a start buffer at 614.5 ps, and the negative stage delay that
  # followed chose a start 6 buffers from a late leaf, which clocked the broadcast table's SRAM
  # 408 ps after the registers that write it (hold -338.9 ps). A stage is also never taken as
  # faster than min_stage_delay.
  set rebuilt {}
  foreach chain $chains {
    lassign $chain pin old_net target name buffer stages arrival
    set macro_arrival [max_arrival "[[$pin getInst] getName]/clk"]
    set stage_delay [expr {max($::min_stage_delay, ($macro_arrival - $arrival) / $stages)}]
    if {abs($macro_arrival - $target) > $::macro_tolerance} {
      remove_macro_chain $pin $name $stages
      set name ${name}_again
      set chosen [macro_chain $pin [dict get $buffers $old_net] $target $stage_delay $name]
      lassign $chosen buffer stages arrival
    }
    lappend rebuilt [list $pin $old_net $target $name $stages $buffer $arrival]
  }
  estimate_parasitics -placement
  foreach chain $rebuilt {
    lassign $chain pin old_net target name stages buffer arrival
    set macro_arrival [max_arrival "[[$pin getInst] getName]/clk"]
    puts [format "%s/clk below %s: %.1f ps against leaves at %.1f ps, after %d buffers from %s at %.1f ps" \
      [[$pin getInst] getName] [$old_net getName] $macro_arrival $target $stages [$buffer getName] $arrival]
  }
}

# chains by arrival
# The stage keeps a chain's leaf groups in the order the chain first met them, and links into a
# later leaf took 9,767 hold buffers at the top. The groups go latest first instead, so that each
# link runs from a later leaf to an earlier one, and each chain keeps its first and last groups.
proc order_chains {} {
  set arrivals {}
  dict for {clock leaves} [leaf_arrivals] {
    set arrivals [dict merge $arrivals $leaves]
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
    set first [lindex [dict keys $groups] 0]
    set last [[[[[lindex $members end] findITerm CLK] getNet] getFirstOutput] getInst]
    set middle {}
    dict for {leaf group} $groups {
      if {$leaf ne $first && $leaf ne $last} {
        lappend middle [list $leaf [expr {[dict exists $arrivals $leaf] ? [dict get $arrivals $leaf] : 0.0}]]
      }
    }
    set ordered [dict get $groups $first]
    foreach entry [lsort -real -decreasing -index 1 $middle] {
      lappend ordered {*}[dict get $groups [lindex $entry 0]]
    }
    if {$last ne $first} {
      lappend ordered {*}[dict get $groups $last]
    }
    set net $input
    foreach inst $ordered {
      set pin [$inst findITerm SI]
      $pin disconnect
      $pin connect $net
      set net [[$inst findITerm QN] getNet]
    }
    puts "[get_full_name $port]: [dict size $groups] leaf groups, latest first"
  }
}

proc build_block_clocks {} {
  order_chains
  rehook_macro_clocks
  set ::block_clock_net [buffer_clock_port]
  # H-tree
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
  set root [add_buffer $::block_buffer tile_clock_root {*}[center $::block_clock_pins] $::block_clock_net]
  foreach side {west east} pair [list [lrange $columns 0 1] [lrange $columns 2 3]] {
    set half [add_buffer $::block_buffer tile_clock_$side {*}[center [concat {*}$pair]] $root]
    foreach column $pair {
      set leaf [add_buffer $::block_buffer tile_clock_column_$side[lsearch $pair $column] {*}[center $column] $half]
      foreach pin $column {
        $pin connect $leaf
      }
    }
  }
  estimate_parasitics -placement

  # balance
  source [file dirname $::env(BUILD_DIR)]/kfdp_tile/clock_insertion.tcl
  set tile_load [[[ord::get_db_block] findInst tile_clock_root] findITerm A]
  for {set round 0} {$round < 3} {incr round} {
    set top_arrival [mean_clock_arrival clk slow]
    set tile_arrival 0.0
    foreach pin $::block_clock_pins {
      set name [[$pin getInst] getName]/clk
      set tile_arrival [expr {$tile_arrival + [pin_arrival $name slow] / 8.0}]
    }
    set tile_registers [expr {$tile_arrival + [dict get $block_insertion slow]}]
    puts [format "tile clocks, round %d: top registers %.1f ps, tile pins %.1f ps, tile registers %.1f ps" \
      $round $top_arrival $tile_arrival $tile_registers]
    set difference [expr {$tile_registers - $top_arrival}]
    set count [expr {int(abs($difference) / 20.0)}]
    if {$count == 0} break
    if {$difference > 0} {
      set register_loads {}
      foreach load [$::block_clock_net getITerms] {
        if {$load ne $tile_load && ![$load isOutputSignal]} {
          lappend register_loads $load
        }
      }
      delay_loads $::block_clock_net $register_loads $count register_delay_$round
    } else {
      delay_loads $::block_clock_net [list $tile_load] $count tile_delay_$round
      set tile_load [[[ord::get_db_block] findInst tile_delay_${round}_0] findITerm A]
    }
    estimate_parasitics -placement
  }
  hold_trunk_nets
}
