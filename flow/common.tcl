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

# SPARE CELLS
# Island centers in microns. The partition's islands stand on a grid over
# the logic between its bank columns, the top's along the middle of its
# bands, clear of the vertical channel's mouths.
proc spare_island_centers {} {
  global spare_grid spare_bands spare_mouth
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set centers {}
  if {[info exists spare_grid]} {
    set middle [expr {([$core xMin] + [$core xMax]) / 2}]
    set low [$core xMin]
    set high [$core xMax]
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      if {[$box xMax] < $middle} {
        set low [expr {max($low, [$box xMax])}]
      } else {
        set high [expr {min($high, [$box xMin])}]
      }
    }
    lassign $spare_grid columns rows
    set width [expr {($high - $low) / double($columns)}]
    set height [expr {([$core yMax] - [$core yMin]) / double($rows)}]
    for {set row 0} {$row < $rows} {incr row} {
      for {set column 0} {$column < $columns} {incr column} {
        lappend centers [list [microns [expr {$low + ($column + 0.5) * $width}]] \
          [microns [expr {[$core yMin] + ($row + 0.5) * $height}]]]
      }
    }
  }
  if {[info exists spare_bands]} {
    set bands [band_boxes]
    set channel [lindex [channel_boxes] 0]
    set channel_x [microns [expr {([lindex $channel 0] + [lindex $channel 2]) / 2}]]
    foreach {band count height_share} $spare_bands {
      lassign [dict get $bands $band] llx lly urx ury
      set width [expr {($urx - $llx) / double($count)}]
      set y [microns [expr {$lly + $height_share * ($ury - $lly)}]]
      for {set index 0} {$index < $count} {incr index} {
        set x [microns [expr {$llx + ($index + 0.5) * $width}]]
        if {abs($x - $channel_x) < $spare_mouth} {
          set x [expr {$channel_x + ($x < $channel_x ? -$spare_mouth : $spare_mouth)}]
        }
        lappend centers [list $x $y]
      }
    }
  }
  return $centers
}

# Each island takes the mix of spare_mix, named spare_<island>_<kind>_<n>,
# with every input tied low by the island's own tie cell, spare_<island>_tie,
# on the net spare_<island>_inputs, and every output open. Flops hang on the core clock and are left free for
# the tree builder, the rest is dont_touch. The cells stand at the island's
# center for detailed placement to legalize.
proc place_spare_islands {centers mix clock_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set clock_net [[$block findBTerm $clock_port] getNet]
  set island 0
  set count 0
  foreach center $centers {
    set name [format spare_%02d $island]
    lassign $center x y
    set location [list [dbu $x] [dbu $y]]
    set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] ${name}_tie]
    set tie_net [odb::dbNet_create $block ${name}_inputs]
    [$tie findITerm L] connect $tie_net
    set insts [list $tie]
    foreach {kind master_name copies} $mix {
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "spare cell $master_name is not in the libraries"
      }
      for {set copy 0} {$copy < $copies} {incr copy} {
        set inst [odb::dbInst_create $block $master ${name}_${kind}_$copy]
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
          if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK"} {
            $iterm connect $clock_net
          } else {
            $iterm connect $tie_net
          }
        }
        if {$kind ne "flop"} {
          $inst setDoNotTouch 1
        }
        lappend insts $inst
        incr count
      }
    }
    $tie setDoNotTouch 1
    $tie_net setDoNotTouch 1
    foreach inst $insts {
      $inst setLocation {*}$location
      $inst setPlacementStatus PLACED
    }
    incr island
  }
  puts "spare cells: $count in $island islands"
}

