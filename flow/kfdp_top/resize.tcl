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

# reset port
# The reset pin sits at the foot of the middle channel, which has no rows, so its port buffer is
# legalized far away and the channel wire was left with 1.1 ns of slew. A strong buffer at the
# channel's spine end drives the synchronizer and the stream handshakes instead.
set reset_port_net [[$block findBTerm rst_n] getNet]
set reset_buffer [[lindex [$reset_port_net getITerms] 0] getInst]
if {[llength [$reset_port_net getITerms]] != 1 || ![string match BUF* [[$reset_buffer getMaster] getName]]} {
  error "rst_n has no single port buffer"
}
$reset_buffer swapMaster [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]
lassign [[$block findBTerm rst_n] getFirstPinLocation] found pin_x pin_y
set spine_bottom [expr {round(($core_margin + [[[ord::get_db] findMaster kfdp_tile] getHeight] / double([$block getDbUnitsPerMicron]) + 1.0) * [$block getDbUnitsPerMicron])}]
$reset_buffer setLocation $pin_x $spine_bottom
$reset_buffer setPlacementStatus PLACED

# A repair buffer on the channel wire was legalized 156 um east on the die's edge, and the reset
# took 378 ps to come back to the spine, so the wire keeps the port's drive.
$reset_port_net setDoNotTouch 1

# coefficient table reads
# The table's read register took its place between the macro and the broadcast, and the
# derated read missed by 155 ps. Its flops go beside the macro's output pins, and the broadcast
# wire gets the next cycle.
# The scan flops have only QN, so an inverter may stand between the macro and D.
proc macro_source {net} {
  foreach pin [$net getITerms] {
    set master [[$pin getInst] getMaster]
    if {[$pin isOutputSignal] && [$master isBlock]} {
      return $pin
    }
    if {[$pin isOutputSignal] && [regexp {^(INV|BUF)} [$master getName]]} {
      return [macro_source [[[$pin getInst] findITerm A] getNet]]
    }
  }
  return ""
}
foreach inst [$block getInsts] {
  if {![string match {u_coef.u_bcast/u_table/read_data*} [$inst getName]]} continue
  set source [macro_source [[$inst findITerm D] getNet]]
  if {$source eq ""} {
    error "[$inst getName] is not fed by its table"
  }
  lassign [$source getAvgXY] found x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# output stage
# The output stage's cells were held beside the so_data pins through global placement, and from
# here on they are placed like the rest.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [string match u_output/* [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}

# stall decision copies
# Each tile's copy of the stall decision register stands at the tile's tile_en pin, with the
# inverter behind its QN, so that the enable leaves on a short wire and the clock tree clocks the
# copy from the tap above it. Placed by the stall controller, the copy for u_tile_7 missed the
# tile's input budget by 14.4 ps at SS on the routed top of commit 711c845 (DR-2).
proc driving_cells {net} {
  set cells {}
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set cell [$driver getInst]
    lappend cells $cell
    if {![regexp {^(INV|BUF)} [[$cell getMaster] getName]]} break
    set net [[$cell findITerm A] getNet]
  }
  return $cells
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "kfdp_tile"} continue
  set pin [$inst findITerm tile_en]
  set cells [driving_cells [$pin getNet]]
  if {![string match *u_tile_en* [[lindex $cells end] getName]]} {
    error "[$inst getName]/tile_en is not driven by its stall copy"
  }
  lassign [$pin getAvgXY] found x y
  foreach cell $cells {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
}

# long wires
# At placement single gates drove 200 to 300 um of wire at up to 270 ps a stage, on the stall
# slots' paths to the east SRAMs and the stream handshakes' enables, with slews still under the
# limit, so repair_design left them alone. Those wires get a buffer every 100 um here.
repair_design -max_wire_length 100
