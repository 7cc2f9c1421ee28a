# SETUP UNCERTAINTY
# The partition's constraints take the same uncertainty as the top's.
set channel [open $::env(BOUNDARY_SDC)]
set text [read $channel]
close $channel
if {![regexp {set_clock_uncertainty\s+-setup\s+([0-9.]+)} $text -> setup_uncertainty]} {
  fail "no setup uncertainty in $::env(BOUNDARY_SDC)"
}
set period [get_property [get_clocks core_clk] period]

# INPUTS
# For each pin group of every partition: the latest arrival at the partition
# pins, from the mean clock arrival at that partition's registers. The
# partition's largest input delay of the group must cover it with the margin.
# The top's functional constraints make setup from and to its core scan
# ports false, so the scan pins are listed unchecked.
set setup_false_groups {scan}

foreach {group patterns} $input_groups {
  if {$group in $setup_false_groups} {
    lappend lines [format "input %-14s setup false at the top, maximum not checked" $group]
    continue
  }
  set maximum [group_budget input_max $group $patterns]
  set latest ""
  set pins 0
  foreach partition $partitions {
    set name [get_full_name $partition]
    set mean [expr {[clock_arrival [get_pins $name/core_clk]] + $partition_mean}]
    foreach pattern $patterns {
      foreach pin [get_pins $name/$pattern] {
        set arrival [max_arrival $pin]
        if {$arrival eq ""} {
          fail "[get_full_name $pin] has no arrival"
        }
        incr pins
        set at_pin [expr {$arrival - $mean}]
        if {$latest eq "" || $at_pin > $latest} {
          set latest $at_pin
          set latest_name [get_full_name $pin]
        }
      }
    }
  }
  lappend lines [format "input %-14s %4d pins: pin at most %6.1f ps (%s), maximum input delay %s ps" \
    $group $pins $latest $latest_name $maximum]
  if {$maximum - $latest < $margin} {
    lappend faults [format "%s pins arrive %.1f ps after the mean, more than their maximum input delay of %s ps less %s ps of margin" \
      $group $latest $maximum $margin]
  }
}

# OUTPUTS
# For each output group: the output delay that the top asks of the pins, the
# period less the setup uncertainty and the top's required time at the pin
# from the partition's mean. The partition's largest output delay of the
# group must cover it with the margin.
proc required_time {pin} {
  set required ""
  foreach edge {rise fall} {
    set arrival [get_property $pin arrival_max_$edge]
    set slack [get_property $pin slack_max_$edge]
    if {$arrival eq "" || $slack eq "" || abs($arrival) > 1e6 || abs($slack) > 1e6} {
      continue
    }
    set time [expr {$arrival + $slack}]
    if {$required eq "" || $time < $required} {
      set required $time
    }
  }
  return $required
}

foreach {group patterns} [concat $output_groups $port_output_groups] {
  if {$group in $setup_false_groups} {
    lappend lines [format "output %-13s setup false at the top, maximum not checked" $group]
    continue
  }
  set maximum [group_budget output_max $group $patterns]
  set largest ""
  set pins 0
  set constant 0
  foreach partition $partitions {
    set name [get_full_name $partition]
    set mean [expr {[clock_arrival [get_pins $name/core_clk]] + $partition_mean}]
    foreach pattern $patterns {
      foreach pin [get_pins $name/$pattern] {
        set required [required_time $pin]
        if {$required eq ""} {
          incr constant
          continue
        }
        incr pins
        set asked [expr {$period - $setup_uncertainty - ($required - $mean)}]
        if {$largest eq "" || $asked > $largest} {
          set largest $asked
          set largest_name [get_full_name $pin]
        }
      }
    }
  }
  if {$largest eq ""} {
    fail "no output pin of group $group has a required time"
  }
  lappend lines [format "output %-13s %4d pins: output delay asked at most %6.1f ps (%s), maximum output delay %s ps, %d constant pins left out" \
    $group $pins $largest $largest_name $maximum $constant]
  if {$maximum - $largest < $margin} {
    lappend faults [format "%s pins are asked for an output delay of %.1f ps, more than their maximum output delay of %s ps less %s ps of margin" \
      $group $largest $maximum $margin]
  }
}
