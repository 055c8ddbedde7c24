source $::env(FLOW_DIR)/scripts/stage.tcl
open_stage
estimate_parasitics -placement

# port buffers
# buffer_ports leaves out inputs under case analysis, which still switch between modes. Those get
# a buffer beside their pin by odb, because insert_buffer crashes on a net driven by a port.
buffer_ports -inputs -outputs
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {[$term getIoType] ne "INPUT" || $net eq "NULL" || [$term getName] in $clock_ports} continue
  set loads [$net getITerms]
  if {[llength $loads] == 0} continue
  set first [[[lindex $loads 0] getInst] getMaster]
  if {[llength $loads] == 1 && [string match BUF* [$first getName]]} continue
  set cell [odb::dbInst_create $block $buffer "[$term getName]_port_buffer"]
  set output [odb::dbNet_create $block "[$term getName]_buffered"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $output
  lassign [$term getFirstPinLocation] found x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  puts "port buffer for [$term getName]"
}

# test enable trees
# scan_en and test_mode switch between modes and reach every scan flop and clock gate, but
# repair_design leaves nets under case analysis alone, and on the top's 28,000 loads its Steiner
# trees did not finish in half an hour. Each gets a tree of buffers here, every buffer driving
# at most 24 loads that lie together, level by level up to the port buffer.
proc by_location {pins} {
  set keyed [lmap pin $pins {
    lassign [$pin getAvgXY] found x y
    list [expr {int($x / 20000) * 100000000 + (int($x / 20000) % 2 ? -$y : $y)}] $pin
  }]
  return [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
}

proc fanout_tree {net fanout cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set loads [lsearch -all -inline -not -exact [$net getITerms] [$net getFirstOutput]]
  set level 0
  while {[llength $loads] > $fanout} {
    set ordered [by_location $loads]
    set loads {}
    for {set start 0} {$start < [llength $ordered]} {incr start $fanout} {
      set group [lrange $ordered $start [expr {$start + $fanout - 1}]]
      set name "[$net getName]_tree_${level}_[expr {$start / $fanout}]"
      set buffer [odb::dbInst_create $block $master $name]
      set output [odb::dbNet_create $block $name]
      set x 0
      set y 0
      foreach pin $group {
        lassign [$pin getAvgXY] found px py
        incr x [expr {$px / [llength $group]}]
        incr y [expr {$py / [llength $group]}]
        $pin disconnect
        $pin connect $output
      }
      [$buffer findITerm Y] connect $output
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend loads [$buffer findITerm A]
    }
    foreach pin $loads {
      $pin connect $net
    }
    incr level
  }
  puts "[$net getName]: $level levels of $cell"
}

foreach port {scan_en test_mode} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} continue
  set buffer [[lindex [$net getITerms] 0] getInst]
  fanout_tree [[$buffer findITerm Y] getNet] 24 BUFx4_ASAP7_75t_L
}

# A level may have nets of its own to place and buffer here.
set level_resize $::env(FLOW_DIR)/$::env(LEVEL)/resize.tcl
if {[file exists $level_resize]} {
  source $level_resize
}

# slew, capacitance and fanout
# Buffers on long wires can land over a tile or in a channel between tiles, where the top has
# no rows. A tile row is 173 um high, so such a cell may have to cross half of it to a row.
set legalize {-max_displacement {200 100}}

# The test enable trees' upper wires still span the die, and with no net left above 24 loads
# repair_design can buffer them, so their case analysis is lifted while it runs.
set held [get_ports {scan_en test_mode}]
unset_case_analysis $held
repair_design
set_case_analysis 0 $held
detailed_placement {*}$legalize

# setup at the slow corner
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement {*}$legalize

global_connect
save_stage
