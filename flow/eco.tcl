set flow_dir [file dirname [info script]]
set input_db $::env(RESULTS_DIR)/8_route.odb
source $flow_dir/load.tcl
source $flow_dir/corners.tcl
source $flow_dir/common.tcl
source $flow_dir/reports.tcl

# The constraints are read on the extraction, since the register that
# stands for the mean clock arrival is picked as they are read.
set ::clock_tree_built 1
read_spef $results/8_route.spef
read_constraints $::env(SDC_FILE)

# LIMITS
# The case analysis on the scan enable leaves its nets without a slew in the
# timer, so limits are read with it lifted for the moment. A level may also
# hold slew to a tighter limit (eco_max_slew, ps) where sign-off's extraction
# reads slower edges than the flow's.
if {[info exists eco_max_slew]} {
  set_max_transition $eco_max_slew [current_design]
}

proc read_limits {file} {
  set port [get_ports $::scan_enable_port]
  unset_case_analysis $port
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
  set_case_analysis 0 $port
}

# MISSES
# The routed design is timed on its own extraction. Setup at the slow corner,
# hold at both and the electrical limits decide whether a round is needed.
# A level may ask setup at the slow corner to keep a floor (eco_setup_target,
# ps) where sign-off's extraction reads its paths slower than the flow's.
proc misses {} {
  set found {}
  foreach name {slow fast} {
    set scene [sta::find_scene $name]
    foreach {check side} {setup max hold min} {
      if {$check eq "setup" && $name eq "fast"} continue
      set worst [expr {1e12 * [sta::worst_slack_scene $scene $side]}]
      set floor 0
      if {$check eq "setup" && [info exists ::eco_setup_target]} {
        set floor $::eco_setup_target
      }
      if {$worst < $floor} {
        lappend found "$check at $name [format %.1f $worst] ps"
      }
    }
  }
  global results
  read_limits $results/eco_limits.rpt
  set channel [open $results/eco_limits.rpt]
  set limits [string trim [read $channel]]
  close $channel
  if {$limits ne ""} {
    lappend found "electrical limits"
  }
  return $found
}

# ELECTRICAL LIMITS
# Only the driver of each net that breaks a limit on its extracted wires is
# sized up, one drive step at a time within its own kind and threshold
# voltage. A full repair_design here buffers again from global routes: at
# the top it took one slew miss for 112 and put 747 buffers into 721 nets,
# which the router could not close.
proc size_up_drivers {} {
  global results
  set sized 0
  for {set round 0} {$round < 8} {incr round} {
    read_limits $results/eco_limits_round.rpt
    set channel [open $results/eco_limits_round.rpt]
    set text [read $channel]
    close $channel
    set drivers {}
    foreach line [split $text "\n"] {
      if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
      set pin [get_pins -quiet $name]
      if {[llength $pin] == 0} continue
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
      }
    }
    if {[dict size $drivers] == 0} break
    set changed 0
    foreach name [dict keys $drivers] {
      set master [get_property [get_cells $name] ref_name]
      if {![regexp {^(BUF|INV)x(\d+)[a-z]*(_ASAP7_75t_\w+)$} $master -> kind drive suffix]} {
        puts "eco: driver $name ($master) is no buffer or inverter and is left as it is"
        continue
      }
      set larger {}
      foreach cell [get_lib_cells */${kind}x*$suffix] {
        set cell_name [get_name $cell]
        if {$cell_name in $::dont_use} continue
        if {![regexp "^${kind}x(\\d+)\[a-z\]*${suffix}\$" $cell_name -> size] || $size <= $drive} continue
        lappend larger [list $size $cell_name]
      }
      if {[llength $larger] == 0} {
        puts "eco: driver $name ($master) has no larger size"
        continue
      }
      set next [lindex [lsort -integer -index 0 $larger] 0 1]
      replace_cell [get_cells $name] [lindex [get_lib_cells */$next] 0]
      puts "eco: $name sized from $master to $next"
      incr sized
      incr changed
    }
    if {!$changed} break
  }
  file delete $results/eco_limits_round.rpt
  puts "eco: $sized driver sizes changed for electrical limits"
}

# HOLD BUFFER RECOVERY
# Hold repair on the global routes pads each path against that stage's
# clock tree and the register that then stands for the mean, and on the
# routed design many of those buffers leave tens of ps of hold to spare. A
# hold buffer goes when its path keeps the hold margin at both corners
# without it, taking its own delay on the worst path through it, with the
# timing updated after each removal. Buffers on paths from or to a port
# stay, because the hold of a port path follows the register that stands
# for the mean, which the flow picks anew with each extraction. Buffers on
# paths from or to a macro or a partition stay too: there the hold check or
# the clock-to-output comes from a table that follows the slew, and on the
# 1.2 GHz top a partition input so recovered missed by 17.6 ps once the
# design was extracted again.
proc fixed_end {pin} {
  if {[$pin is_top_level_port]} {
    return 1
  }
  set ref [get_property [get_cells -of_objects $pin] ref_name]
  return [expr {![string match *_ASAP7_75t_* $ref]}]
}