# DECAP
# Decap fills free sites, largest cells first, in the bins nearest the clock
# buffers, the clock gates that drive the register banks and the SRAMs' pin
# edges, until each region holds its share of the level's target. No bin
# gives more than share of its free sites, so every region keeps free sites
# for later changes. A decap takes the threshold voltage flavor of the cell
# it abuts, and SLVT neighbours are not abutted. The cells are FIRM, since a
# later legalization must not move them under routed wires.
proc insert_decaps {target_pf cells regions bin_um share} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set bin [dbu $bin_um]

  # Free sites, per row, as {x0 x1} in database units
  set row_gaps {}
  set blockages {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set y0 [$box yMin]
    set y1 [$box yMax]
    set taken {}
    foreach blockage $blockages {
      lassign $blockage bx0 by0 bx1 by1
      if {$by0 < $y1 && $by1 > $y0} {
        lappend taken [list $bx0 $bx1]
      }
    }
    lappend row_gaps [list $row $site $y0 $y1 [$box xMin] [$box xMax] $taken]
  }
  set row_height [expr {[lindex $row_gaps 0 3] - [lindex $row_gaps 0 2]}]
  set row_base [tcl::mathfunc::min {*}[lmap entry $row_gaps {lindex $entry 2}]]
  set neighbours {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set first [expr {max(0, ([$box yMin] - $row_base) / $row_height)}]
    set last [expr {([$box yMax] - 1 - $row_base) / $row_height}]
    for {set index $first} {$index <= $last} {incr index} {
      dict lappend neighbours [expr {$row_base + $index * $row_height}] [list [$box xMin] [$box xMax] [[$inst getMaster] getName]]
    }
  }

  # Anchors: clock buffers, clock gates and the SRAMs' pin edges
  set anchors {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[string match clkbuf* $name] || [string match ICG* [$master getName]]} {
      lappend anchors [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    } elseif {[$master isBlock] && [string match fake* [$master getName]]} {
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        lassign [$iterm getAvgXY] found x y
        if {$found} {
          lappend anchors [list $x $y]
        }
      }
    }
  }

  # Bins by distance to the nearest anchor
  set core [$block getCoreArea]
  set columns [expr {([$core xMax] - [$core xMin] + $bin - 1) / $bin}]
  set bin_rows [expr {([$core yMax] - [$core yMin] + $bin - 1) / $bin}]
  set ranked {}
  for {set row 0} {$row < $bin_rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {[$core xMin] + ($column + 0.5) * $bin}]
      set y [expr {[$core yMin] + ($row + 0.5) * $bin}]
      set nearest 1e18
      foreach anchor $anchors {
        lassign $anchor ax ay
        set distance [expr {abs($ax - $x) + abs($ay - $y)}]
        if {$distance < $nearest} {
          set nearest $distance
        }
      }
      lappend ranked [list $nearest $column $row]
    }
  }
  set ranked [lsort -real -index 0 $ranked]

  # Free runs of sites in each bin, and the flavor of the cell they abut
  set runs {}
  foreach entry $row_gaps {
    lassign $entry row site y0 y1 row_x0 row_x1 taken
    set occupied $taken
    if {[dict exists $neighbours $y0]} {
      lappend occupied {*}[dict get $neighbours $y0]
    }
    set occupied [lsort -integer -index 0 $occupied]
    set cursor $row_x0
    set left_master ""
    foreach item [concat $occupied [list [list $row_x1 $row_x1 ""]]] {
      lassign $item x0 x1 master
      if {$x0 > $cursor} {
        set gap [list $cursor [expr {min($x0, $row_x1)}] $left_master $master]
        set first [expr {([lindex $gap 0] - [$core xMin]) / $bin}]
        set last [expr {([lindex $gap 1] - 1 - [$core xMin]) / $bin}]
        set bin_row [expr {($y0 - [$core yMin]) / $bin}]
        for {set column $first} {$column <= $last} {incr column} {
          set start [expr {max([lindex $gap 0], [$core xMin] + $column * $bin)}]
          set end [expr {min([lindex $gap 1], [$core xMin] + ($column + 1) * $bin)}]
          set start [expr {$row_x0 + (($start - $row_x0 + $site - 1) / $site) * $site}]
          if {$end - $start >= $site} {
            dict lappend runs [list $column $bin_row] [list $row $y0 $start $end \
              [expr {$start == [lindex $gap 0] ? $left_master : ""}] [expr {$end == [lindex $gap 1] ? $master : ""}]]
          }
        }
      }
      if {$x1 > $cursor} {
        set cursor $x1
        set left_master $master
      }
    }
  }

  # Placement
  set regions_left {}
  foreach {name box region_pf} $regions {
    dict set regions_left $name $region_pf
  }
  set placed 0
  set total_ff 0.0
  set by_region {}
  set index 0
  foreach item $ranked {
    lassign $item distance column bin_row
    set key [list $column $bin_row]
    if {![dict exists $runs $key]} continue
    set x [expr {[$core xMin] + ($column + 0.5) * $bin}]
    set y [expr {[$core yMin] + ($bin_row + 0.5) * $bin}]
    set region ""
    foreach {name box region_pf} $regions {
      lassign $box rx0 ry0 rx1 ry1
      if {$x >= [dbu $rx0] && $x < [dbu $rx1] && $y >= [dbu $ry0] && $y < [dbu $ry1]} {
        set region $name
        break
      }
    }
    if {$region eq "" || [dict get $regions_left $region] <= 0} continue
    set free 0
    foreach run [dict get $runs $key] {
      incr free [expr {[lindex $run 3] - [lindex $run 2]}]
    }
    set budget [expr {$share * $free}]
    foreach run [dict get $runs $key] {
      lassign $run row y0 start end left right
      set flavor ""
      foreach neighbour [list $left $right] {
        if {[regexp {_ASAP7_75t_(R|L)$} $neighbour -> found]} {
          set flavor $found
          break
        }
      }
      if {$flavor eq "" && $left eq "" && $right eq ""} {
        set flavor R
      }
      if {$flavor eq ""} continue
      set cursor $start
      foreach {cell cap_ff} $cells {
        set master [$db findMaster ${cell}_ASAP7_75t_$flavor]
        set width [$master getWidth]
        while {$cursor + $width <= $end && $budget >= $width && [dict get $regions_left $region] > 0} {
          set inst [odb::dbInst_create $block $master decap_$index]
          incr index
          $inst setOrient [$row getOrient]
          $inst setLocation $cursor $y0
          $inst setPlacementStatus FIRM
          set cursor [expr {$cursor + $width}]
          set budget [expr {$budget - $width}]
          dict set regions_left $region [expr {[dict get $regions_left $region] - $cap_ff / 1000.0}]
          if {![dict exists $by_region $region]} {
            dict set by_region $region 0.0
          }
          dict set by_region $region [expr {[dict get $by_region $region] + $cap_ff}]
          set total_ff [expr {$total_ff + $cap_ff}]
          incr placed
        }
      }
    }
  }
  foreach {name box region_pf} $regions {
    set held [expr {[dict exists $by_region $name] ? [dict get $by_region $name] / 1000.0 : 0.0}]
    puts [format "decap: region %s holds %.1f pF of its %.1f pF" $name $held $region_pf]
  }
  puts [format "decap: %d cells, %.1f pF in all (target %.1f pF)" $placed [expr {$total_ff / 1000.0}] $target_pf]
}

