# DESIGN
set design filter_partition
set level partition
set thread_count 8

set macro_lefs [list $platform/lef/fakeram7_128x64.lef]
set macro_libs [list $platform/lib/NLDM/fakeram7_128x64.lib]

# CELLS
set tap_cell TAPCELL_ASAP7_75t_R
set scan_flop SDFH

# OUTLINE
# The outline is sized from the synthesized netlist of the trial and fixed at
# RTL freeze. Final utilization counts standard cells with taps plus macros
# over the core:
#
#   core = (A_cells * (1 + g_scan) * (1 + g_late) + A_taps + A_macros) / 0.52
#
#   A_cells   3947 um2, synthesis of the trial RTL (28,322 cells, 5,347 flops)
#   g_scan    +390 um2, each flop grows from 0.292 to 0.365 um2 as SDFHx1
#   g_late    0.15, for the clock tree, hold buffers and timing repair
#   A_taps    about 155 um2 at a tap pitch of 25 um
#   A_macros  8 * 16.72 * 21.6 = 2889 um2
#
# That asks for 15,440 um2 of core. At a width of 1.4 times the height the
# core is 147 by 105 um. The first full pass ended with 5,007.5 um2 of
# standard cells and taps and 2,889.2 um2 of banks, which at 52 % asks for
# 15,186 um2, 145.8 by 104.2 um at 1.4 to 1. The die is rounded to 148.608
# by 108.0 um, 86 steps of 1.728 um in x and 50 of 2.16 um in y, so that the
# top places every copy on its own sites, rows and tracks. With margins of
# 0.864 and 2.16 um the core is 146.88 by 103.68 um (2720 sites by 384 rows,
# 15,229 um2), 51.9 % at the end of that pass.
set die_area {0 0 148.608 108.0}
set core_area {0.864 2.16 147.744 105.84}
set utilization_target 52.0

# MACROS
# Macro origins step by 0.432 um in x (sites and M5 tracks) and 2.16 um in y
# (rows and M4 tracks), so every bank pin lies on an M4 track.
set macro_step {0.432 2.16}
set bank_master fakeram7_128x64
set bank_orient_west MY
set bank_orient_east R0
# Stacked banks stand one M4 step apart. Abutted, the lowest read data pin
# of the upper bank (48 nm above its edge) left the router no clean access,
# and every inner abutment kept a spacing fault and a short to VSS.
set bank_column_gap 2.16
set macro_halo {1.08 0.54}           ;# row-free margin x and y

# A bank has 73 inputs, each of which may need up to five BUFx2 (0.087 um2)
# for its 50 ps of hold, so a column of four banks takes up to 127 um2 of
# buffers along its 86.4 um of pins. That fills 1.47 um at full density, and
# the strip below is kept free of the placed logic for them.
set pin_keepout_width 2.16

# PINS
set pin_layer_vertical M5
set pin_layer_horizontal M4
set pin_corner_avoidance 2.16
set pin_sides {
  top    {core_clk core_rst_n pix_valid pix_data* pix_credit fill_valid fill_row* fill_texel* fill_credit cfg_format_enable* cfg_nan_policy stat_conflict scan_en scan_mode scan_in*}
  bottom {res_valid res_quad* res_data* scan_out*}
}

# TAPS AND ROUTING
set tap_distance 25
set min_routing_layer M2
set max_routing_layer M6
set min_clock_layer M4

# POWER GRID
set pdn_pin_layer M6
set rail_width 0.018
# The M5 offset keeps every strap at least 0.8 um from the pin edge of a
# bank. With an offset of 0.3 um a strap pair stood 60 nm inside the east
# banks, and its vias onto the bank supply pins came 37 nm from the signal
# wires that end on the bank pins (M4 spacing 40 nm).
set m5_strap {-width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.3}
# The M6 pitch of 5.4 um divides the 118.8 um between the two partition rows
# of the top, and the two nets stand half a pitch apart. The top can then lay
# an M8 strap of each net over every M6 strap of that net in every copy.
set m6_strap {-width 0.288 -spacing 2.412 -pitch 5.4 -offset 0.513}
set macro_grid_halo 0.54

