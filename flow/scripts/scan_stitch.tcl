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
# Each chain takes a strip of the die, the flops sorted by x and cut into equal counts. It runs
# north through the strip's west half and back south through its east half, in bands of 5 um
# that alternate direction, so that links stay short and both ends lie at the south edge, where
# the scan ports are. The chains invert because SDFH has only QN.
proc serpentine {entries band northward} {
  set keyed {}
  foreach entry $entries {
    lassign $entry x y inst
    set rank [expr {$northward ? $y / $band : 100000 - $y / $band}]
    lappend keyed [list [expr {$rank * 1000000000 + ($rank % 2 ? 999999999 - $x : $x)}] $inst]
  }
  return [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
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

set band [expr {5 * [$block getDbUnitsPerMicron]}]
set next 0
foreach clock $clocks {
  set by_x [lsort -integer -index 0 [lmap inst [dict get $domains $clock] {
    lassign [$inst getLocation] x y
    list $x $y $inst
  }]]
  set count [dict get $chain_count $clock]
  set length [expr {int(ceil(double([llength $by_x]) / $count))}]
  for {set chain 0} {$chain < $count} {incr chain} {
    lassign [lindex $free $next] in_term out_term unused
    incr next
    set net [$in_term getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$in_term getName]]
      $in_term connect $net
    }
    set strip [lrange $by_x [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    set half [expr {[llength $strip] / 2}]
    set members [concat [serpentine [lrange $strip 0 [expr {$half - 1}]] $band 1] \
      [serpentine [lrange $strip $half end] $band 0]]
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
