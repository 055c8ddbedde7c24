source $::env(FLOW_DIR)/scripts/stage.tcl
open_stage

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] dx]) / $dbu}]
set die_height [expr {double([[$block getDieArea] dy]) / $dbu}]

# Synthesis names flattened modules with dots and the kept ones with slashes, so patterns take both.
proc macros {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# tiles
# Tile l of lane l is in the north row and tile 4 + l below it in the south row, mirrored about x
# so that the pins of both rows face the spine.
set tiles [macros kfdp_tile u_tile_*]
if {[llength $tiles] != 8} {
  error "expected 8 tiles, found [llength $tiles]: $tiles"
}
# Positions step by whole multiples of 0.144 um, where the tile's M3 and M5 pins stay on the top's
# tracks, and the step is rounded down so that no channel grows past tile_channel.
lassign [size [$block findInst [lindex $tiles 0]]] tile_width tile_height
set start [expr {0.144 * ceil($end_width / 0.144)}]
set step [expr {0.144 * floor(($tile_width + $tile_channel) / 0.144)}]
foreach name $tiles {
  regexp {u_tile_([0-9])$} $name -> index
  set x [expr {$start + ($index % 4) * $step}]
  if {$index < 4} {
    place_macro -macro_name $name -location "$x [expr {$die_height - $core_margin - $tile_height}]" -orientation R0
  } else {
    place_macro -macro_name $name -location "$x $core_margin" -orientation MX
  }
}

# sram ends
# Each end holds five columns of three. The outer column holds the auxiliary stores and the
# coefficient table of that end, and each of the four inner columns one lane's pair of carried
# stores (x or y) with one of its returned stores. The x pair, whose address paths are the
# longest, stands innermost, and the lane whose tiles lie further from the end takes the inner
# two columns: lane 1 in the west, which is the east feeder's first lane in the east.
# Pins face the core, so the west end is mirrored about y. Heights step by 2.16 um, which holds
# both the rows and the M4 tracks of the macro pins.
# No macro stands at the spine's height: with a row of them there, the lanes' logic and the
# spine's east-west wires shared the gaps between the columns, and global routing overflowed by
# over 7,000 in the ends. Each column puts two macros in one tile row's height and one in the
# other, alternating. A pair stands on both sides of the spine, so that its shared address
# reaches both macros, and the returned store goes to the far slot.
set spine_bottom [expr {$core_margin + $tile_height}]
set spine_top [expr {$die_height - $core_margin - $tile_height}]
proc grid_down {value} {
  return [expr {2.16 * floor($value / 2.16 + 1e-6)}]
}
proc grid_up {value} {
  return [expr {2.16 * ceil($value / 2.16 - 1e-6)}]
}
proc lane_store {end lane store} {
  set found {}
  foreach name [macros fakeram_256x128 u_feeder_$end*] {
    set plain [string map [list "\\" ""] $name]
    if {[string match "u_feeder_$end?g_lane?$lane?.u_lane/$store.u_mem/u_macro" $plain]} {
      lappend found $name
    }
  }
  if {[llength $found] != 1} {
    error "$end end: expected one $store of lane $lane, found [llength $found]"
  }
  return [lindex $found 0]
}

set pitch [expr {($end_width - $end_edge_margin) / $macro_columns}]
foreach end {west east} {
  set far_lane [expr {$end eq "west" ? 1 : 0}]
  set near_lane [expr {1 - $far_lane}]
  if {$end eq "west"} {
    set outer [concat [macros fakeram_256x128 u_coef\[./\]*] [macros fakeram_256x64 u_feeder_west\[./\]*]]
  } else {
    set outer [concat [macros fakeram_256x64 u_coef\[./\]*] [macros fakeram_256x64 u_feeder_east\[./\]*]]
  }
  if {[llength $outer] != 3} {
    error "$end end: expected 3 macros in the outer column, found [llength $outer]"
  }
  set columns [list $outer]
  foreach lane [list $near_lane $far_lane] {
    foreach pair {y x} returned {1 0} {
      lappend columns [list [lane_store $end $lane g_${pair}?0?] [lane_store $end $lane g_${pair}?1?] \
        [lane_store $end $lane g_returned?$returned?]]
    }
  }
  for {set column 0} {$column < $macro_columns} {incr column} {
    set names [lindex $columns $column]
    # slots: below the spine, above it, then the far one in the half that takes two
    set double [expr {$column % 2 == 0 ? "south" : "north"}]
    set south_floor [expr {$core_margin + 1.6}]
    set north_ceiling [expr {$die_height - $core_margin - 1.6}]
    set south_top [expr {$spine_bottom - 0.5}]
    set north_bottom [grid_up [expr {$spine_top + 0.5}]]
    foreach name $names slot [list near_south near_north far_$double] {
      lassign [size [$block findInst $name]] width height
      switch $slot {
        near_south {
          set y [grid_down [expr {$south_top - $height}]]
          set south_top [expr {$y - 2.4}]
        }
        near_north {
          set y $north_bottom
          set north_bottom [grid_up [expr {$y + $height + 2.4}]]
        }
        far_south {
          set y [grid_down [expr {$south_top - $height}]]
          if {$y < $south_floor} {
            error "$name does not fit below the spine in column $column"
          }
        }
        far_north {
          set y $north_bottom
          if {$y + $height > $north_ceiling} {
            error "$name does not fit above the spine in column $column"
          }
        }
      }
      if {$end eq "west"} {
        set x [expr {$end_edge_margin + $column * $pitch}]
        set orientation MY
      } else {
        set x [expr {$die_width - $end_edge_margin - $column * $pitch - $width}]
        set orientation R0
      }
      set x [expr {0.054 * round($x / 0.054)}]
      place_macro -macro_name $name -location "$x $y" -orientation $orientation
    }
  }
}

# keep-outs
# The tile rows, with the plain channels between tiles, take no top cells.
set row_end [expr {$start + 3 * $step + $tile_width}]
create_blockage -region "$start 0 $row_end [expr {$core_margin + $tile_height}]"
create_blockage -region "$start [expr {$die_height - $core_margin - $tile_height}] $row_end $die_height"

save_stage
