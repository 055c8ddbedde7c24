# netlist and estimated parasitics of an unrouted stage, for flat timing over both levels
source $::env(FLOW_DIR)/scripts/corners.tcl
open_corners 1
estimate_parasitics -placement -spef_file $::env(VIEW_BASE).spef
write_verilog $::env(VIEW_BASE).v
