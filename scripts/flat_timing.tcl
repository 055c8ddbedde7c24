set figures [open $reports/timing_figures.txt w]

proc figure {name value} {
  puts $::figures "$name $value"
  puts "figure $name $value"
}

proc slack_figure {value} {
  if {abs($value) > 1e20} {
    return none
  }
  return [format %.1f $value]
}

# whole design
foreach {check side} {setup max hold min} {
  figure ${check}_wns [slack_figure [sta::worst_slack -$side]]
  figure ${check}_tns [format %.1f [sta::total_negative_slack -$side]]
  report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew cap input_pin} -digits 1 > $reports/${check}_paths.txt
}

# paths across the tile boundary
# Every path into a tile passes a load of an input port's net inside the tile, and every path
# out of it a load of an output port's net outside, so the worst slack at those loads is the
# worst slack across the boundary. Reading pin slacks avoids a filtered search for each tile.
# Clock network pins are left out, because their slack is not that of a data path.
proc far_loads {tile_name pin} {
  set inside [expr {[get_property $pin direction] eq "input"}]
  set loads {}
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {![$other is_load] || !([$other is_leaf] || [$other is_top_level_port]) || [sta::is_clock $other]} continue
    if {([string first $tile_name/ [get_full_name $other]] == 0) == $inside} {
      lappend loads $other
    }
  }
  $iterator finish
  return $loads
}

set boundary_slack {}
set worst_pin {}
foreach tile $tiles {
  set name [get_full_name $tile]
  foreach pin [get_pins $name/*] {
    set direction [expr {[get_property $pin direction] eq "input" ? "into" : "out_of"}]
    foreach load [far_loads $name $pin] {
      foreach {check property} {setup slack_max hold slack_min} {
        set slack [get_property $load $property]
        if {![string is double -strict $slack] || abs($slack) > 1e20} continue
        set key ${check}_$direction
        if {![dict exists $boundary_slack $name $key] || $slack < [dict get $boundary_slack $name $key]} {
          dict set boundary_slack $name $key $slack
        }
        if {![dict exists $worst_pin $key] || $slack < [lindex [dict get $worst_pin $key] 0]} {
          dict set worst_pin $key [list $slack $load]
        }
      }
    }
  }
}

foreach {check side} {setup max hold min} {
  foreach direction {into out_of} {
    set key ${check}_$direction
    if {![dict exists $worst_pin $key]} {
      figure ${key}_tiles none
      continue
    }
    lassign [dict get $worst_pin $key] slack load
    figure ${key}_tiles [format %.1f $slack]
    set along [expr {[$load is_top_level_port] ? "-to" : "-through"}]
    report_checks $along $load -path_delay $side -format full_clock_expanded \
      -fields {slew cap input_pin} -digits 1 > $reports/${key}_tiles.txt
  }
}

set file [open $reports/tile_boundary.txt w]
set columns {setup_into setup_out_of hold_into hold_out_of}
puts $file [format "%-10s %12s %12s %12s %12s" tile {*}$columns]
foreach tile [lsort -dictionary [dict keys $boundary_slack]] {
  set row [lmap column $columns {
    expr {[dict exists $boundary_slack $tile $column] ? [format %.1f [dict get $boundary_slack $tile $column]] : "none"}
  }]
  puts $file [format "%-10s %12s %12s %12s %12s" $tile {*}$row]
}
close $file

puts $figures "complete"
close $figures
