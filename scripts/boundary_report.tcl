set platform $::env(PLATFORM_DIR)
set corner $::env(BOUNDARY_CORNER)
set check "boundary_report $corner"

proc fail {text} {
  global check
  puts "$check: FAIL: $text"
  exit 1
}

# PARTITION CLOCK
# The partition's port budgets count from the mean clock arrival at its
# registers, which its own clock report gives for this corner.
if {![file readable $::env(BOUNDARY_PARTITION_CLOCKS)]} {
  fail "$::env(BOUNDARY_PARTITION_CLOCKS) not found"
}
set channel [open $::env(BOUNDARY_PARTITION_CLOCKS)]
set text [read $channel]
close $channel
set pattern [format {filter_partition %s: core_clk: \d+ registers, insertion delay [0-9.]+ to [0-9.]+ ps \(mean ([0-9.]+)\)} $corner]
if {![regexp $pattern $text -> partition_mean]} {
  fail "no mean insertion delay of core_clk at $corner in $::env(BOUNDARY_PARTITION_CLOCKS)"
}

# PARTITION MINIMUMS
# The least input delay that the partition's constraints give each port.
if {![file readable $::env(BOUNDARY_PARTITION_SDC)]} {
  fail "$::env(BOUNDARY_PARTITION_SDC) not found"
}
set channel [open $::env(BOUNDARY_PARTITION_SDC)]
set minimums {}
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*set_input_delay\s.*-min\s+([0-9.]+)\s+\[get_ports\s+\{([^\}]*)\}\]} $line -> value patterns]} {
    foreach pattern $patterns {
      dict set minimums $pattern $value
    }
  }
}
close $channel
set margin $::env(BOUNDARY_MARGIN_PS)

foreach file [concat $::env(BOUNDARY_LEFS) $::env(BOUNDARY_LIBERTY) [list $::env(BOUNDARY_DEF) $::env(BOUNDARY_SDC) \
    $::env(BOUNDARY_SPEF)]] {
  if {![file readable $file]} {
    fail "$file not found"
  }
}

# LAYOUT
foreach lef $::env(BOUNDARY_LEFS) {
  read_lef $lef
}
foreach library $::env(BOUNDARY_LIBERTY) {
  read_liberty $library
}
read_def $::env(BOUNDARY_DEF)
read_sdc $::env(BOUNDARY_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(BOUNDARY_SPEF)

proc min_arrival {pin} {
  set rise [get_property $pin arrival_min_rise]
  set fall [get_property $pin arrival_min_fall]
  if {$rise eq "" || $fall eq "" || $rise > 1e6 || $fall > 1e6} {
    return ""
  }
  expr {min($rise, $fall)}
}

proc clock_arrival {pin} {
  get_property $pin arrival_max_rise
}

# The register whose output reaches a pin through buffers and inverters
# alone, or an empty string where a gate lies between.
proc driving_register {pin} {
  for {set step 0} {$step < 64} {incr step} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    if {[get_property $cell is_sequential]} {
      return $driver
    }
    if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
      return ""
    }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
  return ""
}

# The registers that a pin reaches through eight gates at most.
proc loading_registers {pin} {
  set found {}
  set nets [list [list [get_nets -of_objects $pin] 0]]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net depth
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      set name [get_full_name $cell]
      if {[get_property $cell is_sequential]} {
        lappend found $load
      } elseif {$depth < 8 && ![dict exists $seen $name] && ![get_property [get_lib_cells -of_objects $cell] is_macro]} {
        dict set seen $name 1
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          lappend nets [list [get_nets -of_objects $output] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}

proc clock_pin_of {pin} {
  get_pins -of_objects [get_cells -of_objects $pin] -filter "is_clock"
}

# INPUTS
# For each pin group of every partition: the launch at the driving register's
# output and the arrival at the partition pin, both from the mean clock
# arrival at that partition's registers. The first is the least that any wire
# could give, the second what the top's wires and buffers give.
set input_groups {
  pixel {pix_valid pix_data[*]}
  fill {fill_row[*] fill_texel[*]}
  fill_valid {fill_valid}
  configuration {cfg_format_enable[*] cfg_nan_policy}
  reset {core_rst_n}
}
set output_groups {
  result {res_valid res_quad[*] res_data[*]}
  credits {pix_credit fill_credit}
  status {stat_conflict}
}
set partitions [get_cells -filter "ref_name == filter_partition"]
if {[llength $partitions] != 4} {
  fail "[llength $partitions] partitions found, expected 4"
}

set lines {}
set faults {}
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
  foreach partition $partitions {
    set name [get_full_name $partition]
    set mean [expr {[min_arrival [get_pins $name/core_clk]] + $partition_mean}]
    foreach pattern $patterns {
      foreach pin [get_pins $name/$pattern] {
        incr pins
        set arrival [min_arrival $pin]
        set register [driving_register $pin]
        if {$register eq "" || $arrival eq ""} {
          incr unregistered
          continue
        }
        set launch [expr {[min_arrival $register] - $mean}]
        set clock [expr {[get_property [clock_pin_of $register] arrival_min_rise] - $mean}]
        if {$least_clock eq "" || $clock < $least_clock} {
          set least_clock $clock
        }
        set at_pin [expr {$arrival - $mean}]
        if {$least_launch eq "" || $launch < $least_launch} {
          set least_launch $launch
          set launch_pin [get_full_name $pin]
        }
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
  lappend lines [format "input %-14s %4d pins: register clock at least %6.1f ps, register output at least %6.1f ps (%s), pin at least %6.1f ps (%s), minimum input delay %s ps" \
    $group $pins $least_clock $least_launch $launch_pin $least_pin $least_pin_name $minimum]
  if {$least_pin - $minimum < $margin} {
    lappend faults [format "%s pins switch %.1f ps after the mean, less than their minimum input delay of %s ps and %s ps of margin" \
      $group $least_pin $minimum $margin]
  }
}

# OUTPUTS
# For each output group: the capture clock at the registers that the pins
# reach, from the mean clock arrival at the partition's registers, and the
# least time from the pin to those registers.
foreach {group patterns} $output_groups {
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
        incr pins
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
  lappend lines [format "output %-13s %4d pins: capture clock at most %6.1f ps, pin to register at least %6.1f ps, %d constant pins left out" \
    $group $pins $latest_capture $least_wire $constant]
}

set channel [open $::env(BOUNDARY_REPORT) w]
puts $channel "$check: partition mean register insertion $partition_mean ps"
puts "$check: partition mean register insertion $partition_mean ps"
foreach line $lines {
  puts $channel "$check: $line"
  puts "$check: $line"
}
close $channel
foreach fault $faults {
  puts "$check: FAIL: $fault"
}
if {[llength $faults]} {
  exit 1
}
puts "$check: PASS"
