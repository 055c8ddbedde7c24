source $::env(FLOW_DIR)/scripts/stage.tcl
open_stage

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] dx]) / $dbu}]
set die_height [expr {double([[$block getDieArea] dy]) / $dbu}]
set tile_height [expr {double([[[ord::get_db] findMaster kfdp_tile] getHeight]) / $dbu}]

# streams
# State in enters on the west edge and state out leaves on the east edge, both across the height
# of the spine that carries them.
set spine_bottom [expr {$core_margin + $tile_height}]
set spine_top [expr {$die_height - $core_margin - $tile_height}]
place_pin_row [concat {si_valid si_ready} [port_names si_data*]] left $spine_bottom $spine_top {M4 M6}
place_pin_row [concat {so_valid so_ready} [port_names so_data*]] right $spine_bottom $spine_top {M4 M6}

# south edge
# The register port and its clock are below the west macros and the test ports below the east
# macros. The core clock and reset come up the middle channel between the tiles to the spine.
set register [concat {cfg_clk cfg_rst_n} [port_names reg_*]]
place_pin_row $register bottom $end_edge_margin [expr {$end_width - $tile_channel}] {M5 M7}
set test [concat {scan_en test_mode} [port_names scan_in*] [port_names scan_out*]]
place_pin_row $test bottom [expr {$die_width - $end_width + $tile_channel}] [expr {$die_width - $end_edge_margin}] {M5 M7}
set south {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "kfdp_tile" && [[$inst getBBox] yMin] < [[$block getDieArea] dy] / 2} {
    lappend south [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}
set south [lsort -integer -index 0 $south]
set channel [expr {([lindex $south 1 1] + [lindex $south 2 0]) / 2.0 / $dbu}]
place_pin_row {clk rst_n} bottom [expr {$channel - 2.0}] [expr {$channel + 2.0}] {M5 M7}

# output stage
# Each so_data bit's multiplexer and both of its output registers stand beside the bit's pin, and
# each select copy at the middle of its group's pins, held there through global placement so
# that the placer puts the rest of the output unit and the copies' buffers around them. Left to
# the placer, the registers spread from x = 185 to 489 um along the spine and so_data missed
# setup by 120 ps at the resize stage.
proc driver_cell {pin} {
  set net [$pin getNet]
  if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} {
    return ""
  }
  return [$driver getInst]
}

set die_x [[$block getDieArea] xMax]
set select_y {}
set held 0
for {set bit 0} {$bit < 512} {incr bit} {
  set term [$block findBTerm "so_data\[$bit\]"]
  lassign [$term getFirstPinLocation] found pin_x pin_y
  set mux [[[$term getNet] getFirstOutput] getInst]
  set cells [list $mux]
  foreach pin [$mux getITerms] {
    if {![$pin isInputSignal] || [set cell [driver_cell $pin]] eq ""} continue
    if {[string match *out_select* [$cell getName]]} {
      dict lappend select_y $cell $pin_y
    } elseif {[string match *g_out* [$cell getName]]} {
      lappend cells $cell
    } elseif {[regexp {^(AND|OR|NAND|NOR)} [[$cell getMaster] getName]]} {
      lappend cells $cell
      foreach inner [$cell getITerms] {
        if {![$inner isInputSignal] || [set source [driver_cell $inner]] eq ""} continue
        if {[string match *g_out* [$source getName]]} {
          lappend cells $source
        } elseif {[string match *out_select* [$source getName]]} {
          dict lappend select_y $source $pin_y
        }
      }
    }
  }
  if {[llength $cells] != 4} {
    error "so_data\[$bit\]: found [llength $cells] cells of the output stage, not 4"
  }
  set offset [expr {3 * $dbu}]
  foreach cell $cells {
    $cell setLocation [expr {$die_x - $offset}] $pin_y
    $cell setPlacementStatus FIRM
    incr offset [expr {2 * $dbu}]
    incr held
  }
}
if {[dict size $select_y] != 16} {
  error "found [dict size $select_y] select copies at the output multiplexers, not 16"
}
dict for {cell ys} $select_y {
  $cell setLocation [expr {$die_x - 12 * $dbu}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  $cell setPlacementStatus FIRM
}
puts "output stage: $held cells and 16 select copies held beside the so_data pins"

save_stage