# Splits the level's decap target over regions, each {name {llx lly urx ury}}
# in microns, by the charge that its clock buffers and registers draw: the
# clock network's power shared by clock buffer count and the registers'
# power by register count, among the cells that stand in the regions.
proc decap_regions {target_pf clock_mw register_mw boxes} {
  set block [ord::get_db_block]
  set counts {}
  foreach {name box} $boxes {
    dict set counts $name {0 0}
  }
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match clkbuf* [$inst getName]]} {
      set kind 0
    } elseif {[regexp {^(SDF|DFF)} $master]} {
      set kind 1
    } else {
      continue
    }
    lassign [$inst getLocation] x y
    foreach {name box} $boxes {
      lassign $box llx lly urx ury
      if {$x >= [dbu $llx] && $x < [dbu $urx] && $y >= [dbu $lly] && $y < [dbu $ury]} {
        dict set counts $name [lreplace [dict get $counts $name] $kind $kind [expr {[lindex [dict get $counts $name] $kind] + 1}]]
        break
      }
    }
  }
  set clocks [tcl::mathop::+ {*}[lmap {name pair} $counts {lindex $pair 0}]]
  set registers [tcl::mathop::+ {*}[lmap {name pair} $counts {lindex $pair 1}]]
  set weights {}
  foreach {name pair} $counts {
    lassign $pair clock register
    dict set weights $name [expr {$clock_mw * $clock / double(max(1, $clocks)) + $register_mw * $register / double(max(1, $registers))}]
  }
  set sum [tcl::mathop::+ {*}[dict values $weights]]
  set regions {}
  foreach {name box} $boxes {
    set pf [expr {$target_pf * [dict get $weights $name] / $sum}]
    puts [format "decap: region %s, %s clock buffers and %s registers, %.1f pF" $name {*}[dict get $counts $name] $pf]
    lappend regions $name $box $pf
  }
  return $regions
}

# Decap regions in microns: the partition's core in three stripes from
# north to south (queues and arbiter, crossbar, interpolator), the top's two
# bands. The channels take no decap.
proc decap_boxes {level} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  if {$level eq "partition"} {
    set x0 [microns [$core xMin]]
    set x1 [microns [$core xMax]]
    set y0 [microns [$core yMin]]
    set height [expr {([microns [$core yMax]] - $y0) / 3.0}]
    return [list \
      north [list $x0 [expr {$y0 + 2 * $height}] $x1 [microns [$core yMax]]] \
      middle [list $x0 [expr {$y0 + $height}] $x1 [expr {$y0 + 2 * $height}]] \
      south [list $x0 $y0 $x1 [expr {$y0 + $height}]]]
  }
  set boxes {}
  dict for {name box} [band_boxes] {
    lappend boxes $name [lmap value $box {microns $value}]
  }
  return $boxes
}
