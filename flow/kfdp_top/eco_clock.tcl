# trunk balance on the routed wires
# The tree's taps are balanced on placement parasitics. On routed wires the eight taps no longer
# switch together (on the global routes of the 82ef91c build the west taps ran about 40 ps ahead
# of the east ones at SS), and the hold misses between registers of different taps come from that
# difference. Here each tap's registers' mean clock arrival is read at both corners on the
# extraction of the routed database, and every tap whose registers run ahead of the latest tap's
# gets a chain of buffers in front of its tap buffer, chosen stage by stage among the clock
# buffers for the least remaining error over both corners. The chain's nets and the tap's input
# net are routed again with the hold buffers. The mean of a tap counts the top's registers whose
# clock passes through it; SRAMs and clock gates follow their tap.
set balance_masters {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L
  BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set balance_stages 6
set balance_tolerance 4.0
set balance_gain 2.0

proc summarize_balance {line} {
  tee -quiet -append -file $::env(BUILD_DIR)/reports/eco_summary.txt [list puts $line]
}

# the tap whose buffer a clock pin's path passes through, or "" for pins off the trunk
proc tap_of_net {net} {
  set name [$net getName]
  if {[dict exists $::tap_of $name]} {
    return [dict get $::tap_of $name]
  }
  set tap ""
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[regexp {^clock_trunk_3_[0-9]+$} [$inst getName]]} {
      set tap [$inst getName]
    } else {
      foreach input {A CLK} {
        set pin [$inst findITerm $input]
        if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
          set tap [tap_of_net [$pin getNet]]
          break
        }
      }
    }
  }
  dict set ::tap_of $name $tap
  return $tap
}

# every top register's clock pin by tap
proc tap_registers {} {
  set ::tap_of {}
  set registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]]} continue
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    set tap [tap_of_net [$pin getNet]]
    if {$tap ne ""} {
      dict lappend registers $tap "[$inst getName]/CLK"
    }
  }
  return $registers
}

proc clock_arrival {pin corner} {
  set property [expr {$corner eq "slow" ? "arrival_max_rise" : "arrival_min_rise"}]
  set arrival [get_property [get_pins $pin] $property]
  if {![string is double -strict $arrival] || $arrival <= 0 || $arrival > 1e5} {
    error "no clock arrival at $pin: $arrival"
  }
  return $arrival
}

proc mean_arrival {pins corner} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_arrival $pin $corner]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc tap_means {registers} {
  set means {}
  dict for {tap pins} $registers {
    dict set means $tap [list [mean_arrival $pins slow] [mean_arrival $pins fast]]
  }
  return $means
}

# the error of a tap against the wanted shift at both corners, from its buffer's output
# The chain's first buffer takes the tap's place on the input net, whose extracted wire has no
# node for the new pin, so the timer reads that pin at the driver, without the wire's delay. The
# wire comes back when the net is routed again, and its delay at the tap's old pin is added.
proc shift_error {tap start wire wanted} {
  set error 0.0
  foreach corner {slow fast} index {0 1} {
    set shift [expr {[clock_arrival $tap/Y $corner] - [lindex $start $index] + [lindex $wire $index]}]
    set error [expr {max($error, abs([lindex $wanted $index] - $shift))}]
  }
  return $error
}

proc balance_taps {} {
  set block [ord::get_db_block]
  set registers [tap_registers]
  if {[dict size $registers] == 0} {
    error "trunk balance: no register hangs on a tap"
  }
  set means [tap_means $registers]
  set latest {0.0 0.0}
  dict for {tap mean} $means {
    set latest [lmap a $latest b $mean {expr {max($a, $b)}}]
  }
  summarize_balance [format "trunk balance: latest tap mean %.1f ps at SS, %.1f ps at FF" {*}$latest]
  set inserted {}
  dict for {tap mean} $means {
    set wanted [lmap a $latest b $mean {expr {$a - $b}}]
    set start [list [clock_arrival $tap/Y slow] [clock_arrival $tap/Y fast]]
    set inst [$block findInst $tap]
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    set driver_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    set wire [lmap corner {slow fast} {expr {[clock_arrival $tap/A $corner] - [clock_arrival $driver_pin $corner]}}]
    set error [shift_error $tap $start $wire $wanted]
    set chain {}
    lassign [$inst getLocation] x y
    for {set stage 0} {$stage < $::balance_stages && $error > $::balance_tolerance} {incr stage} {
      # a buffer between the tap's input net and the front of the chain
      set front [expr {[llength $chain] ? [lindex $chain end] : $inst}]
      set input [$front findITerm A]
      set net [$input getNet]
      # The trunk's nets are held from repair, and the hold is lifted while the chain is edited.
      set held [$net isDoNotTouch]
      $net setDoNotTouch 0
      set name ${tap}_balance_$stage
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::balance_masters 0]] $name]
      set output [odb::dbNet_create $block ${name}_net]
      if {$buffer eq "NULL" || $output eq "NULL"} {
        error "trunk balance: $name exists already"
      }
      $output setSigType CLOCK
      $input disconnect
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      $input connect $output
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set best {}
      foreach master $::balance_masters {
        $buffer swapMaster [[ord::get_db] findMaster $master]
        set trial [shift_error $tap $start $wire $wanted]
        if {$best eq {} || $trial < [lindex $best 1]} {
          set best [list $master $trial]
        }
      }
      if {[lindex $best 1] > $error - $::balance_gain} {
        # no buffer gains enough: the stage comes out again
        $input disconnect
        [$buffer findITerm A] disconnect
        [$buffer findITerm Y] disconnect
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        $input connect $net
        $net setDoNotTouch $held
        break
      }
      $buffer swapMaster [[ord::get_db] findMaster [lindex $best 0]]
      $net setDoNotTouch $held
      $output setDoNotTouch $held
      set error [lindex $best 1]
      lappend chain $buffer
      dict set ::changed_nets [$net getName] $net
      dict set ::changed_nets [$output getName] $output
      lappend ::eco_cells $buffer
    }
    set masters [lmap buffer $chain {regsub {_ASAP7_75t_L$} [[$buffer getMaster] getName] {}}]
    summarize_balance [format "  %s: %d registers, mean %.1f ps at SS and %.1f ps at FF, wanted +%.1f and +%.1f ps, input wire %.1f and %.1f ps, chain {%s}, left %.1f ps" \
      $tap [llength [dict get $registers $tap]] {*}$mean {*}$wanted {*}$wire [join $masters " "] $error]
    lappend inserted {*}$chain
  }
  # These means lack the input wire of each tap that got a chain, until it is routed again.
  set after [tap_means $registers]
  dict for {tap mean} $after {
    summarize_balance [format "  %s after, without a chained tap's input wire: mean %.1f ps at SS, %.1f ps at FF" $tap {*}$mean]
  }
  summarize_balance "trunk balance: [llength $inserted] buffers"
}

balance_taps
