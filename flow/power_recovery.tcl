set flow_dir [file dirname [info script]]
set input_db $::env(RESULTS_DIR)/$::env(POWER_INPUT).odb
source $flow_dir/load.tcl
source $flow_dir/corners.tcl
source $flow_dir/common.tcl
source $flow_dir/reports.tcl

# The constraints are read on the extraction, as in the ECO stage, since the
# register that stands for the mean clock arrival is picked as they are read.
set ::clock_tree_built 1
read_spef $results/9_eco.spef
read_constraints $::env(SDC_FILE)

# LIMITS
# The ECO stage's tighter slew limit, where a level has one, holds here too.
if {[info exists eco_max_slew]} {
  set_max_transition $eco_max_slew [current_design]
}

proc worst_slack {scene side} {
  expr {1e12 * [sta::worst_slack_scene [sta::find_scene $scene] $side]}
}

proc limit_violations {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
}

# The case analysis on the scan enable leaves its nets without a slew, so the
# full limit report is read with it lifted for the moment.
proc read_limits {file} {
  set port [get_ports $::scan_enable_port]
  unset_case_analysis $port
  report_check_types -max_slew -max_capacitance -violators > $file
  set_case_analysis 0 $port
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

stage_report power_before
set limits_before [read_limits $results/power_limits_before.rpt]

# FLOORS
# Setup at the slow scene may fall to the level's floor (power_setup_floor,
# ps) and no further, and no endpoint may fall below the floor that was above
# it: where the worst slack is already under the floor, a path at 35 ps would
# otherwise be free to fall to it. The worst hold slack at either scene and
# the count of slew and capacitance violators may not get worse.
proc endpoints_below {floor} {
  llength [find_timing_paths -path_delay max -scene slow -slack_max $floor -group_path_count 100000 -endpoint_path_count 1]
}

set setup_floor [expr {min([worst_slack slow max], $power_setup_floor)}]
set below_floor [endpoints_below $power_setup_floor]
set hold_floor_slow [worst_slack slow min]
set hold_floor_fast [worst_slack fast min]
set violations_before [limit_violations]
puts "power: setup floor [format %.1f $setup_floor] ps, $below_floor endpoints under $power_setup_floor ps, hold floors [format %.1f $hold_floor_slow] ps (slow) and [format %.1f $hold_floor_fast] ps (fast)"

proc timing_holds {} {
  expr {[worst_slack slow max] >= $::setup_floor
    && [endpoints_below $::power_setup_floor] <= $::below_floor
    && [worst_slack slow min] >= $::hold_floor_slow
    && [worst_slack fast min] >= $::hold_floor_fast
    && [limit_violations] <= $::violations_before}
}

# PORT PATHS
# At a partition the cells between each timed port and its register, and
# that register, keep their threshold voltage, so that the timing views that
# the top was built with still hold. Clock ports and ports held constant in
# this mode (the scan enable) have no such path.
proc port_path_cells {} {
  set block [ord::get_db_block]
  set cells {}
  set nets {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set port [get_ports [$bterm getName]]
    if {[llength [get_property $port clocks]] || [get_property $port slack_max] in {"" INF}} continue
    lappend nets [list $net [$bterm getIoType]]
  }

  # At a top that keeps its partitions' port paths too (power_keep_block_paths),
  # a partition's output is followed like an input port and its input like
  # an output port, so that the top does not spend the share of the period
  # that the partition's budgets leave it.
  if {[info exists ::power_keep_block_paths] && $::power_keep_block_paths} {
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne $::partition_master} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        lappend nets [list $net [expr {[$iterm getIoType] eq "OUTPUT" ? "INPUT" : "OUTPUT"}]]
      }
    }
  }
  for {set depth 0} {$depth < $::power_path_depth && [llength $nets]} {incr depth} {
    set next {}
    foreach item $nets {
      lassign $item net direction
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin_type [$iterm getIoType]
        if {($direction eq "INPUT") != ($pin_type eq "INPUT")} continue
        if {[$master isBlock]} continue
        dict set cells [$inst getName] 1
        if {[string match SDFH* [$master getName]]} continue
        foreach other [$inst getITerms] {
          set other_net [$other getNet]
          if {$other_net eq "NULL" || [$other_net getSigType] ne "SIGNAL"} continue
          if {$direction eq "INPUT" && [$other getIoType] eq "OUTPUT"} {
            lappend next [list $other_net INPUT]
          } elseif {$direction eq "OUTPUT" && [$other getIoType] eq "INPUT"} {
            lappend next [list $other_net OUTPUT]
          }
        }
      }
    }
    set nets $next
  }
  return $cells
}

