source $::env(FLOW_DIR)/scripts/stage.tcl
open_stage

set block [ord::get_db_block]

# free chains
# A chain is stitched where scan_in drives no cell and scan_out is undriven, fed from scan_in or
# tied off, possibly through the buffer that synthesis puts in front of a port. Chains that the
# netlist already drives are left alone.
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}
set free {}
foreach port [lsort -dictionary [lmap port [get_ports scan_in*] {get_full_name $port}]] {
  regexp {\[([0-9]+)\]} $port -> index
  set in_term [$block findBTerm $port]
  set out_term [$block findBTerm "scan_out\[$index\]"]
  set in_net [$in_term getNet]
  if {$in_net ne "NULL" && [llength [$in_net getITerms]] > 0} continue
  set out_net [$out_term getNet]
  set unused {}
  if {$out_net ne "NULL" && $out_net ne $in_net} {
    set cell [driver $out_net]
    if {$cell ne "NULL" && [string match BUF* [[$cell getMaster] getName]]} {
      lappend unused $cell
      set cell [driver [[$cell findITerm A] getNet]]
    }
    if {$cell ne "NULL" && ![string match TIE* [[$cell getMaster] getName]]} continue
  }
  lappend free [list $in_term $out_term $unused]
}

# scan flops by clock
set domains {}
set total 0
foreach clock [all_clocks] {
  set flops {}
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  if {[llength $flops] > 0} {
    dict set domains [get_full_name $clock] $flops
    incr total [llength $flops]
  }
}

# chains for each clock
# Chains stay inside one clock and are shared out by flop count, one at least for each clock.
set clocks [dict keys $domains]
if {[llength $free] > 0 && [llength $free] < [llength $clocks]} {
  error "[llength $free] free scan chains for [llength $clocks] clocks"
}
if {[llength $free] == 0} {
  puts "scan chains: none free, the netlist drives its own"
  set clocks {}
}
set chain_count {}
set spare [expr {[llength $free] - [llength $clocks]}]
set given 0
foreach clock $clocks {
  set share [expr {1 + int(double($spare) * [llength [dict get $domains $clock]] / $total)}]
  dict set chain_count $clock $share
  incr given $share
}
if {[llength $clocks] > 0} {
  set largest [lindex [lsort -integer -decreasing -index 1 [lmap clock $clocks {list $clock [llength [dict get $domains $clock]]}]] 0 0]
  dict incr chain_count $largest [expr {[llength $free] - $given}]
}

# stitch order
# The test ports sit together below the east macros. Every chain starts and ends at the flops
# nearest its own ports, and a scan link stays on one gated clock
# net wherever it can, so that it sees only the skew within that branch. The flops of one net
# form a bead, cut along x where it is wider than scan_bead_width. Beads are dealt out nearest
# the ports first, each to the chain with the most room, so that every chain reaches the ports
# and lengths stay equal. Inside a chain the beads go west on the way out and east on the way
# back, and each is walked in columns in that direction.
proc manhattan {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc nearest {entries point} {
  set best [lindex $entries 0]
  foreach entry $entries {
    if {[manhattan $entry $point] < [manhattan $best $point]} {
      set best $entry
    }
  }
  return $best
}

proc centre_x {entries} {
  expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 0}]] / double([llength $entries])}
}

proc gate_net {bead} {
  [[lindex $bead 0 2] findITerm CLK] getNet
}

