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

save_stage
