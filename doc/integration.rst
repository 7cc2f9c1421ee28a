Integration notes
=================

The texture filter pipe is handed to the cluster top as one hard block,
``texture_filter``, placed once in every texture unit. It holds four copies
of the hardened ``filter_partition`` and the four return SRAMs, and is timed
at 0.909 ns on ``core_clk`` and 4.0 ns on ``ring_clk``. The ports and the
ring protocol are given in the interface note (*Texture filter pipe
interface*), and the sizes and budgets behind them in the specification
(*Texture filter pipe specification*).

Views
-----

``make handoff`` builds every view from a clean checkout into
``build/handoff/``, from the signed-off layouts; it does so as the last step
of each release build (``release_4`` for release 1.3). Nothing in the table is
committed, because each view is made from the committed RTL and scripts.

.. list-table::
   :header-rows: 1

   * - File
     - What it is for
   * - ``texture_filter.gds``
     - The block's layout for the chip's GDS merge, with the partition's
       GDS merged in. The SRAMs are empty cells.
   * - ``filter_partition.gds``
     - The partition's own layout, as merged into the block.
   * - ``texture_filter.lef``
     - The abstract for the chip's floorplan and router, with the M7
       obstruction cut to leave the reserved tracks open.
   * - ``filter_partition.lef``
     - The partition's abstract, for reading the partition netlist.
   * - ``texture_filter_{ss,tt,ff}.lib``
     - Timing views of the block at SS, TT and FF, each written in a
       session of its own corner from the SDC without its driving cell.
   * - ``filter_partition_{ss,tt,ff}.lib``
     - The same for the partition, as sign-off of the block reads them. The
       block's own flow times the partition by budget copies of these
       (``views/budget/``), which are not handed off: the partition's
       constraints carry the same budgets.
   * - ``texture_filter.v``, ``filter_partition.v``
     - The final netlists, with the scan chains stitched.
   * - ``texture_filter_{ss,ff}.spef``, ``filter_partition_{ss,ff}.spef``
     - Sign-off's parasitics of the routed layouts, for flat timing of the
       chip.
   * - ``texture_filter.{func,shift}.sdc``
     - The block's constraints in both modes, with the port budgets.
   * - ``filter_partition.{func,shift}.sdc``
     - The partition's constraints in both modes, with its port budgets.
   * - ``approved_cells.txt``
     - The approved cell list, derived from the installed libraries.
   * - ``instance_report.txt``
     - The instance report of both final netlists: cells outside the list
       (none) and the SLVT share.
   * - ``cell_list.py``, ``cell_report.py``
     - The scripts that make the two files above. ``cell_list.py
       --liberty-dir LIBERTY_DIR --lef CELL_LEF... --out DIR`` writes the
       list, and ``cell_report.py NETLIST --cells DIR --macro NAME...``
       checks a netlist against it.

The top's Liberty views are timed on sign-off's extraction of the final
layout, the same parasitics that signed the block off, and carry no derates
of their own, so the cluster must derate the block's cell as it derates every
other cell (5% early and late). With that, a comparison with flat timing at
SS and FF on 42 sampled slacks a corner of the request, fill, return and
ring ports (the view check of ``project_checks_9``) finds no view slack more
than 2.9 ps above the flat one (``ring_out_valid`` setup at SS), and 1.7 ps
in the grade (``project_checks_1200mhz_4``). In release 1.1 the figure was
2.2 ps (``project_checks_5``). Views timed on the
flow's own extraction had been up to 22.8 ps optimistic (``view_check_1``).

The partition's views are timed on the flow's own extraction, since the
block's layout reads them; they serve for reading the partition netlist, not
for sign-off timing. The SPEF files of both levels are sign-off's.

The SRAM macros (``fakeram7_128x64`` in the partitions, ``fakeregfile_64x64``
at the top) have typical-corner views only. Their Liberty carries a 10%
derate in every mode, and every timing figure that depends on them is an
estimate until foundry views replace them.

Pins and edges
--------------

The block is 311.04 x 291.6 um. Pins lie on the die edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
   * - North
     - M5
     - ``core_clk``, ``req_valid``, ``req_ready``, ``req_data[255:0]`` (259)
   * - West, upper part beside the north band
     - M4 and M6
     - ``fill_*`` (268: 153 on M4, 115 on M6)
   * - South
     - M5
     - ``ret_valid``, ``ret_ready``, ``ret_data[255:0]`` (258)
   * - East
     - M4 and M6
     - ``ring_*``, ``ring_clk``, ``core_rst_n``, ``ring_rst_n``, ``scan_en``,
       ``scan_mode``, ``scan_in[75:0]``, ``scan_out[75:0]`` (175: 114 on M4,
       61 on M6)

