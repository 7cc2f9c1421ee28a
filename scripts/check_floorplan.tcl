set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
source $::env(FLOW_SETTINGS)

# TARGETS
# The floorplan and scan targets of each level, as the specification gives
# them. Placed utilization counts cells with taps plus macros over the core,
# before the clock tree, hold buffers and repair add their share.
set targets {
  filter_partition {
    top_layer M6
    supply_layer M6
    utilization {40.0 52.0}
    aspect {1.3 1.5}
    macros {fakeram7_128x64 8}
    columns {left MY right R0}
    halo {1.0 0.5}
    pin_keepout 1.47
    sides {
      top    {core_clk core_rst_n pix_* fill_* cfg_* stat_conflict scan_en scan_mode scan_in*}
      bottom {res_* scan_out*}
    }
    chains {core_clk {0 15}}
  }
  texture_filter {
    top_layer M7
    supply_layer M9
    partitions {u_partition0 {north west} u_partition1 {north east} u_partition2 {south west} u_partition3 {south east}}
    channel 12.0
    macros {fakeregfile_64x64 4}
    sides {
      top    {req_* core_clk}
      upper_left {fill_*}
      bottom {ret_*}
      right  {ring_* core_rst_n scan_*}
    }
    chains {core_clk {64 74} ring_clk {75 75}}
  }
}
set scan_limit 500
set first_stage_pattern {*stage1*}

set faults 0
proc fault {text} {
  puts "FAIL: $text"
  incr ::faults
}

if {![dict exists $targets $design]} {
  error "no targets for $design"
}
set target [dict get $targets $design]

# LAYOUT
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $results/placed.def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]

# ROUTING LAYERS
set top_layer [dict get $target top_layer]
if {$max_routing_layer ne $top_layer} {
  fault "settings route up to $max_routing_layer, the target is $top_layer"
}
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $top_level && [[$bterm getNet] getSigType] ni {POWER GROUND}} {
        fault "pin [$bterm getName] lies on [$layer getName], above $top_layer"
      }
    }
  }
}
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        dict set supply_layers [[$box getTechLayer] getName] 1
      }
    }
  }
}
if {[dict keys $supply_layers] ne [list [dict get $target supply_layer]]} {
  fault "supply pins lie on [dict keys $supply_layers], the target is [dict get $target supply_layer]"
}

# UTILIZATION AND OUTLINE
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
}
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
set aspect [expr {double([$die dx]) / [$die dy]}]
puts [format "die %.3f x %.3f um, aspect %.2f, placed utilization %.1f %%" [expr {[$die dx] / $unit}] [expr {[$die dy] / $unit}] $aspect $utilization]
if {[dict exists $target utilization]} {
  lassign [dict get $target utilization] low high
  if {$utilization < $low || $utilization > $high} {
    fault [format "placed utilization %.1f %% lies outside %s to %s %%" $utilization $low $high]
  }
  if {$utilization_target != $high} {
    fault "settings aim at $utilization_target % final utilization, the target is $high %"
  }
}
if {[dict exists $target aspect]} {
  lassign [dict get $target aspect] low high
  if {$aspect < $low || $aspect > $high} {
    fault [format "outline aspect %.2f lies outside %s to %s" $aspect $low $high]
  }
}

# MACROS
lassign [dict get $target macros] macro_master macro_count
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    lappend macros $inst
  }
}
if {[llength $macros] != $macro_count} {
  fault "[llength $macros] instances of $macro_master, the target is $macro_count"
}

