# M7 TRACKS
# The tracks are laid again before the straps. They are reserved only after
# the grid is built, since the grid generator drops every via that comes
# within a wide-metal spacing of an obstruction.
source [file join [file dirname [info script]] top_m7_tracks.tcl]
align_m7_tracks

# CORE GRID
# The partitions block M1 to M6, so the band straps stop at their edges.
define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layer -starts_with GROUND
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}$m5_strap
add_pdn_stripe -grid core -layer M6 {*}$m6_strap
add_pdn_stripe -grid core -layer M8 {*}$m8_strap
add_pdn_stripe -grid core -layer M9 {*}$m9_strap

# M7 STRAPS
# Each M9 strap has M7 straps of minimum width under it, one between each two
# reserved tracks. A wider M7 strap would need 72 nm of space and so could not
# stand there. Offsets count from the core edge to the strap centre, and the
# M9 straps start with ground.
set block [ord::get_db_block]
set core_x [microns [[$block getCoreArea] xMin]]
set core_width [microns [[$block getCoreArea] dx]]
set m9_width [dict get $m9_strap -width]
set m9_offset [dict get $m9_strap -offset]
set m9_pitch [dict get $m9_strap -pitch]
set m9_spacing [dict get $m9_strap -spacing]
set m7_straps 0
for {set start $m9_offset} {$start + $m9_width <= $core_width} {set start [expr {$start + $m9_pitch}]} {
  foreach net {VSS VDD} shift [list 0 [expr {$m9_width + $m9_spacing}]] {
    set left [expr {$core_x + $start + $shift}]
    if {$left - $core_x + $m9_width > $core_width} continue
    foreach track [m7_strap_tracks $left [expr {$left + $m9_width}] $m7_strap_width] {
      set offset [expr {$track - $core_x}]
      add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -pitch $core_width \
        -offset $offset -number_of_straps 1 -nets $net -snap_to_grid
      incr m7_straps
    }
  }
}
puts "grid: $m7_straps M7 straps on free tracks"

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

# SRAM GRID
define_pdn_grid -name rams -voltage_domains CORE -macro -cells $ram_master -halo $macro_grid_halo
add_pdn_connect -grid rams -layers {M4 M5}