The address unit abuts the north edge, the L2 return arrives from the west
and the shader core takes the returns from the south.

Every data port is registered next to its pin inside the block. The budgets
are counted from the mean clock arrival at those registers:

.. list-table::
   :header-rows: 1

   * - Interface
     - Outside the block, in and out
   * - Request
     - 320 ps
   * - Fill
     - 480 ps
   * - Return
     - 410 ps
   * - Ring
     - 1.6 ns (40% of 4.0 ns)
   * - Scan, shift mode
     - 4.0 ns (40% of 10 ns)

Clocks and resets
-----------------

``core_clk`` and ``ring_clk`` are asynchronous. Every crossing inside the
block is a two-stage synchronizer or data held under a synchronized
handshake, so the cluster needs no relation between them. In shift mode both
clocks run at 100 MHz with ``scan_en`` and ``scan_mode`` high, and
``scan_mode`` bypasses the reset synchronizers.

The port budgets count from the mean clock arrival at the block's own
registers. The cluster balances its registers that talk to the block against
that mean, which the block's timing views also carry.

.. list-table:: Clock arrival at the block's registers after the clock port (``top_signoff_9``, ranges from the clock report of ``project_checks_5``)
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``core_clk``, top's registers, mean
     - 384.6 ps (351.8 to 427.4)
     - 291.2 ps
     - 238.1 ps (217.4 to 266.8)
   * - ``core_clk``, partitions' registers (partition pin plus the partition's mean)
     - 392 to 409 ps
     - not read
     - 243 to 256 ps
   * - ``ring_clk``, mean
     - 153.0 ps (151.8 to 154.9)
     - 114.5 ps
     - 93.0 ps (91.4 to 95.0)

The top's registers spread over 75.6 ps at SS, since the fill data
registers come two buffer stages and the output registers one stage after
the rest, on purpose (*Texture filter pipe specification*, Clock arrival
plan). The port budgets count from the mean of all of them.

Each reset is asynchronous and active low, and is synchronized inside the
block for assertion as well as release, so ready and valid outputs change
only just after an edge of their own clock. The interface note gives the
effect of each reset alone.

.. list-table:: Reset of each domain
   :header-rows: 1

   * - Reset
     - Ports after assertion
     - What is lost
     - After release
   * - ``core_rst_n``
     - ``req_ready``, ``fill_ready`` and ``ret_valid`` fall at the third
       ``core_clk`` edge, or the fourth where the first synchronizer stage
       resolves late, and stay low. ``config_pending`` is set until the core
       has its configuration again.
     - Every quad and fill in flight, the stall counters and the texel
       store. The address unit must invalidate every tag when it asserts
       ``core_rst_n``.
     - ``fill_ready`` rises within 8 core cycles, ``req_ready`` within 64
       core cycles plus 8 ring cycles, once the configuration has landed.
   * - ``ring_rst_n``
     - ``ring_out_valid`` falls at the second or third ``ring_clk`` edge.
     - The ring registers return to their reset values, which the core
       applies. Filtering goes on.
     - The node takes no command until it has sampled ``ring_in_valid``
       low at the fourth ``ring_clk`` edge after the rise or later (the
       fifth where the synchronizer resolves late). A message must start no
       earlier than the sixth edge.

Power
-----

M8 and M9 carry a power mesh over the whole block, and the block expects
the chip's bumps on it. The static IR drop is signed off against the bump
pads below, and rests on that assumed bump map and on the macro power that
the specification gives, so its figures are estimates.

.. list-table:: Supply straps and bumps
   :header-rows: 1

   * - Item
     - Value
   * - Bumps
     - 50 um apart on each rail, each a pad about 10 um across on the M9
       strap of its rail, at the points that ``scripts/bump_sources.py``
       prints: VSS columns from x = 11.728 um, VDD columns from
       x = 36.728 um, rows from y = 23 um
   * - M9 straps
     - 3 um wide, 10 um apart on each net, VSS first at x = 11.728 um
   * - M8 straps
     - 1.7 um wide, one over every M6 supply strap of the partitions and
       bands, 5.4 um pitch
   * - M7 straps
     - minimum width on the block's own tracks, never on a reserved track
   * - Macro power assumed
     - 1.5 mW each ``fakeram7_128x64``, 1.0 mW each ``fakeregfile_64x64``

.. list-table:: Static IR drop by level (``partition_signoff_14``, ``top_signoff_9``)
   :header-rows: 1

   * - Level
     - Share of the 3% budget
     - Drop
   * - Top, bumps to the partition pins
     - 2.0%
     - 1.24% on VDD, 1.43% on VSS
   * - Partition, its pins to its cells
     - 1.0%
     - 0.43%

