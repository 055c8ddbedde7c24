source $::env(FLOW_DIR)/scripts/stage.tcl
open_stage

# spine edge
# Every signal pin is on the south edge, which faces the spine in the north row and, mirrored
# about x, in the south row. The packet straddles the middle, where the stall enable, clock and
# reset sit, with the results to the west of it and the broadcast and test ports to the east.
set packet [port_names pkt_*]
set west [port_names res_*]
set east [concat [port_names bc_*] [port_names {scan_* test_mode}]]
set before [expr {([llength $packet] + [llength $east] - [llength $west]) / 2}]
set order [concat $west [lrange $packet 0 [expr {$before - 1}]] {tile_en clk rst_n} \
  [lrange $packet $before end] $east]

set block [ord::get_db_block]
set width [expr {double([[$block getDieArea] dx]) / [$block getDbUnitsPerMicron]}]
place_pin_row $order bottom 1.0 [expr {$width - 1.0}] {M3 M5}

save_stage
