# UNITS
proc dbu {microns} {
  expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc microns {units} {
  expr {double($units) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Rounds a length in database units down to a multiple of step microns.
proc snap_down {units step} {
  set grid [dbu $step]
  expr {($units / $grid) * $grid}
}

proc snap_up {units step} {
  set grid [dbu $step]
  expr {(($units + $grid - 1) / $grid) * $grid}
}

# CHANNELS
# The vertical and horizontal channels between the four partitions of the
# top, each as {llx lly urx ury} in database units.
proc channel_boxes {} {
  set block [ord::get_db_block]
  set p0 [[$block findInst u_partition0] getBBox]
  set p1 [[$block findInst u_partition1] getBBox]
  set p2 [[$block findInst u_partition2] getBBox]
  list [list [$p0 xMax] [$p2 yMin] [$p1 xMin] [$p0 yMax]] [list [$p0 xMin] [$p2 yMax] [$p1 xMax] [$p0 yMin]]
}

# The north and south bands of the top, each as {llx lly urx ury} in
# database units.
proc band_boxes {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set north [[[$block findInst u_partition0] getBBox] yMax]
  set south [[[$block findInst u_partition2] getBBox] yMin]
  dict create north [list [$core xMin] $north [$core xMax] [$core yMax]] \
    south [list [$core xMin] [$core yMin] [$core xMax] $south]
}

# Moves every cell but repeaters and taps out of the channels to the nearer
# band above or below, at the same x, for detailed placement to legalize.
# Improvement and repair may pull logic, tie cells above all, next to the
# partition pins that face the channels.
proc clear_channels {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set south [[[$block findInst u_partition2] getBBox] yMin]
  set north [[[$block findInst u_partition0] getBBox] yMax]
  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(BUF|INV|TAPCELL)} [$master getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach channel [channel_boxes] {
      lassign $channel llx lly urx ury
      if {$x <= $llx || $x >= $urx || $y <= $lly || $y >= $ury} continue
      set target [expr {$north - $y < $y - $south ? $north : $south - [$master getHeight]}]
      $inst setLocation [$box xMin] $target
      incr moved
    }
  }
  return $moved
}

# CHANNEL REPEATERS
# Repair leaves repeaters, and logic that it rebuilds, over the partitions
# where no row lies, and legalization then takes them to the nearest free
# site, far off their route or into a channel mouth.
proc cells_over_partitions {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend boxes [$inst getBBox]
    }
  }
  set found {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach partition $boxes {
      if {$x > [$partition xMin] && $x < [$partition xMax] && $y > [$partition yMin] && $y < [$partition yMax]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# Pin location
proc pin_point {object} {
  if {[string match *dbBTerm* $object]} {
    set box [$object getBBox]
  } elseif {[[[$object getInst] getMaster] isBlock]} {
    set box [$object getBBox]
  } else {
    set box [[$object getInst] getBBox]
  }
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Pins of a net but those of inst
proc net_points {net inst} {
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend points [pin_point $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend points [pin_point $bterm]
  }
  return $points
}

# Half-perimeter length with {x y} added
proc points_length {points x y} {
  set llx $x
  set lly $y
  set urx $x
  set ury $y
  foreach point $points {
    lassign $point px py
    set llx [expr {min($llx, $px)}]
    set lly [expr {min($lly, $py)}]
    set urx [expr {max($urx, $px)}]
    set ury [expr {max($ury, $py)}]
  }
  expr {$urx - $llx + $ury - $lly}
}

# Repeaters in one channel
proc repeaters_in_channel {vertical} {
  set found {}
  lassign [lindex [channel_boxes] [expr {$vertical ? 0 : 1}]] llx lly urx ury
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isFixed] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x > $llx && $x < $urx && $y > $lly && $y < $ury} {
      lappend found $inst
    }
  }
  return $found
}

# Each cell over a partition, and each repeater in the vertical channel,
# which the tree takes for its trunk, moves to the point on its route that
# adds least wire: a repeater into the horizontal channel at the same x, any
# cell into the band beyond the partition at the same x. A cell within mouth
# (um) of the vertical channel's x steps aside to that distance, toward its
# nets' pins, so that the channel mouths stay free.
proc place_channel_repeaters {mouth} {
  lassign [channel_boxes] vertical horizontal
  lassign $vertical vllx vlly vurx vury
  lassign $horizontal hllx hlly hurx hury
  set mouth [dbu $mouth]
  set bands [band_boxes]
  set north [lindex [dict get $bands north] 1]
  set south [lindex [dict get $bands south] 3]
  set moved [dict create]
  set places [dict create channel_h 0 band 0]
  set cells [concat [cells_over_partitions] [repeaters_in_channel 1]]
  set from_vertical [llength [repeaters_in_channel 1]]
  foreach inst $cells {
    set box [$inst getBBox]
    set w [$box dx]
    set h [$box dy]
    set x [$box xMin]
    set y [$box yMin]
    set nets {}
    set sum 0
    set count 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
        set points [net_points [$iterm getNet] $inst]
        lappend nets $points
        foreach point $points {
          incr sum [lindex $point 0]
          incr count
        }
      }
    }
    if {$x + $w > $vllx - $mouth && $x < $vurx + $mouth} {
      set centre [expr {$count ? $sum / $count : $x}]
      set x [expr {$centre < ($vllx + $vurx) / 2 ? $vllx - $mouth - $w : $vurx + $mouth}]
    }
    set candidates [dict create band [list $x [expr {$y >= $hury ? $north : $south - $h}]]]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      dict set candidates channel_h [list $x [expr {min(max($y, $hlly), $hury - $h)}]]
    }
    set best ""
    set best_cost 0
    dict for {place point} $candidates {
      lassign $point cx cy
      set cost 0
      foreach points $nets {
        incr cost [points_length $points [expr {$cx + $w / 2}] [expr {$cy + $h / 2}]]
      }
      if {$best eq "" || $cost < $best_cost} {
        set best $place
        set best_cost $cost
      }
    }
    lassign [dict get $candidates $best] cx cy
    $inst setLocation $cx $cy
    dict set moved [$inst getName] [list $cx $cy]
    dict incr places $best
  }
  puts "channel repeaters: [dict size $moved] cells moved to their route, $from_vertical of them repeaters from\
    the vertical channel: [dict get $places channel_h] repeaters into the horizontal channel,\
    [dict get $places band] cells to the bands"
  return $moved
}

