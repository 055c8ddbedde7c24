foreach library $::env(POWER_LIBERTY) {
  read_liberty $library
}
foreach netlist $::env(POWER_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(POWER_TOP)
read_sdc $::env(POWER_SDC)

# parasitics
# The tile's SPEF is read once for each placed tile, and clocks are propagated only on a design
# with a built tree. Before the tree one port drives every clock pin, and its slew is meaningless.
if {$::env(POWER_TOP_SPEF) ne ""} {
  read_spef $::env(POWER_TOP_SPEF)
  foreach tile [get_cells -filter "ref_name == $::env(POWER_TILE)"] {
    read_spef -path [get_full_name $tile] $::env(POWER_TILE_SPEF)
  }
  set_propagated_clock [all_clocks]
  puts "parasitics: read, clocks propagated"
} else {
  puts "parasitics: none, wire load from pins only, ideal clocks"
}

# activity
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation

# power
report_power -digits 6
set macros [get_cells -hierarchical -filter "ref_name =~ fakeram_*"]
puts "macro instances: [llength $macros]"
report_power -instances $macros -digits 6
puts "power report done"
