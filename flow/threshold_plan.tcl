set flow_dir [file dirname [info script]]
set input_db $::env(RESULTS_DIR)/9_eco.odb
source $flow_dir/load.tcl
source $flow_dir/corners.tcl
source $flow_dir/common.tcl
source $flow_dir/reports.tcl
source $flow_dir/vt_swap.tcl

# The wires stand as routed, so the ECO stage's extraction serves, and the
# constraints are read on it as in the stages before.
set ::clock_tree_built 1
read_spef $results/9_eco.spef
read_constraints $::env(SDC_FILE)
if {[info exists eco_max_slew]} {
  set_max_transition $eco_max_slew [current_design]
}
stage_report threshold_before

proc worst_slack {scene side} {
  expr {1e12 * [sta::worst_slack_scene [sta::find_scene $scene] $side]}
}

proc limit_violations {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
}

# FLOORS
# A step may not take hold at either scene below where it stood or below the
# level's hold margin, whichever is lower, nor add slew or load violations.
set hold_floor_slow [expr {min([worst_slack slow min], $hold_margin)}]
set hold_floor_fast [expr {min([worst_slack fast min], $hold_margin)}]
set violations_before [limit_violations]

proc timing_holds {} {
  expr {[worst_slack slow min] >= $::hold_floor_slow
    && [worst_slack fast min] >= $::hold_floor_fast
    && [limit_violations] <= $::violations_before}
}

# SLVT COUNT
proc slvt_count {} {
  set count 0
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr count
    }
  }
  list $count $cells
}
lassign [slvt_count] slvt_cells all_cells
set slvt_limit [expr {int($slvt_cap_pct / 100.0 * $all_cells)}]

# STEPS DOWN
# A cell steps one flavor down (RVT to LVT, LVT to SLVT) to an approved
# master of the same footprint. Registers take LVT at most, since the
# approved list holds no SLVT flop, and the clock network keeps its cells.
set lower_vt {R L L SL}

proc lower_master {master} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> base vt]} {
    return ""
  }
  set name $base[dict get $::lower_vt $vt]
  if {$name in $::dont_use || [llength [get_lib_cells -quiet */$name]] == 0} {
    return ""
  }
  set target [[ord::get_db] findMaster $name]
  if {$target eq "NULL" || ![same_footprint $master $target]} {
    return ""
  }
  return $target
}

proc point_name {pin} {
  if {[get_property $pin is_port]} {
    return "port:[get_full_name $pin]"
  }
  get_full_name [get_cells -of_objects $pin]
}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# The cells of the class's setup paths under its target at the slow scene.
proc class_cells {start_patterns end_patterns target} {
  set cells {}
  set paths [find_timing_paths -path_delay max -scene slow -slack_max $target -group_path_count 100000 -endpoint_path_count 1]
  set count 0
  foreach path $paths {
    if {![matches [point_name [get_property $path startpoint]] $start_patterns]} continue
    if {![matches [point_name [get_property $path endpoint]] $end_patterns]} continue
    incr count
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {[llength $cell]} {
        dict set cells [get_full_name $cell] 1
      }
    }
  }
  list $count [dict keys $cells]
}

