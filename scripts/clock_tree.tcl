set figures [open $reports/clock_figures.txt w]

proc figure {name value} {
  puts $::figures "$name $value"
  puts "figure $name $value"
}

proc sink_group {pin tile_names} {
  set instance [get_cells -of_objects $pin]
  if {[string match fakeram_* [get_property $instance ref_name]]} {
    return sram
  }
  set name [get_full_name $pin]
  foreach tile $tile_names {
    if {[string first $tile/ $name] == 0} {
      return $tile
    }
  }
  return top
}

set tile_names [lmap tile $tiles {get_full_name $tile}]
set measured {}
set summary [open $reports/clock_tree.txt w]
puts $summary "mode $mode, corner $corner, clocks $::env(CLOCKS), times in ps (late arrival of the active edge)"

foreach clock [all_clocks] {
  if {[get_property $clock is_virtual]} continue
  set clock_name [get_full_name $clock]

  # Arrivals are read for the rising edge, so a falling-edge register would be measured half a
  # period off. None is expected, and the check stops if one appears.
  set falling [all_registers -fall_clock $clock -clock_pins]
  if {[llength $falling] > 0} {
    error "clock tree: [llength $falling] falling-edge registers on $clock_name are not measured"
  }

  # An ideal clock has no arrivals to measure, and its pins carry the unbuffered net's delay.
  if {![get_property $clock is_propagated]} {
    foreach name {sinks insertion spread path_skew} {
      figure ${clock_name}_$name none
    }
    puts $summary "\nclock $clock_name is ideal and is not measured"
    continue
  }

  # arrival at every sink
  set arrivals [open $reports/clock_arrivals_$clock_name.txt w]
  set groups {}
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || abs($late) > 1e20} {
      error "clock tree: $clock_name has no arrival at [get_full_name $pin]"
    }
    set group [sink_group $pin $tile_names]
    dict lappend groups $group $late
    puts $arrivals [format "%s %s %.1f %.1f" [get_full_name $pin] $group $late $early]
  }
  close $arrivals
  if {[dict size $groups] == 0} {
    error "clock tree: $clock_name reaches no register"
  }

  # spread by level and over the hierarchy
  puts $summary "\nclock $clock_name\n[format {%-10s %8s %8s %8s %8s} group sinks min mean max]"
  set all {}
  foreach group [lsort -dictionary [dict keys $groups]] {
    set values [dict get $groups $group]
    lappend all {*}$values
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $summary [format {%-10s %8d %8.1f %8.1f %8.1f} $group [llength $values] \
      [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
  }
  set insertion [tcl::mathfunc::max {*}$all]
  set spread [expr {$insertion - [tcl::mathfunc::min {*}$all]}]
  puts $summary [format {%-10s %8d %8.1f %8s %8.1f} all [llength $all] [tcl::mathfunc::min {*}$all] "" $insertion]
  figure ${clock_name}_sinks [llength $all]
  figure ${clock_name}_insertion [format %.1f $insertion]
  figure ${clock_name}_spread [format %.1f $spread]
  lappend measured $clock_name
}

# skew on timed paths
# report_clock_skew -clocks fails in this OpenSTA build, so every clock is reported at once and
# the report is split by clock. Its figure includes the clock uncertainty, so the skew here is
# taken from the latencies and CRPR alone.
set path_skew {}
set checks {}
if {[llength $measured] > 0} {
  set checks {setup hold}
}
foreach check $checks {
  set text [captured [list report_clock_skew -$check -digits 2] 0]
  puts $summary "\n$text"
  foreach line [split $text "\n"] {
    if {[regexp {^Clock (\S+)$} $line -> clock_name]} {
      set latencies {}
    } elseif {[regexp {^\s*(-?[0-9.]+) (source latency|target latency|CRPR)} $line -> value term]} {
      dict set latencies $term $value
    } elseif {[regexp {skew$} $line]} {
      if {[dict size $latencies] != 3} {
        error "clock tree: report_clock_skew -$check for $clock_name could not be read"
      }
      set skew [expr {abs([tcl::mathop::+ {*}[dict values $latencies]])}]
      if {![dict exists $path_skew $clock_name] || $skew > [dict get $path_skew $clock_name]} {
        dict set path_skew $clock_name $skew
      }
    }
  }
}
foreach clock_name $measured {
  if {![dict exists $path_skew $clock_name]} {
    error "clock tree: report_clock_skew gave nothing for $clock_name"
  }
  figure ${clock_name}_path_skew [format %.1f [dict get $path_skew $clock_name]]
}

close $summary
puts $figures "complete"
close $figures
