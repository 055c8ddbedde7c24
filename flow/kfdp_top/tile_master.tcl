# tile master
# The top's floorplan took the tile's master from the abstract of the tile's stage at that time
# (the placed tile, when the top is placed against it), and the database keeps that master's
# obstructions. The routed tile's abstract, which is the one that sign-off reads, obstructs a
# wider part of each layer, since the tile's wires come nearer its edges. A route against the old
# obstructions can then short to the tile's metal. Each obstruction of the tile's present LEF
# that the master lacks is added to it here, ahead of any routing. OpenDB cannot remove an
# obstruction from a library cell, so each old one must lie inside a new one on its layer, and
# the union of the master's obstructions is then that of the LEF. The pins are left alone: the
# top's synthesis hashes them and stops the later stages when they change.

proc lef_obstructions {file macro} {
  set handle [open $file]
  set lines [split [read $handle] "\n"]
  close $handle
  set boxes {}
  set in_macro 0
  set in_obs 0
  set layer {}
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] == 0} {
      continue
    }
    set first [lindex $words 0]
    if {!$in_macro} {
      if {$first eq "MACRO" && [lindex $words 1] eq $macro} {
        set in_macro 1
      }
      continue
    }
    if {!$in_obs} {
      if {$first eq "OBS"} {
        set in_obs 1
      } elseif {$first eq "END" && [lindex $words 1] eq $macro} {
        break
      }
      continue
    }
    if {$first eq "END"} {
      break
    } elseif {$first eq "LAYER"} {
      set layer [lindex $words 1]
    } elseif {$first eq "RECT" && [llength $words] == 6 && [lindex $words 5] eq ";" && $layer ne ""} {
      lappend boxes [list $layer {*}[lrange $words 1 4]]
    } else {
      error "tile master: line not understood in the OBS of $macro in $file: $line"
    }
  }
  if {[llength $boxes] == 0} {
    error "tile master: no obstruction of $macro found in $file"
  }
  return $boxes
}

proc update_tile_master {lef macro} {
  set db [ord::get_db]
  set tech [$db getTech]
  set dbu [$tech getDbUnitsPerMicron]
  set master [$db findMaster $macro]
  if {$master eq "NULL"} {
    error "tile master: $macro is not in the database"
  }
  set present {}
  foreach box [$master getObstructions] {
    lappend present [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set wanted {}
  foreach box [lef_obstructions $lef $macro] {
    lassign $box layer x0 y0 x1 y1
    lappend wanted [list $layer {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]]
  }
  # every old obstruction lies inside a new one on its layer
  foreach old $present {
    lassign $old layer x0 y0 x1 y1
    set inside 0
    foreach new $wanted {
      lassign $new name a0 b0 a1 b1
      if {$name eq $layer && $a0 <= $x0 && $b0 <= $y0 && $a1 >= $x1 && $b1 >= $y1} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      error "tile master: obstruction $old of $macro lies outside every obstruction of $lef"
    }
  }
  set added 0
  foreach new $wanted {
    if {$new in $present} {
      continue
    }
    lassign $new layer x0 y0 x1 y1
    set tech_layer [$tech findLayer $layer]
    if {$tech_layer eq "NULL"} {
      error "tile master: layer $layer of $lef is not in the technology"
    }
    if {[odb::dbBox_create $master $tech_layer $x0 $y0 $x1 $y1] eq "NULL"} {
      error "tile master: obstruction $new could not be added to $macro"
    }
    incr added
  }
  return [list [llength $present] [llength $wanted] $added]
}
