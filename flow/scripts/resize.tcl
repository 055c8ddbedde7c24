source $::env(FLOW_DIR)/scripts/stage.tcl
open_stage
estimate_parasitics -placement

# port buffers
# buffer_ports leaves out inputs under case analysis, which still switch between modes. Those get
# a buffer beside their pin by odb, because insert_buffer crashes on a net driven by a port.
buffer_ports -inputs -outputs
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {[$term getIoType] ne "INPUT" || $net eq "NULL" || [$term getName] in $clock_ports} continue
  set loads [$net getITerms]
  if {[llength $loads] == 0} continue
  set first [[[lindex $loads 0] getInst] getMaster]
  if {[llength $loads] == 1 && [string match BUF* [$first getName]]} continue
  set cell [odb::dbInst_create $block $buffer "[$term getName]_port_buffer"]
  set output [odb::dbNet_create $block "[$term getName]_buffered"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $output
  lassign [$term getFirstPinLocation] found x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  puts "port buffer for [$term getName]"
}

# slew, capacitance and fanout
# repair_design leaves nets under case analysis alone, but scan_en and test_mode switch between
# modes and reach every scan flop and clock gate, so their case analysis is lifted while it runs.
set held [get_ports {scan_en test_mode}]
unset_case_analysis $held
repair_design
set_case_analysis 0 $held
detailed_placement

# setup at the slow corner
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement

global_connect
save_stage