# Column width follows the bead's density, so that a sparse bead is not walked in columns
# that hold one flop each.
proc columns {entries westward} {
  set xs [lmap entry $entries {lindex $entry 0}]
  set ys [lmap entry $entries {lindex $entry 1}]
  set west [tcl::mathfunc::min {*}$xs]
  set east [tcl::mathfunc::max {*}$xs]
  set area [expr {double($east - $west) * ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set width [expr {max([ord::microns_to_dbu 1.0], 1.5 * sqrt($area / [llength $entries]))}]
  set keyed {}
  foreach entry $entries {
    lassign $entry x y
    set column [expr {int(($westward ? $east - $x : $x - $west) / $width)}]
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $entry]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

proc clock_beads {flops width} {
  set nets {}
  foreach inst $flops {
    set box [$inst getBBox]
    dict lappend nets [[$inst findITerm CLK] getNet] \
      [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
  }
  set beads {}
  dict for {net entries} $nets {
    set west [tcl::mathfunc::min {*}[lmap entry $entries {lindex $entry 0}]]
    set pieces {}
    foreach entry $entries {
      dict lappend pieces [expr {int(([lindex $entry 0] - $west) / $width)}] $entry
    }
    foreach piece [lsort -integer [dict keys $pieces]] {
      lappend beads [dict get $pieces $piece]
    }
  }
  return $beads
}

proc gated_chains {flops ports width} {
  set count [llength $ports]
  set starts {}
  set ends {}
  foreach port $ports {
    lassign $port in_term out_term
    lappend starts [lrange [$in_term getFirstPinLocation] 1 2]
    lappend ends [lrange [$out_term getFirstPinLocation] 1 2]
  }
  set points [concat $starts $ends]
  set centre [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
    [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]

  # deal beads, nearest the ports first
  set keyed [lmap bead [clock_beads $flops $width] {list [manhattan [nearest $bead $centre] $centre] $bead}]
  set queue [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
  set length [expr {int(ceil(double([llength $flops]) / $count))}]
  set rooms {}
  set parts {}
  for {set chain 0} {$chain < $count} {incr chain} {
    lappend rooms [expr {min($length, [llength $flops] - $chain * $length)}]
    lappend parts {}
  }
  while {[llength $queue] > 0} {
    set bead [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set chain 0
    for {set index 1} {$index < $count} {incr index} {
      if {[lindex $rooms $index] > [lindex $rooms $chain]} {
        set chain $index
      }
    }
    set room [lindex $rooms $chain]
    if {[llength $bead] > $room} {
      set bead [lmap entry [lsort -integer -index 0 [lmap entry $bead {list [manhattan $entry $centre] $entry}]] {
        lindex $entry 1
      }]
      set queue [linsert $queue 0 [lrange $bead $room end]]
      set bead [lrange $bead 0 [expr {$room - 1}]]
    }
    lset parts $chain [linsert [lindex $parts $chain] end $bead]
    lset rooms $chain [expr {$room - [llength $bead]}]
  }

  set chains {}
  foreach beads $parts start $starts end $ends {
    # end beads
    set first 0
    set last -1
    for {set index 0} {$index < [llength $beads]} {incr index} {
      set bead [lindex $beads $index]
      if {[manhattan [nearest $bead $start] $start] < [manhattan [nearest [lindex $beads $first] $start] $start]} {
        set first $index
      }
    }
    set head [lindex $beads $first]
    set beads [lreplace $beads $first $first]
    # The last bead is on another gated net than the first where one is left, because the clock
    # tree stage regroups each chain by leaf and keeps only the first and last leaves in place.
    foreach other {1 0} {
      for {set index 0} {$index < [llength $beads]} {incr index} {
        set bead [lindex $beads $index]
        if {$other && [gate_net $bead] eq [gate_net $head]} continue
        if {$last < 0 || [manhattan [nearest $bead $end] $end] < [manhattan [nearest [lindex $beads $last] $end] $end]} {
          set last $index
        }
      }
      if {$last >= 0} break
    }
    set tail {}
    if {$last >= 0} {
      set tail [lindex $beads $last]
      set beads [lreplace $beads $last $last]
    }

    # out west, back east
    set beads [lsort -real -decreasing -index 0 [lmap bead $beads {list [centre_x $bead] $bead}]]
    set outward {}
    set homeward {}
    foreach {out back} $beads {
      lappend outward [lindex $out 1]
      if {$back ne ""} {
        set homeward [linsert $homeward 0 [lindex $back 1]]
      }
    }
    set order [columns $head 1]
    set entry [nearest $order $start]
    set order [linsert [lsearch -all -inline -not -exact $order $entry] 0 $entry]
    foreach bead $outward {
      lappend order {*}[columns $bead 1]
    }
    foreach bead $homeward {
      lappend order {*}[columns $bead 0]
    }
    if {[llength $tail] > 0} {
      set closing [columns $tail 0]
    } else {
      set closing [lrange $order 1 end]
      set order [lrange $order 0 0]
    }
    set exit [nearest $closing $end]
    lappend order {*}[lsearch -all -inline -not -exact $closing $exit] $exit
    lappend chains [lmap entry $order {lindex $entry 2}]
  }
  return $chains
}

# A synchronizer's first stage never ends a chain, because the scan port would then carry an
# unsynchronized value.
proc keep_off_ends {members} {
  set last [expr {[llength $members] - 1}]
  foreach end [list 0 $last] inner [list 1 [expr {$last - 1}]] {
    if {[string match *_sync.stage1* [[lindex $members $end] getName]]} {
      set swapped [lindex $members $inner]
      set members [lreplace $members $inner $inner [lindex $members $end]]
      set members [lreplace $members $end $end $swapped]
    }
  }
  return $members
}

set next 0
foreach clock $clocks {
  set count [dict get $chain_count $clock]
  set ports [lrange $free $next [expr {$next + $count - 1}]]
  incr next $count
  set chains [gated_chains [dict get $domains $clock] $ports [ord::microns_to_dbu $scan_bead_width]]
  foreach members $chains port $ports {
    lassign $port in_term out_term unused
    set net [$in_term getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$in_term getName]]
      $in_term connect $net
    }
    set members [keep_off_ends $members]
    foreach inst $members {
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $net
      }
    }
    set old [$out_term getNet]
    $out_term disconnect
    $out_term connect $net

    # buffer and net that scan_out no longer uses
    foreach cell $unused {
      odb::dbInst_destroy $cell
    }
    if {$old ne "NULL" && [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
    puts "chain [$in_term getName] to [$out_term getName]: $clock, [llength $members] flops"
  }
}

save_stage