# Places by instance name
proc repeater_places {insts} {
  set places [dict create]
  foreach inst $insts {
    dict set places [$inst getName] [$inst getLocation]
  }
  return $places
}

# Largest legalization moves
proc report_largest_moves {places count} {
  set block [ord::get_db_block]
  set moves {}
  dict for {name point} $places {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    lassign $point x y
    lassign [$inst getLocation] fx fy
    lappend moves [list [expr {abs($fx - $x) + abs($fy - $y)}] $name [[$inst getMaster] getName] $x $y]
  }
  foreach move [lrange [lsort -integer -decreasing -index 0 $moves] 0 [expr {$count - 1}]] {
    lassign $move distance name master x y
    puts [format "legalization: %s (%s) from (%.1f %.1f) moved %.1f um" $name $master [microns $x] [microns $y] [microns $distance]]
  }
}

# Largest and mean move of the listed cells
proc report_repeater_moves {places what} {
  set block [ord::get_db_block]
  set largest 0
  set total 0
  set worst ""
  dict for {name point} $places {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    lassign $point x y
    lassign [$inst getLocation] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    incr total $distance
    if {$distance > $largest} {
      set largest $distance
      set worst $name
    }
  }
  set count [dict size $places]
  puts [format "channel repeaters: legalization moved %d %s at most %.1f um (%s), mean %.2f um" \
    $count $what [microns $largest] $worst [expr {$count ? [microns $total] / $count : 0.0}]]
}

# The checks below stop the stage with an error, so the run exits non-zero.

# MACROS
# A macro must be placed and fixed, lie inside the core and overlap no other
# macro. It must start on a site in x, and in y on a row edge that is also an
# M4 track, where the macro pins lie.
proc gcd {a b} {
  while {$b} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set site [[lindex [$block getRows] 0] getSite]
  set pitch [[[[ord::get_db] getTech] findLayer M4] getPitch]
  set step_x [$site getWidth]
  set step_y [expr {[$site getHeight] * $pitch / [gcd [$site getHeight] $pitch]}]
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is [$inst getPlacementStatus], not fixed"
      continue
    }
    set box [$inst getBBox]
    set llx [$box xMin]
    set lly [$box yMin]
    set urx [$box xMax]
    set ury [$box yMax]
    if {$llx < [$core xMin] || $lly < [$core yMin] || $urx > [$core xMax] || $ury > [$core yMax]} {
      lappend faults "$name at ([microns $llx] [microns $lly]) lies outside the core"
    }
    if {($llx - [$die xMin]) % $step_x != 0 || ($lly - [$die yMin]) % $step_y != 0} {
      lappend faults "$name at ([microns $llx] [microns $lly]) is off the grid of [microns $step_x] by [microns $step_y] um"
    }
    foreach other $boxes {
      lassign $other other_name ollx olly ourx oury
      if {$llx < $ourx && $ollx < $urx && $lly < $oury && $olly < $ury} {
        lappend faults "$name overlaps $other_name"
      }
    }
    lappend boxes [list $name $llx $lly $urx $ury]
  }
  if {[llength $boxes] == 0} {
    lappend faults "no macro found"
  }
  foreach fault $faults {
    puts "ERROR: macro: $fault"
  }
  if {[llength $faults]} {
    error "[llength $faults] illegal macros"
  }
  puts "macros: [llength $boxes] placed legally"
}

# SUPPLIES
# Every supply pin of every instance must sit on its net, and each net must
# form one connected grid that reaches every macro pin. Cells that global
# placement left off the rows cannot touch the rails yet, so with grid 0 only
# the nets are checked.
proc check_supplies {{grid 1}} {
  set block [ord::get_db_block]
  set faults 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        puts "ERROR: supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        incr faults
      }
    }
  }
  if {$faults} {
    error "$faults unconnected supply pins"
  }
  if {!$grid} {
    return
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      check_power_grid -net [$net getName]
    }
  }
}

# CONSTRAINTS
# The constraints must time every endpoint and clock every register.
proc check_constraints {report} {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -generated_clocks > $report
  set channel [open $report]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  set gaps {}
  set heading ""
  foreach line $lines {
    if {[string trim $line] eq ""} continue
    if {![string is space [string index $line 0]]} {
      set heading $line
      continue
    }
    lappend gaps "$heading [string trim $line]"
  }
  foreach gap $gaps {
    puts "ERROR: constraints: $gap"
  }
  if {[llength $gaps]} {
    error "constraints leave [llength $gaps] gaps, see $report"
  }
}
