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

# stream output stage
# The output unit's registers sit among the ring entries that the lanes fill, and at placement
# so_data took 370 um of wire from its multiplexers to the east edge, against a budget of 491 ps
# from the clock. The two output registers of each bit, the multiplexer in front of them and the
# one behind them, and the pointers that select them move to the east end of the spine, each
# bit's cells in the row of its port, so that the long wires run from the ring entries, which
# have a whole cycle.
proc stage_is_flop {inst} {
  return [regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} [[$inst getMaster] getName]]
}
# The cells that drive a net, back through combinational cells to the first flip-flops. Cells go
# in cells and flip-flops in flops, both dictionaries keyed by name.
proc stage_cone {net cellsVar flopsVar depth} {
  upvar 1 $cellsVar cells $flopsVar flops
  if {$net eq "NULL" || $depth > 12} return
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} return
  set inst [$driver getInst]
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} return
  if {[stage_is_flop $inst]} {
    dict set flops $name $inst
    return
  }
  if {[dict exists $cells $name]} return
  if {[[$inst getMaster] getName] ne "" && [string match TIE* [[$inst getMaster] getName]]} return
  dict set cells $name $inst
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal]} {
      stage_cone [$pin getNet] cells flops [expr {$depth + 1}]
    }
  }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set east [expr {[[$block getDieArea] xMax] - round(($core_margin + 2.0) * $dbu)}]
# per cell: sum of y and the count of bits that reach it, and its column
set stage_y {}
set stage_count {}
set stage_column {}
set moved_flops {}
proc stage_note {inst y column} {
  global stage_y stage_count stage_column
  set name [$inst getName]
  dict incr stage_count $name
  if {![dict exists $stage_y $name]} {
    dict set stage_y $name 0
    dict set stage_column $name $column
  }
  dict set stage_y $name [expr {[dict get $stage_y $name] + $y}]
  dict set stage_column $name [expr {max([dict get $stage_column $name], $column)}]
}
set stage_insts {}
set bits 0
foreach term [$block getBTerms] {
  if {![string match {so_data*} [$term getName]]} continue
  lassign [$term getFirstPinLocation] found px py
  set cells {}
  set flops {}
  stage_cone [$term getNet] cells flops 0
  set outputs {}
  dict for {name inst} $flops {
    if {[string match {u_output/g_out*beat*} $name]} {
      lappend outputs $inst
    } elseif {![string match {u_output/out_ptr*} $name]} {
      error "so_data cone of [$term getName] reaches $name"
    }
    stage_note $inst $py 8
    dict set stage_insts $name $inst
  }
  if {[llength $outputs] != 2} {
    error "[$term getName] has [llength $outputs] output registers"
  }
  dict for {name inst} $cells {
    stage_note $inst $py 3
    dict set stage_insts $name $inst
  }
  # the multiplexer in front of the output registers, back to the ring entries and pointers
  foreach flop $outputs {
    set front {}
    set sources {}
    stage_cone [[$flop findITerm D] getNet] front sources 0
    dict for {name inst} $front {
      stage_note $inst $py 13
      dict set stage_insts $name $inst
    }
    dict for {name inst} $sources {
      if {[string match {u_output/read_ptr*} $name]} {
        stage_note $inst $py 18
        dict set stage_insts $name $inst
      }
    }
  }
  incr bits
}
set moved 0
dict for {name inst} $stage_insts {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
  set y [expr {round(double([dict get $stage_y $name]) / [dict get $stage_count $name])}]
  set x [expr {$east - round([dict get $stage_column $name] * $dbu)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
}
puts "stream output stage: $moved cells of $bits so_data bits at the east end"

# long wires
# At placement single gates drove 200 to 300 um of wire at up to 270 ps a stage, on the stall
# slots' paths to the east SRAMs and the stream handshakes' enables, with slews still under the
# limit, so repair_design left them alone. Those wires get a buffer every 100 um here.
repair_design -max_wire_length 100
