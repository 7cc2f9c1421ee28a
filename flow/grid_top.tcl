# M7 TRACKS
# The tracks are laid again before the straps. They are reserved only after
# the grid is built, since the grid generator drops every via that comes
# within a wide-metal spacing of an obstruction.
source [file join [file dirname [info script]] top_m7_tracks.tcl]
align_m7_tracks

# CORE GRID
# The partitions block M1 to M6, so the band straps stop at their edges. The
# M6 straps of the bands keep the partitions' offset and pitch, and each M8
# strap lies over an M6 strap of its own net, in the bands and in every
# partition, so that an M7 strap joins the two by a stack of vias.
define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layer -starts_with GROUND
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}$m5_strap
add_pdn_stripe -grid core -layer M6 {*}$m6_strap
add_pdn_stripe -grid core -layer M8 {*}$m8_strap -starts_with POWER
add_pdn_stripe -grid core -layer M9 {*}$m9_strap

# M7 STRAPS
# Minimum-width straps on free tracks across the whole die, denser in a spine
# over the middle of each partition column. The partitions draw their current
# at the middle of their M6 straps, and the spine takes it there straight from
# M8. The straps run to the die edge, so that no V7 lands at a strap's end.
set block [ord::get_db_block]
set core_x [microns [[$block getCoreArea] xMin]]
set core_width [microns [[$block getCoreArea] dx]]
set spines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} continue
  set box [$inst getBBox]
  lappend spines [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set spines [lsort -unique -real $spines]
set m7_straps 0
foreach {x net} [m7_strap_tracks $m7_strap_period $spines $m7_spine_half_width] {
  if {$x - $m7_strap_width / 2 < $core_x || $x + $m7_strap_width / 2 > $core_x + $core_width} continue
  add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -pitch $core_width \
    -offset [expr {$x - $core_x}] -number_of_straps 1 -nets $net -extend_to_boundary
  incr m7_straps
}
puts "grid: $m7_straps M7 straps on free tracks, spines at $spines um"

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# PARTITION GRID
# The partition supply pins are its M6 straps, joined to the M7 straps above.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition_master
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# STRAP ENDS
# The M7 straps are built to the die edge and then cut back to the core edge.
# Left to end at their last via, some ended under an M8 strap and broke the
# V7 end-of-line enclosure. The die edge must carry no M7 supply pin either.
proc finish_grid {} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer M7]
  set core [$block getCoreArea]
  set cut 0
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
      set long {}
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} continue
        if {[$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
          lappend long $box
        }
      }
      foreach box $long {
        set x_low [$box xMin]
        set x_high [$box xMax]
        set y_low [expr {max([$box yMin], [$core yMin])}]
        set y_high [expr {min([$box yMax], [$core yMax])}]
        odb::dbSBox_destroy $box
        odb::dbSBox_create $swire $layer $x_low $y_low $x_high $y_high STRIPE
        incr cut
      }
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        set kept {}
        set dropped 0
        foreach box [$pin getBoxes] {
          if {[$box getTechLayer] eq $layer} {
            incr dropped
          } else {
            lappend kept [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
        if {!$dropped} continue
        set status [$pin getPlacementStatus]
        odb::dbBPin_destroy $pin
        if {[llength $kept]} {
          set pin [odb::dbBPin_create $bterm]
          foreach shape $kept {
            odb::dbBox_create $pin {*}$shape
          }
          $pin setPlacementStatus $status
        }
      }
    }
  }
  puts "grid: $cut M7 straps cut back to the core edge"
}

# SRAM GRID
# The return SRAMs have their supply pins on M4. The band's M5 straps cross
# an SRAM only twice per net, so the SRAM grid adds its own between them.
define_pdn_grid -name rams -voltage_domains CORE -macro -cells $ram_master -halo $macro_grid_halo
add_pdn_stripe -grid rams -layer M5 {*}$ram_m5_strap
add_pdn_connect -grid rams -layers {M4 M5}
add_pdn_connect -grid rams -layers {M5 M6}