# SCAN
# Chains run from scan_in on the north edge to scan_out on the south edge,
# one vertical strip of the core each, ordered by strip from west to east.
set scan_chains {
  core_clk {first 0 count 16}
}
set scan_order north_to_south
set scan_enable_port scan_en
set scan_max_length 500
set scan_first_stage_pattern {*stage1*}

# Once the tree stands, each chain is stitched again leaf by leaf (see
# cts.tcl), so that few scan inputs take a flop of another leaf.
set scan_order_by_leaf 1

# PLACEMENT
set place_density 0.62
set rebuffer_placed_nets 0

# SPARE CELLS
# Islands of one fixed mix for metal-only changes, 22 cells each, placed
# after global placement (specification, Spare cells). The kit has no 2:1
# multiplexer, so an AO22 and one of the island's inverters stand in for
# one. Twenty islands on a 5 by 4 grid over the logic between the bank
# columns give 440 spares, 1.4% of the partition's cells. The flops are scan
# flops, so that a change can stitch one into a chain.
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
set spare_grid {5 4}

# PORT BUFFERS
set port_buffer BUFx2_ASAP7_75t_L

# CLOCK TREE
# The tree is built of LVT buffers, which keep the insertion delay and the
# clock pin slew low, and is estimated on M5, where it is routed.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L

# CLOCK ARRIVAL PLAN
# The banks are clocked ahead of the registers that drive their inputs, so
# that their 50 ps of hold is met by the clock rather than by buffers on 73
# inputs a bank, and the bank read gains the same time. Each bank clock
# takes a buffer of its own from the net three levels above its leaf. The
# specification derives the lead (Clock arrival plan).
set clock_hoisted_pins {
  u_bank*.u_ram/clk 3
}
set clock_hoist_buffer BUFx12f_ASAP7_75t_L

# TIMING REPAIR
# Margins are in ps. Hold keeps 15 ps in hand: sign-off read 2 to 4 ps less
# hold at FF than the flow's own extraction, and flat timing at the top
# reads hold inside a partition 4 to 6 ps worse than the partition alone.
set setup_margin 5
set hold_margin 15
set slvt_cap_pct 25.0

# ROUTING
# Detailed routing starts only from a global route without overflow whose
# setup and hold at the slow and the fast corner miss by no more than these
# (ps), since repair after detailed routing moves little.
set route_setup_gate -20
set route_hold_gate -5

# POWER RECOVERY
# Cells step up in threshold voltage where setup at the slow corner stays at
# or above this floor (ps), or where it already was if lower. Sign-off read
# the partition's setup about 6 ps better than the flow's extraction. The
# cells on port paths keep their threshold voltage, so that the timing views
# that the top is built from still hold.
set power_setup_floor 20
set power_keep_port_paths 1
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
set decap_target_pf 71
set decap_clock_mw 2.31
set decap_register_mw 5.34

# BUDGET VIEWS
# The copy of each timing view that the top's flow reads gives the port
# budgets with the boundary report's margin of 10 ps, less what the top's
# own repair margins already keep (5 ps setup, 10 ps hold). Setup also keeps
# 15 ps for sign-off's extraction, which reads the top's long nets up to
# 15 ps slower than the flow's, and hold 5 ps for the flow's optimism at
# the partition pins, where the flow read hold up to 5.3 ps better than
# sign-off on the pins with under 80 ps of slack.
set budget_view_setup_margin 20
set budget_view_hold_margin 5

# The top derates every cell's delays by 5%, the partition's arcs too, so
# the output arcs are written divided by these derates (early, late).
set budget_view_derates {0.95 1.05}

# FINISH
# Fillers come in every threshold voltage, since each gap takes the implant
# of the cells beside it. The banks have no layout, so they stay empty cells
# in the GDS. Macros with a layout of their own go into macro_gds.
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set gds_allow_empty {fakeram7_128x64}
