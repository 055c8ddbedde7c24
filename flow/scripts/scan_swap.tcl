source $::env(FLOW_DIR)/scripts/stage.tcl
open_stage

set block [ord::get_db_block]
set db [ord::get_db]

# scan enable net
set enable_port [$block findBTerm scan_en]
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# plain flops to scan flops
# odb refuses swapMaster between masters with other pins, so each flop is replaced by a new
# instance of the same name. SDFH and SDFL have only QN, like the flops they replace, and SI is
# stitched after placement.
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFF[HL]QNx[0-9]_ASAP7_75t_} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set swapped 0
foreach inst $flops {
  regexp {^DFF([HL])QN(x[0-9])_(ASAP7_75t_.*)$} [[$inst getMaster] getName] -> edge drive flavor
  set master [$db findMaster SDF${edge}${drive}_$flavor]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $enable_net
  incr swapped
}

# flops left without scan
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![regexp {^(SDF|ICG)} [$master getName]]} {
    dict incr plain [$master getName]
  }
}
puts "scan flops swapped: $swapped"
puts "flops without scan: $plain"

save_stage
