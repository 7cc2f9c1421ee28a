# DESIGN
set design texture_filter
set level top
set thread_count 8

# The partition enters as the views of its routed layout and its GDS. The
# flow times it by the budget views, whose port arcs give the partition's
# budgets, a slow and a fast one, so that placement and repair keep the
# arrivals at its pins inside them. The top's own timing views are written
# with the partition's views of the same corner.
set partition_dir $::env(PARTITION_DIR)
set partition_views $partition_dir/views
set macro_lefs [list $platform/lef/fakeregfile_64x64.lef $partition_views/filter_partition.lef]
set macro_libs [list $platform/lib/NLDM/fakeregfile_64x64.lib $partition_views/budget/filter_partition_ss.lib]
set fast_macro_libs [list $platform/lib/NLDM/fakeregfile_64x64.lib $partition_views/budget/filter_partition_ff.lib]

# A report that times the layout on the partition's own views sets
# PARTITION_VIEW_KIND to real.
if {[info exists ::env(PARTITION_VIEW_KIND)] && $::env(PARTITION_VIEW_KIND) eq "real"} {
  set macro_libs [list $platform/lib/NLDM/fakeregfile_64x64.lib $partition_views/filter_partition_ss.lib]
  set fast_macro_libs [list $platform/lib/NLDM/fakeregfile_64x64.lib $partition_views/filter_partition_ff.lib]
}
set view_macro_libs {}
foreach view_corner {ss tt ff} {
  dict set view_macro_libs $view_corner [list $platform/lib/NLDM/fakeregfile_64x64.lib \
    $partition_views/filter_partition_$view_corner.lib]
}
set macro_gds [list $partition_dir/final.gds]
# The SRAMs of the kit have no layout, at the top nor inside the partition
# GDS, and stay empty cells there.
set gds_allow_empty {fakeregfile_64x64|fakeram7_128x64}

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
# partition pins on the top's M5 tracks. The horizontal channel is 10.8 um
# (5 row pairs), since at 8.64 um its horizontal tracks overflowed with the
# repeaters of the nets to the lower partitions' pins. Both stay under the
# 12 um limit. The horizontal channel holds clock buffers and repeaters, and
# after the tree the vertical one holds clock buffers only (see top_cts.tcl).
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
set horizontal_channel 10.8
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
# Every third M7 track is kept for chip routes over the block by routing
# obstructions (see RESERVED M7 TRACKS below), so the router sees two thirds
# of the M7 capacity without a further adjustment.
set tap_distance 25
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4

# The top's long nets cross the partitions on M7 and run along the bands on
# M6, so placement estimates its signal wires by those two layers.
set signal_wire_layers {M6 M7}

# POWER GRID
# M1 and M2 rails with M5 and M6 straps in the bands. M8 and M9 form a mesh
# over the whole die. The M9 straps stand 10 um apart on each net, so that
# every bump feed point (50 um apart on each rail) lies on one. The M8
# straps follow the M6 straps, one over each M6 strap of its net in the bands
# and in both partition rows (see the partition's settings for the M6 pitch).
# M8 carries the current sideways from the bump columns to the partitions,
# so its straps are as wide as the 1 um spacing between wide straps allows. M7 carries only straps of
# minimum width on free tracks (see top_m7_tracks.tcl), one on every sixth
# track that can take one and every one within 6 um of a partition's middle.
set pdn_pin_layer M9
set rail_width 0.018
set m5_strap {-width 0.12 -spacing 0.072 -pitch 4.32 -offset 0.3}
set m6_strap {-width 0.288 -spacing 2.412 -pitch 5.4 -offset 3.753}
set m8_strap {-width 1.7 -spacing 1.0 -pitch 5.4 -offset 1.053}
set m9_strap {-width 3.0 -spacing 2.0 -pitch 10.0 -offset 10.0}
set m7_strap_width 0.032
set m7_strap_period 6
set m7_spine_half_width 6.0
set ram_m5_strap {-width 0.12 -spacing 0.072 -pitch 1.44 -offset 0.6}
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114
set macro_grid_halo 0.54

# RESERVED M7 TRACKS
# Tracks are counted from the first one of the M7 grid, and those whose index
# modulo the period equals the phase are kept for chip routes.
set m7_reserved_period 3
set m7_reserved_phase 0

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

# The pixel drive registers that started chains sat on the late branch of
# their clock gate, 63.5 ps from the mean port register arrival at SS.
set scan_ends_ungated 1

# Once the tree stands, each chain is stitched again leaf by leaf (see
# cts.tcl), so that few scan inputs take a flop of another leaf.
set scan_order_by_leaf 1

# PLACEMENT
# Timing-driven placement buffers the long nets to the partition pins while
# the cells still move, and the chains it leaves detour through the bands
# (one fill_texel path ran through 13 buffers by way of the south band).
# Those buffers are taken out once the cells stand, the nets are buffered
# again on the final placement, and setup is repaired there.
set place_density 0.55

# Registers of the request and fill inputs stay in the north band, those of
# the return buffer in the south band (see global_place.tcl).
set band_registers {
  north {u_request_input.* u_fill_input.*}
  south {u_return_buffer.*}
}
set rebuffer_placed_nets 1

