# libraries and database
foreach file [split [string trim [expr {[info exists ::env(LIB_FILES)] ? $::env(LIB_FILES) : ""}]]] {
  read_liberty $file
}
read_db $::env(DB)

# netlist and layout
write_verilog $::env(VERILOG)
if {[info exists ::env(DEF)]} {
  write_def $::env(DEF)
}

# estimated parasitics
# The placement estimate stands in for extracted parasitics until the level is routed.
if {[info exists ::env(ESTIMATED_SPEF)]} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(ESTIMATED_SPEF)
}
