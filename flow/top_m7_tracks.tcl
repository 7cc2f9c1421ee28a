# TRACK GRID
# The grid generator puts strap centres on multiples of the layer pitch from
# the die origin, while the kit's M7 tracks start half a wire off it. The M7
# tracks are laid again on the pitch from the origin, so that the straps lie
# on tracks and the reserved ones can be counted from the same grid.
proc align_m7_tracks {} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer M7]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    error "the design has no M7 track grid"
  }
  set pitch [microns [$layer getPitch]]
  set y_offset [microns [lindex [$grid getGridPatternY 0] 0]]
  odb::dbTrackGrid_destroy $grid
  make_tracks M7 -x_offset $pitch -x_pitch $pitch -y_offset $y_offset -y_pitch $pitch
}

# TRACKS
# Positions of the vertical M7 tracks in database units, with the reserved
# ones in a list of their own.
proc m7_tracks {} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer M7]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    error "the design has no M7 track grid"
  }
  set free {}
  set reserved {}
  set index 0
  foreach x [$grid getGridX] {
    if {$index % $::m7_reserved_period == $::m7_reserved_phase} {
      lappend reserved $x
    } else {
      lappend free $x
    }
    incr index
  }
  list $free $reserved
}

# Tracks for the M7 straps, in microns, each with its net. Only the first
# free track after a reserved one is taken, since straps on two neighbouring
# tracks would put their via cuts closer than the V6 and V7 spacing. Of those
# every period-th carries a strap, and within half_width of a spine centre
# every one does. The nets alternate from strap to strap.
proc m7_strap_tracks {period spines half_width} {
  set tracks {}
  set index 0
  set count 0
  set taken 0
  foreach x [[[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer M7]] getGridX] {
    set phase [expr {$index % $::m7_reserved_period}]
    incr index
    if {$phase != ($::m7_reserved_phase + 1) % $::m7_reserved_period} continue
    set x [microns $x]
    set in_spine 0
    foreach centre $spines {
      if {abs($x - $centre) <= $half_width} {
        set in_spine 1
      }
    }
    if {$in_spine || $count % $period == 0} {
      lappend tracks $x [expr {$taken % 2 ? "VDD" : "VSS"}]
      incr taken
    }
    incr count
  }
  return $tracks
}

# RESERVATION
# A routing obstruction of wire width covers each reserved track over the
# whole die height, so neither router puts metal there. A wire on the next
# track then stands at minimum spacing, as on any free track.
proc reserve_m7_tracks {} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer M7]
  set die [$block getDieArea]
  set half [expr {[$layer getWidth] / 2}]
  set count 0
  foreach x [lindex [m7_tracks] 1] {
    odb::dbObstruction_create $block $layer [expr {$x - $half}] [$die yMin] [expr {$x + $half}] [$die yMax]
    incr count
  }
  puts "m7 tracks: $count reserved tracks blocked"
}

# SUPPLY CHECK
# No supply wire or via on M7 may come closer to a reserved track than the
# minimum spacing to a wire on it. Sign-off's track check leaves supplies out,
# so the flow holds them here.
proc check_m7_supplies {} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer M7]
  set keep [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  set reserved [lsort -integer [lindex [m7_tracks] 1]]
  set shapes {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          foreach shape [$box getViaBoxes] {
            if {[$shape getTechLayer] eq $layer} {
              lappend shapes [list [$net getName] [$shape xMin] [$shape xMax]]
            }
          }
        } elseif {[$box getTechLayer] eq $layer} {
          lappend shapes [list [$net getName] [$box xMin] [$box xMax]]
        }
      }
    }
  }
  # The reserved tracks stand at a fixed step, so the nearest one to each
  # shape is found by arithmetic.
  set first [lindex $reserved 0]
  set step [expr {[lindex $reserved 1] - $first}]
  set last [lindex $reserved end]
  set faults 0
  foreach shape $shapes {
    lassign $shape net low high
    set k [expr {max(0, ($low - $keep - $first) / $step)}]
    for {set x [expr {$first + $k * $step}]} {$x - $keep < $high && $x <= $last} {incr x $step} {
      if {$x + $keep <= $low} continue
      if {$faults < 20} {
        puts "ERROR: m7 tracks: $net has M7 metal from [microns $low] to [microns $high] um, within reach of the reserved track at [microns $x] um"
      }
      incr faults
      break
    }
  }
  if {$faults} {
    error "$faults supply shapes on M7 come too close to reserved tracks"
  }
  puts "m7 tracks: [llength $shapes] supply shapes on M7 keep off the reserved tracks"
}
