source $::env(FLOW_DIR)/scripts/stage.tcl
open_stage

# channel rows
# Cutting the rows at the tiles leaves pieces in the channels between them, under the keep-outs.
# They would carry only taps and edge cells, which the legality check refuses there, so the
# pieces and their cells are removed.
set block [ord::get_db_block]
set keepouts [lmap blockage [$block getBlockages] {$blockage getBBox}]
set pieces {}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach keepout $keepouts {
    if {[$box xMin] >= [$keepout xMin] && [$box xMax] <= [$keepout xMax] && [$box yMin] >= [$keepout yMin] \
      && [$box yMax] <= [$keepout yMax]} {
      dict lappend pieces [$box yMin] [list [$box xMin] [$box xMax]]
      odb::dbRow_destroy $row
      break
    }
  }
}
set removed [llength [concat {*}[dict values $pieces]]]
foreach inst [$block getInsts] {
  if {![string match TAPCELL* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  if {![dict exists $pieces $y]} continue
  foreach piece [dict get $pieces $y] {
    if {$x >= [lindex $piece 0] && $x < [lindex $piece 1]} {
      odb::dbInst_destroy $inst
      break
    }
  }
}
puts "channel rows removed: $removed"

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps
# The platform's rails and M5 and M6 straps serve the top's own cells. A mesh on M7 to M9 covers
# the whole die and ends in M9 straps, which carry the bump sites.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 23.4 -pitch 50.0 -offset 10.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 23.4 -pitch 50.0 -offset 10.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default V6 and V8 arrays break the deck's cut spacing, so their pitch is set.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# tiles
# A tile's supply pins are its M6 straps, which the M7 mesh crosses.
define_pdn_grid -name tiles -macro -cells kfdp_tile -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# srams
define_pdn_grid -name srams -macro -cells {fakeram_256x128 fakeram_256x64} -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid srams -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# bump sites
# One bump every 50 um along each M9 strap, offset by half a pitch between the two nets, so each
# net has a bump every 50 um in both directions. A bump's 16 um pad covers that length of its
# strap, so it feeds the strap at five points 4 um apart, which become the IR check's sources.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set record [open $::env(BUILD_DIR)/reports/bumps.txt w]
foreach name {VDD VSS} offset {10.0 35.0} {
  set points {}
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set bottom [expr {[$box yMin] / double($dbu)}]
      set top [expr {[$box yMax] / double($dbu)}]
      for {set y [expr {$bottom + $offset}]} {$y < $top} {set y [expr {$y + 50.0}]} {
        foreach step {-8.0 -4.0 0.0 4.0 8.0} {
          set point [expr {$y + $step}]
          if {$point > $bottom && $point < $top} {
            lappend points [format {["M9", %.3f, %.3f]} $x $point]
          }
        }
      }
    }
  }
  puts $record "sources.$name = \[[join $points {, }]\]"
  puts "$name bump points: [llength $points]"
}
close $record

save_stage
