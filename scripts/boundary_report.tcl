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
set pattern [format {filter_partition\S* %s: core_clk: \d+ registers, insertion delay [0-9.]+ to [0-9.]+ ps \(mean ([0-9.]+)\)} $corner]
if {![regexp $pattern $text -> partition_mean]} {
  fail "no mean insertion delay of core_clk at $corner in $::env(BOUNDARY_PARTITION_CLOCKS)"
}

# PARTITION BUDGETS
# The input and output delays that the partition's constraints give each
# port. At FF the least input delays are checked, at SS the largest input
# and output delays, each read from a line that names its ports.
if {![file readable $::env(BOUNDARY_PARTITION_SDC)]} {
  fail "$::env(BOUNDARY_PARTITION_SDC) not found"
}
set channel [open $::env(BOUNDARY_PARTITION_SDC)]
set budgets {input_min {} input_max {} output_max {}}
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*set_(input|output)_delay\s.*-(min|max)\s+(-?[0-9.]+)\s+\[get_ports\s+\{([^\}]*)\}\]} $line -> direction bound value patterns]} {
    foreach pattern $patterns {
      dict set budgets ${direction}_$bound $pattern $value
    }
  }
}
close $channel
set minimums [dict get $budgets input_min]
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
# The tree stands, so port delays count from the register that stands for
# the mean clock arrival, as sign-off reads them.
set ::clock_tree_built 1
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

# The input port of the top that reaches a pin through buffers and inverters
# alone, or an empty string.
proc driving_port {pin} {
  for {set step 0} {$step < 64} {incr step} {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] == 0} {
      return [get_ports -quiet -of_objects $net -filter "direction == input"]
    }
    if {[llength $driver] != 1} {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
      return ""
    }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
  return ""
}

proc clock_pin_of {pin} {
  get_pins -of_objects [get_cells -of_objects $pin] -filter "is_clock"
}

# PIN GROUPS
set input_groups {
  pixel {pix_valid pix_data[*]}
  fill {fill_row[*] fill_texel[*]}
  fill_valid {fill_valid}
  configuration {cfg_format_enable[*] cfg_nan_policy}
  reset {core_rst_n}
  scan {scan_in[*]}
}
set output_groups {
  result {res_valid res_quad[*] res_data[*]}
  credits {pix_credit fill_credit}
  status {stat_conflict}
}

# Outputs that reach ports of the top rather than its registers, for the
# maximums alone.
set port_output_groups {
  scan {scan_out[*]}
}
set partitions [get_cells -filter "ref_name == filter_partition"]
if {[llength $partitions] != 4} {
  fail "[llength $partitions] partitions found, expected 4"
}

set lines {}
set faults {}

# The largest budget that the partition's constraints give a group's ports.
proc group_budget {kind group patterns} {
  global budgets
  set largest ""
  foreach pattern $patterns {
    if {![dict exists $budgets $kind $pattern]} {
      fail "the partition's constraints give $pattern no [string map {_ { }} $kind] delay on a line of its own"
    }
    set value [dict get $budgets $kind $pattern]
    if {$largest eq "" || $value > $largest} {
      set largest $value
    }
  }
  return $largest
}

proc max_arrival {pin} {
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if {$rise eq "" || $fall eq "" || $rise < -1e6 || $fall < -1e6} {
    return ""
  }
  expr {max($rise, $fall)}
}

# Minimums at FF, maximums at SS.
if {$corner eq "SS"} {
  source [file join [file dirname [info script]] boundary_maximums.tcl]
} else {
  source [file join [file dirname [info script]] boundary_minimums.tcl]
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