proc hold_surplus {inst} {
  set input [get_pins [get_full_name $inst]/A]
  set output [get_pins [get_full_name $inst]/Y]
  set surplus 1e9
  foreach scene {slow fast} {
    set paths [find_timing_paths -path_delay min -scene $scene -through $output -group_path_count 1]
    if {[llength $paths] == 0} {
      return -1e9
    }
    set path [lindex $paths 0]
    if {[fixed_end [get_property $path startpoint]] || [fixed_end [get_property $path endpoint]]} {
      return -1e9
    }
    set arrivals {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {$pin eq $input || $pin eq $output} {
        lappend arrivals [get_property $point arrival]
      }
    }
    if {[llength $arrivals] != 2} {
      return -1e9
    }
    set delay [expr {[lindex $arrivals 1] - [lindex $arrivals 0]}]
    set left [expr {[get_property $path slack] - $delay - $::hold_margin}]
    if {$left < $surplus} {
      set surplus $left
    }
  }
  return $surplus
}

set hold_guard 3.0
set candidates {}
foreach inst [get_cells -quiet hold*] {
  set surplus [hold_surplus $inst]
  if {$surplus > $hold_guard} {
    lappend candidates [list [get_full_name $inst] $surplus]
  }
}
puts "eco: [llength $candidates] hold buffers with more than $hold_guard ps to spare"

# Only the nets of the buffers taken out are routed again, and the design
# is extracted anew before the misses are read. The round's repair works on
# global route estimates, which pad the routed design again where it has no
# miss.
if {[llength $candidates]} {
  stage_report eco_recovery_before
  set block [ord::get_db_block]
  global_route -start_incremental
  set recovered 0
  set recovered_nets {}
  foreach candidate [lsort -real -decreasing -index 1 $candidates] {
    set name [lindex $candidate 0]
    set inst [get_cells -quiet $name]
    if {[llength $inst] != 1 || [hold_surplus $inst] <= $hold_guard} continue
    set nets {}
    foreach pin {A Y} {
      lappend nets [get_full_name [get_nets -of_objects [get_pins $name/$pin]]]
    }
    # An empty or unmatched list would take out every buffer.
    remove_buffers $name
    if {[llength [get_cells -quiet $name]]} continue
    lappend recovered_nets {*}$nets
    incr recovered
  }
  set rerouted 0
  foreach name [lsort -unique $recovered_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
  puts "eco: $recovered hold buffers taken out, $rerouted nets routed again"
  global_route -end_incremental
  detailed_placement
  check_placement -verbose
  detailed_route -output_drc $results/eco_recovery_drc.rpt -verbose 1
  set channel [open $results/eco_recovery_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  if {$violations} {
    error "$violations router violations after the hold buffer recovery, see $results/eco_recovery_drc.rpt"
  }
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $results/9_recovery.spef
  read_spef $results/9_recovery.spef
  read_constraints $::env(SDC_FILE)
}

set before [misses]
stage_report eco_before
if {[llength $before] == 0 && [llength $candidates]} {
  puts "eco: routed design meets timing and limits after the recovery"
  write_db $results/9_eco.odb
  write_def $results/9_eco.def
  file copy -force $results/9_recovery.spef $results/9_eco.spef
  stage_report eco
} elseif {[llength $before] == 0} {
  puts "eco: routed design meets timing and limits, database kept as it is"
  file copy -force $results/8_route.odb $results/9_eco.odb
  file copy -force $results/8_route.def $results/9_eco.def
  file copy -force $results/8_route.spef $results/9_eco.spef
  file mtime $results/9_eco.odb [clock seconds]
} else {
  if {[llength $before]} {
    puts "eco: [join $before {, }]"
  }

  # ROUND
  # Cells that repair adds, resizes or moves are found against a record of the
  # routed design, and the wires of their nets are taken out for the router.
  set block [ord::get_db_block]
  set placed {}
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }

  # Only the checks that miss on the extraction are repaired, since the
  # round's repair works on global route estimates and pads paths that the
  # extraction already holds.
  global_route -start_incremental
  size_up_drivers
  if {[string match "*setup at*" $before]} {
    set target $setup_margin
    if {[info exists eco_setup_target] && $eco_setup_target > $target} {
      set target $eco_setup_target
    }
    repair_timing -setup -setup_margin $target
  }
  if {[string match "*hold at*" $before]} {
    repair_timing -hold -hold_margin $hold_margin
  }
  buffer_ports -inputs -buffer_cell $port_buffer
  detailed_placement
  global_connect

  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $placed $name] && [dict get $placed $name] eq $now} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [dict size $touched] nets routed again"
  global_route -end_incremental
  check_placement -verbose

  detailed_route -output_drc $results/eco_drc.rpt -verbose 1
  set channel [open $results/eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  puts "eco: $violations router violations"
  if {$violations} {
    error "$violations router violations, see $results/eco_drc.rpt"
  }

  write_db $results/9_eco.odb
  write_def $results/9_eco.def

  # REPORTS
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $results/9_eco.spef
  read_spef $results/9_eco.spef
  read_constraints $::env(SDC_FILE)
  stage_report eco
  set after [misses]
  if {[llength $after]} {
    puts "eco: still missed, [join $after {, }]"
  }
}