# SPARE CELLS
# The partition's island mix, 16 islands in all: eight along the middle of
# the north band and eight in the rows over the return SRAMs, none nearer
# than spare_mouth (um) to the vertical channel's x. The channels hold no
# spares.
set spare_mix {
  inv   INVx2_ASAP7_75t_R    4
  buf   BUFx2_ASAP7_75t_R    2
  nand2 NAND2x1_ASAP7_75t_R  3
  nor2  NOR2x1_ASAP7_75t_R   2
  aoi21 AOI21x1_ASAP7_75t_R  1
  oai21 OAI21x1_ASAP7_75t_R  1
  aoi22 AOI22x1_ASAP7_75t_R  1
  oai22 OAI22x1_ASAP7_75t_R  1
  ao22  AO22x1_ASAP7_75t_R   2
  xor2  XOR2x1_ASAP7_75t_R   1
  flop  SDFHx1_ASAP7_75t_R   2
  tiehi TIEHIx1_ASAP7_75t_R  1
  tielo TIELOx1_ASAP7_75t_R  1
}
set spare_bands {
  north 8 0.5
  south 8 0.8
}
set spare_mouth 10.0

# PORT BUFFERS
set port_buffer BUFx2_ASAP7_75t_L

# CLOCK TREE
# LVT buffers, estimated on M5 as for the partition. The core clock trunk
# runs down the vertical channel to the four partition clock pins and the
# bands, and the tree builder balances the top's registers against each
# partition pin plus the insertion delay that the partition view gives.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L

# Without a skew limit the tree builder clocked the partition pins 100 to
# 150 ps earlier than their insertion delay asks, and the paths out of the
# partitions then took over 3,000 hold buffers. A skew bound of 30 ps, the
# port skew that sign-off allows on ASAP7, brings the pins within 20 ps. The
# bound is an option of the router's own, kept with the tools.
source [file join [file dirname [info script]] .. tools router_options.tcl]
set clock_tree_args $router_clock_tree_args(top)
set post_cts_hook [file join [file dirname [info script]] top_cts.tcl]

# CLOCK ARRIVAL PLAN
# The return SRAMs take clock buffers of their own from the net three levels
# above their leaves, so that they are clocked ahead of the staging
# registers that write them and their 50 ps of hold is met by the clock. The
# specification derives the plan (Clock arrival plan).
set clock_hoisted_pins {
  u_return_buffer.g_ram*.u_ram.u_ram/*clk 3
  u_return_buffer.g_stage*.u_stage_gate.u_icg/CLK 2
}
set clock_hoist_buffer BUFx12f_ASAP7_75t_L

# The fill broadcast data registers come two buffer stages behind the rest,
# so that the fill data pins of all four partitions switch late enough for
# the partition's minimum input delay, once for all four copies rather than
# by hold buffers at each copy's pins. With one stage the pins switched only
# 38.5 ps after the partition's mean at FF. The four valid registers stay on
# the tree, since a stage took them to 39 ps of the 45.45 ps port register
# skew limit. The output registers come one stage late, so that the outputs'
# minimum delay of 0 holds without buffers whichever register the tree puts
# nearest the mean.
set clock_late_groups {
  u_fill_input.broadcast_texel* 2
  u_fill_input.broadcast_row*   2
  u_return_buffer.ret_*         1
}

# TIMING REPAIR
# The hold margin covers the flow's optimism against sign-off, at most 9.6 ps
# on any endpoint of the top (make hold-correlation, on the fill input
# registers).
set setup_margin 5
set hold_margin 10
set slvt_cap_pct 25.0
set repair_setup $router_repair_setup(top)

# ROUTING
set pre_global_route_hook [file join [file dirname [info script]] top_route.tcl]
# A single fill broadcast net can miss by some 30 ps on the global routes
# (-30.4 ps, TNS -30.4 ps, with the budgets of release 1.5), which the ECO
# stage's repair mends on the routed nets, so detailed routing starts from
# there.
set route_setup_gate -40
set route_hold_gate -5

# ECO
# On the long nets over the partitions sign-off read up to 1.32 times the
# slew of the flow's own extraction at SS (328 ps for 248 ps, 365 ps for
# 287 ps), so repair on global routes and the ECO stage hold slew to 230 ps
# against the libraries' 320 ps. Repair on global routes keeps a further 10%
# in hand, since one fill net to a partition pin still came out at 250 ps
# after routing, beyond what sizing its driver could mend.
set eco_max_slew 230
set route_slew_margin 10
# The routed top is repaired until setup at SS keeps 10 ps on the flow's
# extraction. With no floor the 1.1 GHz top of release 1.5 ended at +2.3 ps
# in the flow and -4.1 ps at sign-off, on a reset path to the fill credit
# counters whose 25.7 fF net behind a BUFx2 sign-off read 6.4 ps slower.
set eco_setup_target 10

# POWER RECOVERY
# Cells step up in threshold voltage where setup at the slow corner stays at
# or above this floor (ps), or where it already was if lower. Sign-off read
# the top's setup 15 ps worse than the flow's extraction after a recovery to
# 30 ps, and flat timing across the partition edge costs a few ps more.
set power_setup_floor 40
set power_keep_port_paths 0
set power_slack_guard 2
set power_batch_size 200

# DECAP
# The target holds half the charge that the clock network and the registers
# draw at each clock edge, at a droop of 10% of the supply, from their power
# at TT on the workload (specification, Decap). Each cell's capacitance is
# an estimate from its fins (0.103 fF a fin, from INVx1's input pin). Half of
# each bin's free sites stays free for later changes.
set decap_cells {DECAPx10 6.2 DECAPx6 3.7 DECAPx4 2.47 DECAPx2 1.24 DECAPx1 0.62}
set decap_bin 5.0
set decap_free_share 0.5
set decap_target_pf 52
set decap_clock_mw 2.06
set decap_register_mw 3.52

# FINISH
set pre_gds_hook [file join [file dirname [info script]] top_finish.tcl]

# Fillers of every threshold voltage, since a row gap beside an LVT or SLVT
# cell takes a filler of the same implant.
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
