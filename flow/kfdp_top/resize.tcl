# core reset
# The synchronized core reset reaches every control register, the SRAM enables, the stream
# ready and valid outputs and the eight tiles' reset pins within one cycle. Placement left its
# synchronizer by the reset pin on the south edge, 1.4 ns from the far loads, so it moves to the
# middle of the spine and drives its loads through a tree of its own.
set block [ord::get_db_block]
set die [$block getDieArea]
set x [expr {([$die xMin] + [$die xMax]) / 2}]
set y [expr {([$die yMin] + [$die yMax]) / 2}]
set reset_flop [$block findInst {u_core_reset_sync.q$_DFF_PN0_}]
foreach name {{u_core_reset_sync.stage1$_DFF_PN0_} {u_core_reset_sync.q$_DFF_PN0_}} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no reset synchronizer flop $name"
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# the cell between the two stages goes with them
set first_net [[[$block findInst {u_core_reset_sync.stage1$_DFF_PN0_}] findITerm QN] getNet]
foreach pin [$first_net getITerms] {
  set inst [$pin getInst]
  if {[$inst getName] ne {u_core_reset_sync.stage1$_DFF_PN0_}} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}

set reset_net [[$reset_flop findITerm QN] getNet]
set loads [lsearch -all -inline -not -exact [$reset_net getITerms] [$reset_net getFirstOutput]]
if {[llength $loads] == 1 && [string match INV* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
  set inverter [[lindex $loads 0] getInst]
  $inverter setLocation $x $y
  $inverter setPlacementStatus PLACED
  set reset_net [[$inverter findITerm Y] getNet]
}
fanout_tree $reset_net 24 BUFx4_ASAP7_75t_L
