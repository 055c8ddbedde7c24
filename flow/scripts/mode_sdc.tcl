source $::env(FLOW_DIR)/scripts/corners.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# both corners with extracted wires
define_corners slow fast
foreach file $::env(LIB_FILES) {
  read_liberty -corner slow $file
}
foreach file $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $file
}
read_db $::env(STAGE_INPUT)
foreach corner {slow fast} {
  read_spef -corner $corner [file rootname $::env(STAGE_INPUT)].spef
}

# The port delays take their reference pins from the registers' mean clock arrival, so the mode
# is read on the routed tree and written as resolved commands that need no script of the flow.
# OpenSTA passes no clock through a clock gate whose SE is held at 1, so in the shift mode a level
# with every register behind a gate (the tile) keeps its port delays on the clock port alone.
read_constraints 1
set_propagated_clock [all_clocks]
set output $::env(BUILD_DIR)/[file tail $::env(SDC_FILE)]
write_sdc -no_timestamp $output

# units
# write_sdc gives times and loads in the units of the mode's file but does not name them, so its
# set_units line goes ahead of the commands.
set file [open $::env(SDC_FILE)]
regexp -line {^set_units .*$} [read $file] units
close $file
set file [open $output]
set constraints [read $file]
close $file
set file [open $output w]
puts $file $units
puts -nonewline $file $constraints
close $file