# Paths are followed this many cells deep from each pin, unless the level
# sets its own depth.
if {![info exists power_path_depth]} {
  set power_path_depth 8
}

set kept_cells {}
if {$power_keep_port_paths || ([info exists power_keep_block_paths] && $power_keep_block_paths)} {
  set kept_cells [port_path_cells]
}
puts "power: [dict size $kept_cells] cells on port paths kept"

# Cells that the threshold plan stepped down keep their threshold voltage,
# so that the plan's classes keep the slack that it gave them.
if {$::env(POWER_INPUT) eq "9_threshold"} {
  set channel [open $results/threshold_cells.txt]
  foreach name [split [string trim [read $channel]] "\n"] {
    if {$name ne ""} {
      dict set kept_cells $name 1
    }
  }
  close $channel
  puts "power: [dict size $kept_cells] cells kept with those of the threshold plan"
}

# CANDIDATES
# Each cell may move one step up in threshold voltage a pass (SLVT to LVT,
# LVT to RVT) to an approved master of the same cell. The clock network (tree
# buffers, clock gates and any cell with a clock on an output or a data
# input), macros, taps, fillers and cells set dont_touch stay as they are.
# Registers are sinks of the clock and may change.
set next_vt {SL L L R}

proc higher_master {master} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} [$master getName] -> base vt]} {
    return ""
  }
  set name $base[dict get $::next_vt $vt]
  if {$name in $::dont_use || [llength [get_lib_cells -quiet */$name]] == 0} {
    return ""
  }
  set target [[ord::get_db] findMaster $name]
  if {$target eq "NULL" || ![same_footprint $master $target]} {
    return ""
  }
  return $target
}

source $flow_dir/vt_swap.tcl

# Returns {slack instance target} for every cell that may step up now.
proc candidates {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isDoNotTouch]} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    if {[dict exists $::kept_cells [$inst getName]] || [dict exists $::refused [$inst getName]]} continue
    set target [higher_master $master]
    if {$target eq ""} continue
    if {[on_clock_network $inst]} continue
    set slack 1e30
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {[get_property $pin is_register_clock]} continue
      set pin_slack [get_property $pin slack_max]
      if {$pin_slack ne "" && $pin_slack ne "INF" && $pin_slack < $slack} {
        set slack $pin_slack
      }
    }
    if {$slack > $::power_setup_floor + $::power_slack_guard} {
      lappend found [list $slack $inst $target]
    }
  }
  lsort -real -decreasing -index 0 $found
}

# SWAPS
# A batch is swapped and timed. If a floor breaks, it is taken back and its
# halves are tried alone, down to single cells, which are refused for good.
proc swap {items} {
  foreach item $items {
    lassign $item slack inst target
    dict set ::undo $inst [$inst getMaster]
    $inst swapMaster $target
  }
}

proc take_back {items} {
  foreach item $items {
    set inst [lindex $item 1]
    $inst swapMaster [dict get $::undo $inst]
  }
}

proc try_batch {items} {
  swap $items
  if {[timing_holds]} {
    return [llength $items]
  }
  take_back $items
  if {[llength $items] == 1} {
    dict set ::refused [[lindex $items 0 1] getName] 1
    return 0
  }
  set half [expr {[llength $items] / 2}]
  set kept [try_batch [lrange $items 0 [expr {$half - 1}]]]
  incr kept [try_batch [lrange $items $half end]]
  return $kept
}

set refused {}
set undo {}
set original {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set original [$inst getName] [[$inst getMaster] getName]
}

for {set pass 1} {$pass <= 2} {incr pass} {
  set queue [candidates]
  set swapped 0
  for {set start 0} {$start < [llength $queue]} {incr start $power_batch_size} {
    incr swapped [try_batch [lrange $queue $start [expr {$start + $power_batch_size - 1}]]]
  }
  puts "power: pass $pass swapped $swapped of [llength $queue] candidates, [dict size $refused] refused so far"
  if {$swapped == 0} break
}

