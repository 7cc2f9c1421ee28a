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
