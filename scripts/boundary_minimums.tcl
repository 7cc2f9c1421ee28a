# INPUTS
# For each pin group of every partition: the launch at the driving register's
# output and the arrival at the partition pin, both from the mean clock
# arrival at that partition's registers. The first is the least that any wire
# could give, the second what the top's wires and buffers give.
foreach {group patterns} $input_groups {
  set minimum ""
  foreach pattern $patterns {
    if {![dict exists $minimums $pattern]} {
      fail "the partition's constraints give $pattern no minimum input delay"
    }
    set value [dict get $minimums $pattern]
    if {$minimum eq "" || $value > $minimum} {
      set minimum $value
    }
  }
  set least_launch ""
  set least_clock ""
  set least_pin ""
  set pins 0
  set unregistered 0
  set from_ports 0
  foreach partition $partitions {
    set name [get_full_name $partition]
    set mean [expr {[min_arrival [get_pins $name/core_clk]] + $partition_mean}]
    foreach pattern $patterns {
      foreach pin [get_pins $name/$pattern] {
        incr pins
        set arrival [min_arrival $pin]
        set register [driving_register $pin]
        if {$register eq "" && [llength [driving_port $pin]] == 1 && $arrival ne ""} {
          incr from_ports
        } elseif {$register eq "" || $arrival eq ""} {
          incr unregistered
          continue
        } else {
          set launch [expr {[min_arrival $register] - $mean}]
          set clock [expr {[get_property [clock_pin_of $register] arrival_min_rise] - $mean}]
          if {$least_clock eq "" || $clock < $least_clock} {
            set least_clock $clock
          }
          if {$least_launch eq "" || $launch < $least_launch} {
            set least_launch $launch
            set launch_pin [get_full_name $pin]
          }
        }
        set at_pin [expr {$arrival - $mean}]
        if {$least_pin eq "" || $at_pin < $least_pin} {
          set least_pin $at_pin
          set least_pin_name [get_full_name $pin]
        }
      }
    }
  }
  if {$unregistered} {
    fail "$unregistered of $pins $group input pins have no register behind buffers and inverters"
  }
  if {$from_ports == $pins} {
    lappend lines [format "input %-14s %4d pins: driven by ports of the top, pin at least %6.1f ps (%s), minimum input delay %s ps" \
      $group $pins $least_pin $least_pin_name $minimum]
  } elseif {$from_ports == 0} {
    lappend lines [format "input %-14s %4d pins: register clock at least %6.1f ps, register output at least %6.1f ps (%s), pin at least %6.1f ps (%s), minimum input delay %s ps" \
      $group $pins $least_clock $least_launch $launch_pin $least_pin $least_pin_name $minimum]
  } else {
    fail "$from_ports of $pins $group input pins are driven by ports, the others by registers"
  }
  if {$least_pin - $minimum < $margin} {
    lappend faults [format "%s pins switch %.1f ps after the mean, less than their minimum input delay of %s ps and %s ps of margin" \
      $group $least_pin $minimum $margin]
  }
}

# OUTPUTS
# For each output group: the capture clock at the registers that the pins
# reach, from the mean clock arrival at the partition's registers, the
# least time from the pin to those registers, and the latest time until
# which the top's hold checks need the pins to stay. The partition's own
# hold check holds its pins for the hold uncertainty less its minimum output
# delay after the mean, which must cover that time with the margin.
set channel [open $::env(BOUNDARY_SDC)]
set text [read $channel]
close $channel
if {![regexp {set_clock_uncertainty\s+-hold\s+([0-9.]+)} $text -> hold_uncertainty]} {
  fail "no hold uncertainty in $::env(BOUNDARY_SDC)"
}

proc hold_required {pin} {
  set required ""
  foreach edge {rise fall} {
    set arrival [get_property $pin arrival_min_$edge]
    set slack [get_property $pin slack_min_$edge]
    if {$arrival eq "" || $slack eq "" || abs($arrival) > 1e6 || abs($slack) > 1e6} {
      continue
    }
    set time [expr {$arrival - $slack}]
    if {$required eq "" || $time > $required} {
      set required $time
    }
  }
  return $required
}

# The speed grades' constraints give each output group its minimum on a line
# of its own (BOUNDARY_OUTPUT_MINIMUMS = 1). The main build's give every
# output 0 on one line, and its report lists the outputs' hold unchecked.
set check_output_minimums [expr {[info exists ::env(BOUNDARY_OUTPUT_MINIMUMS)] && $::env(BOUNDARY_OUTPUT_MINIMUMS)}]

foreach {group patterns} $output_groups {
  set minimum 0
  if {$check_output_minimums} {
    set minimum [group_budget output_min $group $patterns]
  }
  set latest_hold ""
  set unloaded 0
  set latest_capture ""
  set least_wire ""
  set pins 0
  set constant 0
  foreach partition $partitions {
    set name [get_full_name $partition]
    set mean [expr {[min_arrival [get_pins $name/core_clk]] + $partition_mean}]
    foreach pattern $patterns {
      foreach pin [get_pins $name/$pattern] {
        set registers [loading_registers $pin]
        set arrival [min_arrival $pin]
        if {$arrival eq ""} {
          incr constant
          continue
        }
        set required [hold_required $pin]
        if {$required eq "" && [llength $registers] == 0} {
          incr unloaded
          continue
        }
        if {$required eq ""} {
          fail "[get_full_name $pin] has no hold requirement at the top"
        }
        incr pins
        if {$latest_hold eq "" || $required - $mean > $latest_hold} {
          set latest_hold [expr {$required - $mean}]
          set latest_hold_name [get_full_name $pin]
        }
        foreach register $registers {
          set capture [expr {[clock_arrival [clock_pin_of $register]] - $mean}]
          set path [find_timing_paths -through $pin -to $register -path_delay min -group_path_count 1]
          if {[llength $path] != 1} {
            fail "no path from [get_full_name $pin] to [get_full_name $register]"
          }
          set wire [expr {[get_property $path arrival] - $arrival}]
          if {$latest_capture eq "" || $capture > $latest_capture} {
            set latest_capture $capture
          }
          if {$least_wire eq "" || $wire < $least_wire} {
            set least_wire $wire
          }
        }
      }
    }
  }
  if {$latest_capture eq ""} {
    fail "no output pin of group $group reaches a register of the top"
  }
  if {!$check_output_minimums} {
    lappend lines [format "output %-13s %4d pins: capture clock at most %6.1f ps, pin to register at least %6.1f ps, held until %6.1f ps (%s), not held to a minimum output delay, %d constant and %d unread pins left out" \
      $group $pins $latest_capture $least_wire $latest_hold $latest_hold_name $constant $unloaded]
    continue
  }
  set held [expr {$hold_uncertainty - $minimum}]
  lappend lines [format "output %-13s %4d pins: capture clock at most %6.1f ps, pin to register at least %6.1f ps, held until %6.1f ps (%s), minimum output delay %s ps holds them %.1f ps, %d constant and %d unread pins left out" \
    $group $pins $latest_capture $least_wire $latest_hold $latest_hold_name $minimum $held $constant $unloaded]
  if {$held - $latest_hold < $margin} {
    lappend faults [format "%s pins must hold until %.1f ps after the mean, and their minimum output delay of %s ps holds them %.1f ps, less than that and %s ps of margin" \
      $group $latest_hold $minimum $held $margin]
  }
}
