# Clock arrivals at the top's registers, grouped by the branch above each register's leaf: the
# builder's register tree (below clkbuf_regs_*) or a clock gate's branch. For each group it gives
# the count, mean, earliest and latest at the slow corner (the arrival helper's mean of early and
# late times, which comes with the constraints, on placement parasitics), then each gate's branch
# by mean, and the buffers between the clock port and the register tree's root.
# Run as the congestion-top target runs scripts/congestion.tcl, with STAGE_INPUT naming a
# clock-tree database and FAST_LIB_FILES set:
#   openroad -no_init -exit scripts/clock_groups.tcl
source $::env(FLOW_DIR)/scripts/corners.tcl
open_corners
estimate_parasitics -placement
set block [ord::get_db_block]

proc branch_of {inst} {
  for {set step 0} {$step < 60} {incr step} {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return "gate [$inst getName]"
    }
    if {[string match clkbuf_regs_* [$inst getName]]} {
      return "register tree"
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return "other [$inst getName]"
    }
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return "port"
    }
    set inst [$driver getInst]
  }
  error "no branch found within 60 cells above [$inst getName]"
}

set groups {}
set gates {}
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
  if {![dict exists $corners slow]} continue
  set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
  if {$driver eq "NULL"} continue
  set branch [branch_of [$driver getInst]]
  set arrival [expr {[dict get $corners slow] * 1e12}]
  if {[string match "gate *" $branch]} {
    dict lappend groups "gated branches" $arrival
    dict lappend gates [lindex $branch 1] $arrival
  } else {
    dict lappend groups $branch $arrival
  }
}
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
dict for {group times} $groups {
  puts [format "%s: %d clock pins, mean %.1f ps, %.1f to %.1f ps" $group [llength $times] [mean $times] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
set rows [lmap {gate times} $gates {list $gate [llength $times] [mean $times]}]
foreach row [lsort -real -index 2 $rows] {
  puts [format "gate %s: %d clock pins, mean %.1f ps" {*}$row]
}
set inst [$block findInst clkbuf_regs_0_clk]
if {$inst eq "NULL"} {
  error "no register tree root clkbuf_regs_0_clk"
}
while {[set driver [[[$inst findITerm A] getNet] getFirstOutput]] ne "NULL"} {
  set inst [$driver getInst]
  puts [format "above the register tree: %s (%s), output at %.1f ps" [$inst getName] [[$inst getMaster] getName] \
    [get_property [get_pins [$inst getName]/Y] arrival_max_rise]]
}