proc class_worst {start_patterns end_patterns} {
  set worst ""
  foreach path [find_timing_paths -path_delay max -scene slow -group_path_count 100000 -endpoint_path_count 1 -slack_max 200] {
    if {![matches [point_name [get_property $path startpoint]] $start_patterns]} continue
    if {![matches [point_name [get_property $path endpoint]] $end_patterns]} continue
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# HOLD
# A faster cell shortens hold paths too, so a cell whose pins keep less
# than twice the hold margin of hold slack stays as it is.
proc hold_slack {inst} {
  set worst 1e30
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# A set of steps is kept if the floors hold, else taken back and its halves
# tried alone, down to single cells.
proc step_down {items} {
  foreach item $items {
    lassign $item inst master lower
    $inst swapMaster $lower
  }
  if {[timing_holds]} {
    return $items
  }
  foreach item $items {
    lassign $item inst master lower
    $inst swapMaster $master
  }
  if {[llength $items] == 1} {
    return {}
  }
  set half [expr {[llength $items] / 2}]
  concat [step_down [lrange $items 0 [expr {$half - 1}]]] [step_down [lrange $items $half end]]
}

# Every pattern of the plan must name a port or an instance, so that a
# mistyped class stops the stage rather than step nothing.
proc pattern_matches {pattern} {
  if {[string match port:* $pattern]} {
    return [llength [get_ports -quiet [string range $pattern 5 end]]]
  }
  llength [get_cells -quiet $pattern]
}

foreach {class start_patterns end_patterns target} $threshold_plan {
  foreach pattern [concat $start_patterns $end_patterns] {
    if {[pattern_matches $pattern] == 0} {
      error "threshold: class $class, pattern $pattern matches no port or instance"
    }
  }
}

# PLAN
# Each class of the level's plan (threshold_plan in its settings: name,
# startpoint and endpoint patterns, target setup slack in ps) takes up to
# four rounds. A round steps every cell of the class's paths under the
# target down once, within the SLVT cap.
set rows {}
set stepped_cells {}
foreach {class start_patterns end_patterns target} $threshold_plan {
  set left($class) {}
  set before [class_worst $start_patterns $end_patterns]
  set to_lvt 0
  set to_slvt 0
  for {set round 1} {$round <= 4} {incr round} {
    lassign [class_cells $start_patterns $end_patterns $target] paths names
    if {$paths == 0} break
    set items {}
    set planned_slvt 0
    foreach name $names {
      set inst [[ord::get_db_block] findInst $name]
      if {$inst eq "NULL" || [$inst isDoNotTouch] || [[$inst getMaster] isBlock]} continue
      if {[on_clock_network $inst]} {
        dict incr left($class) "clock network"
        continue
      }
      if {[hold_slack $inst] < 2 * $hold_margin} {
        dict incr left($class) "hold slack under twice the margin"
        continue
      }
      set master [$inst getMaster]
      set lower [lower_master $master]
      if {$lower eq ""} {
        dict incr left($class) "no lower flavor"
        continue
      }
      if {[string match *_SL [$lower getName]]} {
        if {$slvt_cells + $planned_slvt >= $slvt_limit} {
          dict incr left($class) "SLVT cap"
          continue
        }
        incr planned_slvt
      }
      lappend items [list $inst $master $lower]
    }
    if {[llength $items] == 0} break
    set kept [step_down $items]
    foreach item $kept {
      lappend stepped_cells [[lindex $item 0] getName]
      if {[string match *_SL [[lindex $item 2] getName]]} {
        incr to_slvt
        incr slvt_cells
      } else {
        incr to_lvt
      }
    }
    puts "threshold: $class round $round, $paths paths under $target ps, [llength $kept] of [llength $items] cells stepped down"
    if {[llength $kept] == 0} break
  }
  set after [class_worst $start_patterns $end_patterns]
  lappend rows [list $class $target $before $after $to_lvt $to_slvt]
}

# REPORT
set channel [open $results/threshold_plan.rpt w]
foreach row $rows {
  lassign $row class target before after to_lvt to_slvt
  set line [format "threshold: %-18s target %5.1f ps  worst %s ps before, %s ps after  %4d cells to LVT  %4d to SLVT" \
    $class $target [expr {$before eq "" ? "over 200" : [format %.1f $before]}] \
    [expr {$after eq "" ? "over 200" : [format %.1f $after]}] $to_lvt $to_slvt]
  puts $line
  puts $channel $line
  dict for {reason count} $left($class) {
    set line [format "threshold: %-18s %d cells left as they were: %s" $class $count $reason]
    puts $line
    puts $channel $line
  }
}
set line [format "threshold: SLVT %d of %d cells, %.2f %% (cap %.1f %%)" $slvt_cells $all_cells \
  [expr {100.0 * $slvt_cells / $all_cells}] $slvt_cap_pct]
puts $line
puts $channel $line
close $channel

# Power recovery leaves these cells as they are.
set channel [open $results/threshold_cells.txt w]
puts $channel [join [lsort -unique $stepped_cells] "\n"]
close $channel

write_db $results/9_threshold.odb
write_def $results/9_threshold.def
stage_report threshold
