proc input_file {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flat design: $name is not given"
  }
  if {![file readable $::env($name)]} {
    error "flat design: $name $::env($name) cannot be read"
  }
  return $::env($name)
}

proc captured {command {echo 1}} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} result]
  set messages [sta::redirect_string_end]
  if {$echo} {
    puts -nonewline $messages
  }
  if {$failed} {
    error $result
  }
  return $messages
}

set mode $::env(MODE)
set corner $::env(CORNER)
set reports $::env(REPORTS)
file mkdir $reports

# libraries
set libraries [string trim $::env(LIB_FILES)]
if {$libraries eq ""} {
  error "flat design: no Liberty files for corner $corner"
}
foreach file $libraries {
  if {![file readable $file]} {
    error "flat design: Liberty file $file cannot be read"
  }
  read_liberty $file
}
if {[llength [get_lib_cells -quiet */kfdp_tile]] > 0} {
  error "flat design: a Liberty model of kfdp_tile is loaded, so the tiles would not be timed by their netlist"
}

# netlists
read_verilog [input_file TOP_NETLIST]
read_verilog [input_file TILE_NETLIST]
captured {link_design kfdp_top}

# Physical-only cells have no Liberty view and stay black boxes. Every other leaf must have one.
proc physical_only {master} {
  foreach pattern {TAPCELL_* FILLER* DECAP*} {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}
set unlinked {}
foreach instance [sta::network_leaf_instances] {
  if {[$instance liberty_cell] ne "NULL"} continue
  set master [[$instance cell] name]
  if {[physical_only $master]} continue
  dict lappend unlinked $master [get_full_name $instance]
}
dict for {master instances} $unlinked {
  puts "unlinked: [llength $instances] instances of $master, first [lindex $instances 0]"
}
if {[dict size $unlinked] > 0} {
  error "flat design: [dict size $unlinked] masters have neither a Liberty view nor a netlist"
}

set tiles [get_cells -quiet -filter "ref_name == kfdp_tile" *]
set tile_count [llength $tiles]
if {$tile_count != $::env(TILE_COUNT)} {
  error "flat design: $tile_count kfdp_tile instances in the top, $::env(TILE_COUNT) expected"
}
foreach tile $tiles {
  set name [get_full_name $tile]
  if {![get_property $tile is_hierarchical] || [llength [get_cells -quiet $name/*]] == 0} {
    error "flat design: $name is not linked to the tile netlist"
  }
}
puts "linked: [sta::network_leaf_instance_count] leaf instances, tiles [lsort [lmap tile $tiles {get_full_name $tile}]]"

# parasitics
read_spef [input_file TOP_SPEF]
set tile_spef [input_file TILE_SPEF]
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $tile_spef
}

# A driver without a load has no net in an extracted or estimated SPEF, so only loaded
# drivers count as unannotated.
proc load_count {pin} {
  set count 0
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
      incr count
    }
  }
  $iterator finish
  return $count
}
set annotation [captured {report_parasitic_annotation -report_unannotated} 0]
set file [open $reports/unannotated.txt w]
puts -nonewline $file $annotation
close $file
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "flat design: report_parasitic_annotation gave no counts"
}
set loaded 0
foreach line [split $annotation "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    error "flat design: unannotated driver $name is not found"
  }
  if {[load_count [lindex $pin 0]] > 0} {
    incr loaded
    if {$loaded <= 20} {
      puts "unannotated: $name"
    }
  }
}
puts "parasitics: $unannotated drivers unannotated, $loaded of them with loads, $partial partially annotated"
if {$loaded > 0 || $partial > 0} {
  error "flat design: $loaded loaded drivers have no parasitics and $partial are partly annotated"
}

# constraints
# The SDC measures its port budgets from the mean register arrival, which needs the clocks
# propagated while it is read.
set propagated [expr {$::env(CLOCKS) eq "propagated"}]
if {$propagated} {
  set ::clock_tree_built 1
}
set messages [captured [list read_sdc [input_file SDC]]]
if {[regexp {(?:Warning|Error)[^\n]*not found[^\n]*} $messages unmatched]} {
  error "flat design: constraints: $unmatched"
}
if {$propagated} {
  set_propagated_clock [all_clocks]
}
puts "constraints: mode $mode, corner $corner, clocks $::env(CLOCKS)"
