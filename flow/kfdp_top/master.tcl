# The tile's master of the routed top is replaced by that of the tile's present LEF
# (tile_master.tcl). The ECO stage routed against that LEF's obstructions, added to the old
# master's; here the database gets the LEF's master alone, so that its library cell is the one that
# sign-off compares with the LEF.

# The master is replaced so that the database holds the LEF's obstructions and no others: the
# LEF is read a first time under another library name, the tiles are swapped to that copy, the
# old library is removed, and the LEF is read again under its own name and the tiles swapped back
# to it.
proc swap_tile_instances {from to} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getMaster] eq $from} {
      if {![$inst swapMaster $to]} {
        error "tile master: [$inst getName] could not be swapped to [[$to getLib] getName]"
      }
      incr count
    }
  }
  return $count
}

proc read_tile_library {lef macro} {
  set db [ord::get_db]
  set name [file rootname [file tail $lef]]
  if {[$db findLib $name] ne "NULL"} {
    error "tile master: a library $name exists already"
  }
  read_lef $lef
  set lib [$db findLib $name]
  if {$lib eq "NULL" || [$lib findMaster $macro] eq "NULL"} {
    error "tile master: $lef gave no $macro in a library $name"
  }
  return $lib
}

proc replace_tile_master {lef macro interim} {
  set db [ord::get_db]
  set old [$db findMaster $macro]
  if {$old eq "NULL"} {
    error "tile master: $macro is not in the database"
  }
  set old_lib [$old getLib]
  if {[llength [$old_lib getMasters]] != 1} {
    error "tile master: library [$old_lib getName] holds more than $macro"
  }
  file copy -force $lef $interim
  set interim_lib [read_tile_library $interim $macro]
  set count [swap_tile_instances $old [$interim_lib findMaster $macro]]
  odb::dbLib_destroy $old_lib
  set lib [read_tile_library $lef $macro]
  swap_tile_instances [$interim_lib findMaster $macro] [$lib findMaster $macro]
  odb::dbLib_destroy $interim_lib
  file delete $interim

  # the database's master against the LEF
  set tech [$db getTech]
  set dbu [$tech getDbUnitsPerMicron]
  set master [$db findMaster $macro]
  set have [lsort [lmap box [$master getObstructions] {list [[$box getTechLayer] getName] \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]]
  set want [lsort [lmap box [lef_obstructions $lef $macro] {lassign $box layer x0 y0 x1 y1
    list $layer {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]}]]
  if {$have ne $want} {
    error "tile master: the database's obstructions of $macro differ from $lef"
  }
  set libs [lmap item [$db getLibs] {$item getName}]
  if {[llength [lsearch -all -exact $libs [$lib getName]]] != 1 || [$master getLib] ne $lib} {
    error "tile master: libraries after the swap: $libs"
  }
  return [list $count [llength $have]]
}

source $::env(FLOW_DIR)/scripts/stage.tcl
open_stage 0
source $::env(FLOW_DIR)/kfdp_top/tile_master.tcl
set lef [file dirname $::env(BUILD_DIR)]/kfdp_tile/kfdp_tile.lef
lassign [replace_tile_master $lef kfdp_tile $::env(BUILD_DIR)/kfdp_tile_interim.lef] instances boxes
set file [open $::env(BUILD_DIR)/reports/master_summary.txt w]
puts $file "tile master: $instances instances swapped to the master of $lef, $boxes obstructions"
close $file
save_stage