Power at TT on the bench's workload (4.2 us at the signed-off period, final
netlists with their parasitics) is 236.2 mW for the block, of which each
partition takes 49.6 mW (``top_signoff_9``, ``partition_signoff_14``). The
SRAMs' share is the assumed macro power.

.. list-table:: Power at TT by group, whole block (sign-off's power report)
   :header-rows: 1

   * - Group
     - Power
   * - Clock network
     - 11.29 mW
   * - Registers
     - 24.89 mW
   * - Logic
     - 24.21 mW
   * - SRAMs
     - 175.83 mW
   * - Total
     - 236.23 mW
   * - of it, leakage
     - 4.69 mW, 4.64 mW of it in the 36 SRAMs

Routing over the block
----------------------

The block routes M1 to M7, and every third M7 track is reserved for chip
routes over the block. Nothing of the block, supply straps included, comes
within 0.048 um of a reserved track's centre.

.. list-table::
   :header-rows: 1

   * - Item
     - Value (block coordinates)
   * - The block's M7 tracks
     - x = 0.064 + 0.064k um
   * - Reserved M7 tracks
     - x = 0.064 + 0.192k um (1,620 tracks)
   * - The block's M7 supply straps
     - on the track just east of some reserved tracks, x = 0.128 + 0.192k um
   * - Placement of the block
     - x = 0.016 + 0.064n um on a chip that keeps the kit's M7 tracks, or
       any multiple of 0.064 um on a chip whose M7 tracks start at 0
   * - Layers blocked by the abstract
     - M1 to M6, M8 and M9 over the whole block, M7 in strips over the
       block's own tracks
   * - M8 and M9
     - the power mesh only

Note that the kit's own M7 tracks start at 0.016 um, so the block's grid is
0.016 um off a chip that keeps the kit's tracks, which the placement rule
above corrects. Partitions route M1 to M6 and block those layers.

Scan
----

There are 76 chains, none longer than 500 flops, and no chain mixes the two
clocks. The cells are SDFH flops, which have only an inverted output, so a
pattern leaves a chain inverted when its length is odd. The chain order is
that of the final layout (``scan_chains_tree.txt`` of each level's build).

.. list-table::
   :header-rows: 1

   * - Ports
     - Where
     - Clock
     - Flops per chain
   * - ``scan_in[16p+15:16p]`` to ``scan_out[16p+15:16p]``
     - partition ``u_partition<p>``, ``p`` = 0 to 3
     - ``core_clk``
     - 334 (chains 3, 7, 11 and 15 of each partition: 335)
   * - ``scan_in[74:64]`` to ``scan_out[74:64]``
     - top
     - ``core_clk``
     - 230 (chains 65, 67, 68, 70, 71, 73 and 74: 231)
   * - ``scan_in[75]`` to ``scan_out[75]``
     - top
     - ``ring_clk``
     - 210

1.2 GHz grade
-------------

The 1.2 GHz grade is the same block, with the same pins, abstract outline,
straps, bumps, scan chains and resets, timed at 0.833 ns on ``core_clk``.
``make handoff GRADE=1200mhz`` builds the same set of views as above into
``build/handoff_1200mhz/`` from the grade's signed-off layouts
(``partition_1200mhz_signoff_4``, ``top_1200mhz_signoff_4``). Its timing
views are the grade's, and its constraints are
``texture_filter_1200mhz.func.sdc`` and ``filter_partition_1200mhz.func.sdc``
with the shift constraints, whose port budgets in ns are those of the main
build at the top (request 320 ps, fill 480 ps, return 410 ps, ring 40% of
4 ns). In ``func`` the grade's top makes setup from its core ``scan_in``
ports and to its core ``scan_out`` ports false, since those ports hold still
outside shift. The cluster may treat them as static in ``func``, and must
time them in shift as before.

.. list-table:: Clock arrival at the grade's registers after the clock port (clock report of ``project_checks_1200mhz_2``)
   :header-rows: 1

   * - Clock
     - SS
     - FF
   * - ``core_clk``, top's registers, mean
     - 338.0 ps (310.9 to 397.9)
     - 211.3 ps (196.9 to 243.3)
   * - ``core_clk``, partitions' registers (partition pin plus the partition's mean)
     - 332.1 to 344.6 ps
     - 204.2 to 210.5 ps
   * - ``ring_clk``, mean
     - 124.8 ps
     - 74.2 ps

.. list-table:: Power of the grade at TT, 1.2 GHz, on the bench's workload (sign-off's power report)
   :header-rows: 1

   * - Part
     - Power
     - Leakage
   * - Each partition (``partition_1200mhz_signoff_4``)
     - 54.83 mW
     - 1.04 mW
   * - Whole block (``top_1200mhz_signoff_4``)
     - 260.47 mW
     - 4.69 mW (4 x 1.04 + 0.52)