# Partition: bank columns flush with the west and east core edges, pins to
# the middle, with their halo and the keep-out strips in front of the pins.
if {[dict exists $target columns]} {
  set orients [dict get $target columns]
  if {$bank_orient_west ne [dict get $orients left] || $bank_orient_east ne [dict get $orients right]} {
    fault "settings turn the banks $bank_orient_west and $bank_orient_east, the targets are [dict values $orients]"
  }
  set reach [expr {round(0.5 * $unit)}]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] - [$core xMin] <= $reach} {
      set side left
    } elseif {[$core xMax] - [$box xMax] <= $reach} {
      set side right
    } else {
      fault "[$inst getName] stands away from the west and east core edges"
      continue
    }
    if {[$inst getOrient] ne [dict get $orients $side]} {
      fault "[$inst getName] on the $side column is [$inst getOrient], the target is [dict get $orients $side]"
    }
  }

  lassign [dict get $target halo] need_x need_y
  lassign $macro_halo halo_x halo_y
  if {$halo_x < $need_x || $halo_y < $need_y} {
    fault "settings keep a macro halo of $macro_halo um, the target is at least $need_x $need_y"
  }
  if {$pin_keepout_width < [dict get $target pin_keepout]} {
    fault "settings keep $pin_keepout_width um in front of the bank pins, at least [dict get $target pin_keepout] is needed"
  }
  set margin_x [expr {round($need_x * $unit)}]
  set margin_y [expr {round($need_y * $unit)}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [string match TAPCELL* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    foreach macro $macros {
      set m [$macro getBBox]
      if {[$box xMax] > [$m xMin] - $margin_x && [$box xMin] < [$m xMax] + $margin_x
          && [$box yMax] > [$m yMin] - $margin_y && [$box yMin] < [$m yMax] + $margin_y} {
        fault "[$inst getName] lies in the halo of [$macro getName]"
      }
    }
  }
  set strips 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] && [$box dx] >= round([dict get $target pin_keepout] * $unit)} {
      incr strips
    }
  }
  if {$strips < 2} {
    fault "$strips keep-out strips in front of the bank pins, the target is one a column"
  }
}

# Top: partitions in a 2 x 2 array, all R0, with channels of at most the
# target between them, and the return SRAMs in the south band.
if {[dict exists $target partitions]} {
  set boxes {}
  dict for {name place} [dict get $target partitions] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fault "no partition $name"
      continue
    }
    if {[$inst getOrient] ne "R0"} {
      fault "$name is [$inst getOrient], the target is R0"
    }
    dict set boxes $name [$inst getBBox]
  }
  if {[dict size $boxes] == 4} {
    set p0 [dict get $boxes u_partition0]
    set p1 [dict get $boxes u_partition1]
    set p2 [dict get $boxes u_partition2]
    set p3 [dict get $boxes u_partition3]
    set widest [expr {round([dict get $target channel] * $unit)}]
    foreach {west east} [list $p0 $p1 $p2 $p3] {
      set gap [expr {[$east xMin] - [$west xMax]}]
      if {$gap < 0 || $gap > $widest} {
        fault "vertical channel of [expr {$gap / $unit}] um, the target is 0 to [dict get $target channel]"
      }
    }
    foreach {north south} [list $p0 $p2 $p1 $p3] {
      set gap [expr {[$north yMin] - [$south yMax]}]
      if {$gap < 0 || $gap > $widest} {
        fault "horizontal channel of [expr {$gap / $unit}] um, the target is 0 to [dict get $target channel]"
      }
    }
    if {[$p0 xMin] >= [$p1 xMin] || [$p2 xMin] >= [$p3 xMin] || [$p0 yMin] <= [$p2 yMin] || [$p1 yMin] <= [$p3 yMin]} {
      fault "partitions 0 to 3 do not stand north-west, north-east, south-west and south-east"
    }
    foreach inst $macros {
      if {[[$inst getBBox] yMax] > [$p2 yMin]} {
        fault "[$inst getName] lies above the south band"
      }
    }

    # Only repeaters and taps stand in the channels.
    set channels [list [list [$p0 xMax] [$p2 yMin] [$p1 xMin] [$p0 yMax]] [list [$p0 xMin] [$p2 yMax] [$p1 xMax] [$p0 yMin]]]
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock] || [regexp {^(BUF|INV|TAPCELL)} $master]} continue
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach channel $channels {
        lassign $channel llx lly urx ury
        if {$x > $llx && $x < $urx && $y > $lly && $y < $ury} {
          fault "[$inst getName] ($master) stands in a channel"
        }
      }
    }
  }
}

# PIN SIDES
# Each port's pin lies on the edge of its interface, and the settings put it
# there too.
proc edge_of {bterm} {
  global block die
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set reach 200
  if {$y >= [$die yMax] - $reach} { return top }
  if {$y <= [$die yMin] + $reach} { return bottom }
  if {$x <= [$die xMin] + $reach} {
    return [expr {$y > ([$die yMin] + [$die yMax]) / 2 ? "upper_left" : "left"}]
  }
  if {$x >= [$die xMax] - $reach} { return right }
  return inside
}

# A side in the settings may carry a range, as left:LOW-HIGH in microns.
proc settings_side {name} {
  global die unit
  foreach {side patterns} $::pin_sides {
    foreach pattern $patterns {
      if {![string match $pattern $name]} continue
      if {[regexp {^left:([0-9.]+)-([0-9.]+)$} $side -> low high]} {
        set middle [expr {([$die yMin] + [$die yMax]) / 2 / $unit}]
        return [expr {$low >= $middle ? "upper_left" : "left"}]
      }
      return [lindex [split $side :] 0]
    }
  }
  return none
}

foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set wanted ""
  dict for {side patterns} [dict get $target sides] {
    foreach pattern $patterns {
      if {$wanted eq "" && [string match $pattern $name]} {
        set wanted $side
      }
    }
  }
  if {$wanted eq ""} {
    fault "port $name has no target edge"
    continue
  }
  set placed [edge_of $bterm]
  if {$placed ne $wanted} {
    fault "port $name lies on the $placed edge, the target is $wanted"
  }
  set planned [settings_side $name]
  if {$planned ne $wanted} {
    fault "settings put port $name on the $planned edge, the target is $wanted"
  }
}

# SCAN CHAINS
# A chain is traced from its scan input through buffers and inverters to the
# SI pin of each scan flop in turn, until it reaches its scan output.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        set inst [$driver getInst]
        set next [$inst findITerm CLK]
        if {$next eq "NULL"} {
          set next [$inst findITerm A]
        }
        break
      }
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

proc reached {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set stitched {}
set chain_count 0
set chain_specs [dict get $target chains]
if {$scan_max_length > $scan_limit} {
  fault "settings allow chains of $scan_max_length flops, the target is at most $scan_limit"
}
dict for {clock range} $chain_specs {
  lassign $range first last
  if {![dict exists $scan_chains $clock]} {
    fault "settings give no chains for $clock"
  } else {
    set planned [dict get $scan_chains $clock]
    if {[dict get $planned first] != $first || [dict get $planned count] != $last - $first + 1} {
      fault "settings give $clock chains $planned, the target is $first to $last"
    }
  }
  for {set index $first} {$index <= $last} {incr index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    if {$port eq "NULL"} {
      fault "no port scan_in\[$index\]"
      continue
    }
    set net [$port getNet]
    set length 0
    set last_flop ""
    while 1 {
      set next [reached $net]
      if {[llength $next] != 1} {
        fault "chain $index reaches [llength $next] scan inputs or outputs after $length flops"
        break
      }
      lassign [lindex $next 0] kind object
      if {$kind eq "port"} {
        if {$object ne "scan_out\[$index\]"} {
          fault "chain $index ends at $object"
        }
        break
      }
      if {[dict exists $stitched [$object getName]]} {
        fault "chain $index runs into [$object getName] a second time"
        break
      }
      dict set stitched [$object getName] $index
      set flop_clock [clock_port [$object findITerm CLK]]
      if {$flop_clock ne $clock} {
        fault "chain $index of $clock holds [$object getName] on $flop_clock"
      }
      incr length
      set last_flop [$object getName]
      set net [[$object findITerm QN] getNet]
      if {$net eq "NULL"} {
        fault "chain $index stops at [$object getName], whose QN is open"
        break
      }
    }
    if {$length > $scan_limit} {
      fault "chain $index holds $length flops, the target is at most $scan_limit"
    }
    if {[string match $first_stage_pattern $last_flop]} {
      fault "chain $index ends on the synchronizer stage $last_flop"
    }
    puts "chain $index ($clock): $length flops"
    incr chain_count
  }
}
# Spare flops stay out of the chains until a change wires them in.
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $stitched [$inst getName]]
      && ![regexp {^spare_\d+_flop_} [$inst getName]]} {
    fault "scan flop [$inst getName] is in no chain"
  }
}

# SCAN ENABLE
# The scan enable reaches the SE pin of every scan flop through a tree of
# buffers and inverters, so the port itself drives only the first level.
set port_fanout_limit 32
set reached 0
set largest 0
set port_net [[$block findBTerm $scan_enable_port] getNet]
set nets [list $port_net]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SE"} {
      incr reached
    } elseif {[regexp {^(BUF|INV)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  if {$net eq $port_net && $loads > $port_fanout_limit} {
    fault "$scan_enable_port drives $loads loads itself, more than $port_fanout_limit"
  }
  set largest [expr {max($largest, $loads)}]
}
puts "scan enable: $reached SE pins, largest fanout $largest"
if {$reached != [dict size $stitched]} {
  fault "the scan enable reaches $reached SE pins of [dict size $stitched] scan flops"
}

if {$faults} {
  puts "check_floorplan: $design FAILED with $faults faults"
  exit 1
}
puts "check_floorplan: $design passed"
