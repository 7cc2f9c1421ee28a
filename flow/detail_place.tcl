set flow_dir [file dirname [info script]]
set input_db $::env(RESULTS_DIR)/5_scan_stitch.odb
source $flow_dir/load.tcl
source $flow_dir/common.tcl

# SPARE CELLS
if {[info exists spare_mix]} {
  place_spare_islands [spare_island_centers] $spare_mix core_clk
}

# REPAIR
# Where the settings ask for it, the buffers of timing-driven placement are
# taken out and the nets buffered again on the final placement (see the top's
# settings). Slew, load and fanout repair also builds the buffer tree from
# the scan enable port to every SE pin.
if {$rebuffer_placed_nets} {
  set channel [open $results/global_place_buffers.txt]
  set added [split [string trim [read $channel]] "\n"]
  close $channel
  set stale [get_cells -quiet $added]
  puts "repair: [llength $stale] buffers of global placement removed"
  if {[llength $stale]} {
    remove_buffers {*}$stale
  }
}
estimate_parasitics -placement
repair_design

# Nets buffered again were buffered for slew and load alone, so their setup
# timing is repaired here, in place of the repair that placement did.
if {$rebuffer_placed_nets} {
  repair_timing -setup
}

# CHANNEL REPEATERS
if {$level eq "top"} {
  if {[info exists channel_repeaters] && $channel_repeaters} {
    set repeater_targets [place_channel_repeaters $channel_mouth]
    set repeater_what "cells placed on their route"
  } else {
    set repeater_targets [repeater_places [cells_over_partitions]]
    set repeater_what "cells over the partitions"
  }
}
global_connect

# DETAILED PLACEMENT
set repaired_places [repeater_places [[ord::get_db_block] getInsts]]
detailed_placement
report_largest_moves $repaired_places 8
if {$level eq "top"} {
  report_repeater_moves $repeater_targets $repeater_what
}
# Improvement would draw repeaters back into the vertical channel, which the
# tree then clears again.
set vertical_blockage ""
if {$level eq "top" && [info exists channel_repeaters] && $channel_repeaters} {
  set vertical_blockage [odb::dbBlockage_create [ord::get_db_block] {*}[lindex [channel_boxes] 0]]
}
improve_placement
if {$vertical_blockage ne ""} {
  odb::dbBlockage_destroy $vertical_blockage
}
if {$level eq "top"} {
  puts "placement: [clear_channels] cells moved out of the channels"

  # The legalizer may put a moved cell back into a channel, so the channels
  # are blocked while it runs. The blockage also takes the repeaters out,
  # which moved cells up to 120 um in the grade's top, so where the level
  # places repeaters on their route those in the horizontal channel are held.
  set held {}
  if {[info exists channel_repeaters] && $channel_repeaters} {
    foreach inst [repeaters_in_channel 0] {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
    puts "channel repeaters: [llength $held] repeaters in the horizontal channel hold their sites"
  }
  set channel_blockages {}
  foreach channel [channel_boxes] {
    lassign $channel llx lly urx ury
    lappend channel_blockages [odb::dbBlockage_create [ord::get_db_block] $llx $lly $urx $ury]
  }
  detailed_placement
  foreach blockage $channel_blockages {
    odb::dbBlockage_destroy $blockage
  }
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  set left [clear_channels]
  if {$left} {
    error "$left cells other than repeaters stay in the channels"
  }
  report_repeater_moves $repeater_targets "$repeater_what, after improvement"
}
check_placement -verbose
check_macros
check_supplies
check_constraints $results/detail_place_constraints.rpt

write_db $results/6_detail_place.odb
write_def $results/placed.def
write_verilog $results/placed.v

# REPORTS
estimate_parasitics -placement
source $flow_dir/report_placed.tcl