The SRAMs' power for IR is taken at 1.64 mW a bank and 1.09 mW a return
SRAM, scaled from the main build by the clock. The static IR drop is
0.47% in a partition and 1.57% at the top (VSS; VDD 1.37%), against the same split of 1.0% and
2.0%, and rests on the same assumed bumps.

Partition budgets, spare cells and decap
----------------------------------------

The partition's port budgets are a contract at both grades: the top's flow
times the partition by budget views that give them, and the boundary report
holds every top layout to them on sign-off's parasitics (specification,
Partition ports and Budget views). A cluster that places the partition
elsewhere must keep them. They count from the mean clock arrival at the
partition's registers, measured from its clock pin (155.0 ps at SS and 94.3
ps at FF at 1.1 GHz on the flow's extraction of this release's layout).

.. list-table:: Partition budgets (ps)
   :header-rows: 1

   * - Group
     - 1.1 GHz, maximum / minimum
     - 1.2 GHz, maximum / minimum
   * - ``pix_valid``, ``pix_data`` in
     - 560 / 30
     - 570 / 15
   * - ``fill_row``, ``fill_texel`` in
     - 750 / 50
     - 650 / 25
   * - ``fill_valid`` in
     - 510 / 30
     - 520 / 15
   * - ``cfg_*`` in
     - 640 / 45
     - 610 / 15
   * - ``core_rst_n`` in
     - 360 / 0
     - 380 / 0
   * - ``res_*`` out
     - 420 / -30
     - 550 / -30
   * - ``pix_credit``, ``fill_credit`` out
     - 690 / 0
     - 670 / 0
   * - ``stat_conflict`` out
     - 640 / -15
     - 570 / -15
   * - ``scan_in``, ``scan_out`` in ``func``
     - 40% of the period / 0
     - 40% of the period / 0 (``scan_in`` -15)

Both levels hold spare islands for metal-only changes, each of 22 cells
(four INVx2, two BUFx2, three NAND2x1, two NOR2x1, one each of AOI21x1,
OAI21x1, AOI22x1, OAI22x1 and XOR2x1, two AO22x1, two SDFHx1, one TIEHIx1 and
one TIELOx1) and a tie cell that ties every input low. The partition has 20
islands on a 5 by 4 grid between its bank columns, the top 16 in its bands,
none in the channels. A change finds them by name: ``spare_<island>_<kind>_<n>``,
with the island's tie ``spare_<island>_tie`` on the net
``spare_<island>_inputs``. It cuts a spare's inputs off that net on the
routing layers and wires them, and its output, to the logic. The flops hang
on the core clock tree and are outside the chains, with scan input and
enable tied low.

Decap stands before detailed routing near the clock buffers, clock gates and
SRAM pins, in at most half of the free sites of each 5 um bin, so every
region keeps room for ECO cells. The decap cells are in the netlists, for
LVS, and FIXED in the DEF.

.. list-table:: Decap and spares by level, this release's layouts (capacitance estimated from the cells' fins)
   :header-rows: 1

   * - Level
     - Decap cells
     - Decap
     - Spare cells and ties
   * - Partition, 1.1 GHz
     - 15,304
     - 59.1 pF
     - 440 and 20
   * - Top, 1.1 GHz
     - 11,695
     - 52.0 pF
     - 352 and 16
   * - Partition, 1.2 GHz
     - 15,089
     - 57.1 pF
     - 440 and 20
   * - Top, 1.2 GHz
     - 11,240
     - 50.0 pF
     - 352 and 16

Known limits
------------

The specification lists these with their figures (Known limits).

* The SRAM views are typical only, so SRAM timing, the SRAMs' power and the
  IR drop are estimates, and the drop also rests on the assumed bump map.
* The block places 140,482 cells without taps, against 116,000 planned.
* With all fills on one partition and footprints on fixed bank columns, the
  rate falls to 3.24 samples per cycle, and footprints that hold their bank
  columns raise the latency to 26 cycles.
* DRC was read in draws of windows, 36 of the partition's 165 and 192 of the
  block's 960 in the sign-off runs of these layouts, every draw clean.
* The block's timing views are up to 2.2 ps optimistic against flat timing
  on the sampled ports (``ring_out_valid`` hold), and up to 9.1 ps
  pessimistic on two ring inputs (Views).
