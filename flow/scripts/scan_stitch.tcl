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

# stitch in row order
# Flops are taken row by row, alternating direction, so that each link is short. The chains invert
# because SDFH has only QN.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set next 0
foreach clock $clocks {
  set ordered [lsort -integer -index 0 [lmap inst [dict get $domains $clock] {
    lassign [$inst getLocation] x y
    set row [expr {$y / $row_height}]
    list [expr {$row * 100000000 + ($row % 2 ? -$x : $x)}] $inst
  }]]
  set count [dict get $chain_count $clock]
  set length [expr {int(ceil(double([llength $ordered]) / $count))}]
  for {set chain 0} {$chain < $count} {incr chain} {
    lassign [lindex $free $next] in_term out_term unused
    incr next
    set net [$in_term getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$in_term getName]]
      $in_term connect $net
    }
    set members [lrange $ordered [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    foreach entry $members {
      set inst [lindex $entry 1]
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