# PUT BACK
# Returns the swapped cell to its first master, and 1 if it was swapped.
proc put_back {cell} {
  set inst [[ord::get_db_block] findInst [get_full_name $cell]]
  if {$inst eq "NULL"} {
    return 0
  }
  set first [dict get $::original [$inst getName]]
  if {$first eq [[$inst getMaster] getName]} {
    return 0
  }
  puts "power: [$inst getName] put back from [[$inst getMaster] getName] to $first"
  $inst swapMaster [[ord::get_db] findMaster $first]
  return 1
}

# FULL LIMIT CHECK
# Nets held constant by the scan enable were not seen above. Where a pin
# breaks a limit now, or by more than before, the swapped cells on its net
# are put back.
proc violating_pins {text} {
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+) \(VIOLATED\)} $line -> name slack]} {
      dict set pins $name $slack
    }
  }
  return $pins
}

set pins_before [violating_pins $limits_before]
for {set round 0} {$round < 4} {incr round} {
  set new_pins {}
  dict for {name slack} [violating_pins [read_limits $results/power_limits.rpt]] {
    if {![dict exists $pins_before $name] || $slack < [dict get $pins_before $name]} {
      lappend new_pins $name
    }
  }
  if {[llength $new_pins] == 0} break
  set restored 0
  foreach name $new_pins {
    set net [get_nets -of_objects [get_pins $name]]
    foreach cell [get_cells -of_objects [get_pins -quiet -of_objects $net]] {
      incr restored [put_back $cell]
    }
    # A slower edge into the driver also slows its output, so the cells
    # that drive the driver's inputs go back too.
    set driver [get_cells -quiet -of_objects [get_pins -quiet -of_objects $net -filter "direction == output"]]
    foreach input [get_pins -quiet -of_objects $driver -filter "direction == input"] {
      foreach cell [get_cells -quiet -of_objects [get_pins -quiet -of_objects [get_nets -quiet -of_objects $input] -filter "direction == output"]] {
        incr restored [put_back $cell]
      }
    }
  }
  puts "power: [llength $new_pins] new or worse limit violators, $restored swapped cells put back"
}
if {[llength $new_pins]} {
  error "power: [llength $new_pins] new or worse limit violators remain, see $results/power_limits.rpt"
}

# FINAL CHECK
# The swaps were timed incrementally, with the port delays taken from the
# mean clock arrival of the registers before the swaps. A register of another
# threshold voltage loads its clock net a little differently, which moves
# that mean, so the design is timed again from its parasitics with the
# constraints read anew, as the next stage reads them. The swapped cells on
# any path that then breaks a floor are put back, and if that is not enough,
# the swapped registers too.
proc put_back_paths {scene side floor} {
  set restored 0
  set paths [find_timing_paths -path_delay $side -scene $scene -group_path_count 100 -slack_max $floor]
  foreach path_end $paths {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set cell [get_cells -quiet -of_objects $pin]
      if {[llength $cell]} {
        incr restored [put_back $cell]
      }
    }
  }
  return $restored
}

proc put_back_registers {} {
  set restored 0
  foreach cell [get_cells -quiet -filter "ref_name =~ SDFH*" *] {
    incr restored [put_back $cell]
  }
  return $restored
}

read_spef $results/9_eco.spef
read_constraints $::env(SDC_FILE)
for {set round 0} {$round < 10 && ![timing_holds]} {incr round} {
  set restored [put_back_paths slow max $power_setup_floor]
  incr restored [put_back_paths slow min $hold_floor_slow]
  incr restored [put_back_paths fast min $hold_floor_fast]
  if {$restored == 0} {
    set restored [put_back_registers]
  }
  puts "power: $restored swapped cells put back for the floors"
  if {$restored == 0} break
  read_constraints $::env(SDC_FILE)
}
if {![timing_holds]} {
  error "power: a floor is broken after the swaps"
}

# RESULT
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
  set before [dict get $original [$inst getName]]
  set after [[$inst getMaster] getName]
  if {$before ne $after} {
    regexp {_(SL|L|R)$} $before -> from
    regexp {_(SL|L|R)$} $after -> to
    dict incr counts "$from to $to"
  }
}
dict for {pair count} $counts {
  puts "power: $count cells $pair"
}

write_db $results/10_power.odb
write_def $results/10_power.def
stage_report power
