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

# bump array
# Bump columns are 3.5 M9 pitches apart, so that each lies over an M9 strap of its net, and the
# rows are spread evenly over the height. Both counts are odd, so the array is symmetric about
# both axes of the die. Bumps take every other site and the net follows the column, so each net
# has bumps within two sites of every edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set strap_pitch 7.2
set column_pitch [expr {3.5 * $strap_pitch}]
set columns [expr {int($width / $column_pitch)}]
if {$columns % 2 == 0} { incr columns -1 }
set rows [expr {int(ceil($height / $column_pitch))}]
if {$rows % 2 == 0} { incr rows }
set row_pitch [expr {$height / $rows}]
set first_column [expr {($width - ($columns - 1) * $column_pitch) / 2.0}]
set first_row [expr {$row_pitch / 2.0}]
set bumps {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    if {($column + $row) % 2 == 0} continue
    set net [expr {$column % 2 ? "VDD" : "VSS"}]
    lappend bumps [list $net [expr {$first_column + $column * $column_pitch}] [expr {$first_row + $row * $row_pitch}]]
  }
}

# rails and straps
# The platform's rails and M5 and M6 straps serve the top's own cells, and the M7 straps feed
# the tiles as well. M8 and M9 carry power alone, so each is a mesh of 2 um straps, the widest
# that the deck allows, which spreads a bump's current with little drop. M9 is aligned to the VDD
# bump columns and M8 is centred on the die. The M9 straps run to the core's edge, under the pads
# of the outer rows.
set vdd_column [expr {$first_column + $column_pitch}]
set m9_offset [expr {fmod($vdd_column - $core_x, $strap_pitch)}]
set m8_offset [expr {fmod($height / 2.0 - $strap_pitch / 2.0 - $core_y, $strap_pitch)}]
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.6 -pitch $strap_pitch -offset $m8_offset \
  -starts_with GROUND
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.6 -pitch $strap_pitch -offset $m9_offset \
  -starts_with POWER -extend_to_boundary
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
# An SRAM draws up to 10 mA through its M4 pins, so each is covered by its own straps on M5 to
# M7, at twice the density of the core's, and joined to the M8 mesh.
define_pdn_grid -name srams -macro -cells {fakeram_256x128 fakeram_256x64} -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid srams -layer M5 -width 0.216 -spacing 1.134 -pitch 2.7 -offset 1.0
add_pdn_stripe -grid srams -layer M6 -width 0.288 -spacing 1.062 -pitch 2.7 -offset 1.0
add_pdn_stripe -grid srams -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.5
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid srams -layers {M7 M8}

pdngen

# bump pins
# Each bump's 16 um pad lands on the M9 straps of its net beneath it, and those pieces of strap
# are the net's pins. pdngen leaves 40 nm pins where the extended M9 straps meet the core's edge,
# which are removed first, so that the pads are the only way in.
set pad 16.0
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set term [$block findBTerm $name]
  if {$term eq "NULL"} { set term [odb::dbBTerm_create $net $name] }
  foreach pin [$term getBPins] { odb::dbBPin_destroy $pin }
  $term setIoType INOUT
  $term setSigType [$net getSigType]
  dict set straps $name {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      dict lappend straps $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set layer [[ord::get_db_tech] findLayer M9]
set record [open $::env(BUILD_DIR)/reports/bumps.txt w]
foreach bump $bumps {
  lassign $bump name x y
  set term [$block findBTerm $name]
  set pin [odb::dbBPin_create $term]
  set low [expr {round(($y - $pad / 2.0) * $dbu)}]
  set high [expr {round(($y + $pad / 2.0) * $dbu)}]
  set landed 0
  foreach strap [dict get $straps $name] {
    lassign $strap x_min y_min x_max y_max
    set centre [expr {($x_min + $x_max) / 2.0 / $dbu}]
    if {abs($centre - $x) > $pad / 2.0 || $y_min > $low || $y_max < $high} continue
    odb::dbBox_create $pin $layer $x_min $low $x_max $high
    incr landed
  }
  if {$landed == 0} { error "bump $name at ($x, $y) lands on no M9 strap of its net" }
  $pin setPlacementStatus FIRM
  puts $record [format "%s %.3f %.3f %d" $name $x $y $landed]
}
close $record
foreach name {VDD VSS} {
  puts "$name bumps: [llength [lsearch -all -index 0 $bumps $name]]"
}

check_power_grid -net VDD
check_power_grid -net VSS

save_stage
