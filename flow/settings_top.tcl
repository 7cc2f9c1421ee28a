# DESIGN
set design texture_filter
set level top
set thread_count 8

set partition_dir $::env(PARTITION_DIR)
set macro_lefs [list $platform/lef/fakeregfile_64x64.lef $partition_dir/filter_partition.lef]
set macro_libs [list $platform/lib/NLDM/fakeregfile_64x64.lib $partition_dir/filter_partition_ss.lib]

# CELLS
set tap_cell TAPCELL_ASAP7_75t_R
set scan_flop SDFH

# OUTLINE
# The partitions stand in a 2 x 2 array between a north band (request
# registers, fill unpack, broadcast registers) and a south band (staging
# registers, return SRAMs, output registers). The partition outline comes
# from its own settings.
set partition_settings [interp create]
$partition_settings eval [list set platform $platform]
$partition_settings eval [list source [file join [file dirname [info script]] settings_partition.tcl]]
lassign [$partition_settings eval set die_area] - - partition_width partition_height
interp delete $partition_settings

# The vertical channel is 6 steps of 1.728 um, so the east column keeps the
# partition pins on the top's M5 tracks. The horizontal channel is 8.64 um.
# Both stay under the 12 um limit and hold only clock buffers and repeaters.
#
# The north band is set by the fill pins rather than by its logic. Its west
# edge takes the 268 fill pins on M4 and M6 at every second track, 18 pins a
# micron, so 15 um of edge plus the corner clearance; 21.6 um leaves room.
# The south band holds the 28 um return SRAMs flush with the core edge and
# about 10 um of rows over them for the staging and output registers, which
# gives 38.88 um.
set margin_x 1.728
set margin_y 2.16
set vertical_channel 10.368
set horizontal_channel 8.64
set north_band 21.6
set south_band 38.88

set core_width [expr {2 * $partition_width + $vertical_channel}]
set core_height [expr {$south_band + 2 * $partition_height + $horizontal_channel + $north_band}]
set core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set die_area [list 0 0 [expr {2 * $margin_x + $core_width}] [expr {2 * $margin_y + $core_height}]]

# MACROS
set macro_step {0.432 2.16}
set partition_step {1.728 2.16}
set partition_master filter_partition
set partition_places {u_partition0 {0 1} u_partition1 {1 1} u_partition2 {0 0} u_partition3 {1 0}}
set ram_master fakeregfile_64x64
set ram_order {0 2 1 3}               ;# west to east, under the partition each serves
set macro_halo {1.08 0.54}

# PINS
# Fill pins take the west edge beside the north band, where the unpack is.
set pin_layer_vertical M5
set pin_layer_horizontal {M4 M6}
set pin_corner_avoidance 2.16
set north_band_low [expr {$margin_y + $core_height - $north_band}]
set north_band_high [expr {$margin_y + $core_height}]
set pin_sides [list \
  top    {core_clk req_valid req_ready req_data*} \
  left:$north_band_low-$north_band_high {fill_valid fill_ready fill_data* fill_partition* fill_row* fill_format} \
  bottom {ret_valid ret_ready ret_data*} \
  right  {ring_clk ring_rst_n ring_in_valid ring_in_data* ring_out_valid ring_out_data* core_rst_n scan_en scan_mode scan_in* scan_out*}]

# TAPS AND ROUTING
# Every third M7 track is kept for chip routes over the block, so the router
# sees two thirds of the M7 capacity.
set tap_distance 25
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
set layer_adjustments {M7 0.34}

# The top's long nets cross the partitions on M7 and run along the bands on
# M6, so placement estimates its signal wires by those two layers.
set signal_wire_layers {M6 M7}

# POWER GRID
# M1 and M2 rails with M5 and M6 straps in the bands. M8 and M9 form a mesh
# over the whole die, with the M9 straps of each net 50 um apart under the
# chip's bump feed points. M9 reaches the M6 straps of the bands and of the
# partitions through stacked vias, so M7 holds only their landings.
set pdn_pin_layer M9
set rail_width 0.018
set m5_strap {-width 0.12 -spacing 0.072 -pitch 4.32 -offset 0.3}
set m6_strap {-width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.513}
set m8_strap {-width 1.6 -spacing 10.9 -pitch 25.0 -offset 5.0}
set m9_strap {-width 1.6 -spacing 23.4 -pitch 50.0 -offset 10.0}
set stack_cut_pitch 0.114
set macro_grid_halo 0.54

# SCAN
# The top's own chains start and end at the east edge, 11 on core_clk and
# one on ring_clk.
set scan_chains {
  core_clk {first 64 count 11}
  ring_clk {first 75 count 1}
}
set scan_order east_loop
set scan_enable_port scan_en
set scan_max_length 500
set scan_first_stage_pattern {*stage1*}

# PLACEMENT
# Timing-driven placement buffers the long nets to the partition pins while
# the cells still move, and the chains it leaves detour through the bands
# (one fill_texel path ran through 13 buffers by way of the south band).
# Those buffers are taken out once the cells stand, the nets are buffered
# again on the final placement, and setup is repaired there.
set place_density 0.55
set rebuffer_placed_nets 1
