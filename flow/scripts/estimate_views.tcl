# netlist and estimated parasitics of an unrouted stage, for flat timing over both levels
source $::env(FLOW_DIR)/scripts/corners.tcl
open_corners 1

# net names
# OpenSTA reads a SPEF node net:N as pin N of an instance named like the net, if there is one,
# and drops the node. The test enable and reset trees name each buffer and its output net
# alike, so those nets take the suffix that the final stage gives them.
set block [ord::get_db_block]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL" && ![$net rename ${name}_net]} {
    error "net $name cannot be renamed ${name}_net"
  }
}

estimate_parasitics -placement -spef_file $::env(VIEW_BASE).spef
write_verilog $::env(VIEW_BASE).v
