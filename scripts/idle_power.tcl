foreach library $::env(POWER_LIBERTY) {
  read_liberty $library
}
foreach netlist $::env(POWER_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(POWER_TOP)
read_sdc $::env(POWER_SDC)

# parasitics
# The tile's SPEF is read once for each placed tile.
read_spef $::env(POWER_TOP_SPEF)
foreach tile [get_cells -filter "ref_name == $::env(POWER_TILE)"] {
  read_spef -path [get_full_name $tile] $::env(POWER_TILE_SPEF)
}
set_propagated_clock [all_clocks]

# unannotated drivers
# A driver without a load has no wire in the layout, so the extraction leaves it out. Any other
# driver without parasitics means that a SPEF does not belong to its netlist.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unloaded 0
set loaded {}
set partial -1
set section none
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
    set unannotated $count
    set section unannotated
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
    set partial $count
    set section partial
  } elseif {$section eq "unannotated" && [string trim $line] ne ""} {
    set name [string trim $line]
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      lappend loaded "$name (not found)"
      continue
    }
    # a port's pin has no net of its own, so its net is found by the port's name
    if {[$pin is_top_level_port]} {
      set net [sta::find_net $name]
    } else {
      set net [get_nets -of_objects $pin]
    }
    if {$net in {"" NULL} || [llength [sta::net_load_pins $net]] == 0} {
      incr unloaded
    } else {
      lappend loaded $name
    }
  }
}
if {![info exists unannotated] || $partial < 0} {
  puts "parasitic annotation: report not understood"
  puts $annotation
  exit 1
}
puts "parasitic annotation: $unannotated unannotated drivers, $unloaded of them without loads,\
  [llength $loaded] with loads, $partial partially annotated"
foreach name [lrange $loaded 0 9] {
  puts "unannotated driver with loads: $name"
}
if {[llength $loaded] > 0 || $partial > 0} {
  exit 1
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
