# tile clocks
# The tiles' clock pins leave the clock net before the register tree is built. A small H-tree
# from the clock port then drives them, and the earlier of the two branches gets a chain of
# buffers at its root, so that the tiles' registers, behind the tiles' own trees, are clocked
# with the top's.
set block_buffer BUFx12_ASAP7_75t_L
set delay_buffer BUFx4_ASAP7_75t_L

proc hold_block_clocks {} {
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

proc build_block_clocks {} {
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
      set register_loads [lsearch -all -inline -not -exact [$::block_clock_net getITerms] $tile_load]
      delay_loads $::block_clock_net $register_loads $count register_delay_$round
    } else {
      delay_loads $::block_clock_net [list $tile_load] $count tile_delay_$round
      set tile_load [[[ord::get_db_block] findInst tile_delay_${round}_0] findITerm A]
    }
    estimate_parasitics -placement
  }
}
