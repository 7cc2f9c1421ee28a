Integration notes
=================

The texture filter pipe is handed to the cluster top as one hard block,
``texture_filter``, placed once in every texture unit. It holds four copies
of the hardened ``filter_partition`` and the four return SRAMs, and is timed
at 0.909 ns on ``core_clk`` and 4.0 ns on ``ring_clk``. The ports and the
ring protocol are given in the interface note (*Texture filter pipe
interface*), and the sizes and budgets behind them in the specification
(*Texture filter pipe specification*).

Hand-off
--------

``make handoff`` gathers the views of the main grade into
``build/handoff/`` (``make handoff GRADE=1200mhz`` into
``build/handoff_1200mhz/``) from the layouts that sign-off passed. It is the
fifth step of ``make signoff`` and ``make handoff-check`` the sixth, so every
release build makes and tries its own hand-off. Nothing in the folder is
committed, because each file is made from the committed RTL and scripts.

.. list-table:: Hand-off folder
   :header-rows: 1

   * - File
     - What it is for
   * - ``texture_filter.gds``
     - The block's layout for the chip's GDS merge, with the partition's
       GDS merged in. The SRAMs are empty cells (below).
   * - ``filter_partition.gds``
     - The partition's own layout, as merged into the block.
   * - ``texture_filter.lef``
     - The abstract for the chip's floorplan and router, with the M7
       obstruction cut to leave the reserved tracks open.
   * - ``filter_partition.lef``
     - The partition's abstract, for reading the block's netlist and layout.
   * - ``texture_filter_{ss,tt,ff}.lib``
     - Timing views of the block, one a corner, each written in a session
       of its own corner, with the block's leakage at that corner.
   * - ``filter_partition_{ss,tt,ff}.lib``
     - The same for the partition, as sign-off of the block reads them.
   * - ``texture_filter.v``, ``filter_partition.v``
     - The final netlists, with the scan chains stitched and the spare
       cells in place.
   * - ``texture_filter_{ss,tt,ff}.spef``, ``filter_partition_{ss,tt,ff}.spef``
     - Sign-off's extraction of each routed layout. The block's SPEF stops
       at the partitions' pins.
   * - ``texture_filter.{func,shift}.{ss,tt,ff}.sdc``
     - The block's constraints for each mode and corner, plain SDC.
   * - ``filter_partition.{func,shift}.{ss,tt,ff}.sdc``
     - The partition's constraints, likewise.
   * - ``approved_cells.txt``, ``instance_report.txt``
     - The approved cell list derived from the installed libraries, and the
       report of both final netlists against it (no cell outside it, the
       SLVT share).
   * - ``cell_list.py``, ``cell_report.py``
     - The scripts that make those two files. ``cell_list.py
       --liberty-dir LIBERTY_DIR --lef CELL_LEF... --out DIR`` writes the
       list, and ``cell_report.py NETLIST --cells DIR --macro NAME...``
       checks a netlist against it.
   * - ``manifest.txt``
     - Every other file with its SHA-256, the commit and grade, and the two
       sign-off runs whose layouts the files come from.

The grade's folder holds the same names. Its SDC files come from the
grade's constraints (``constraints/*_1200mhz.func.sdc`` and the shift
constraints), and its views and parasitics from the grade's layouts.

Building and checking
~~~~~~~~~~~~~~~~~~~~~

* ``make handoff [GRADE=1200mhz]`` needs a passing sign-off run of both
  levels in the same build. The manifest step stops unless the run's
  report judged exactly the final DEF that the files come from.
* ``make handoff-check [GRADE=1200mhz]`` loads every file of the folder
  in fresh sessions with an empty ``HOME``, from a copy of the folder
  outside the build tree and with nothing else but the kit. It fails on any error, unread file, unconstrained port,
  unannotated loaded net or open GDS reference other than the SRAMs, and
  on a manifest that does not match the files.
* ``make handoff-sdc-compare [GRADE=1200mhz]`` reads each SDC back on the
  final layout and compares it, command by command and port by port, with
  the constraints as sign-off read them in its run of that layout.
* ``make handoff-check-cases`` and ``make handoff-sdc-compare-case`` show
  both checks refusing broken copies: an SDC that sources a missing file,
  a SPEF of the other level, a LEF with a pin removed, and an SDC with one
  input delay moved by 10 ps.

Constraints
~~~~~~~~~~~

The constraints in ``constraints/`` give every port budget from the mean
clock arrival at the level's registers, through a procedure of the sign-off
installation, so they load only where that installation is. The hand-off
SDC are resolved instead. ``flow/handoff_sdc.tcl`` reads the final layout
with the corner's libraries and sign-off's parasitics, propagates the
clocks, reads the level's constraints as sign-off does, and writes what the
timer holds with ``write_sdc``. The file starts with ``set_units -time ps
-capacitance fF``, sources nothing and defines nothing.

Each budget then counts from the clock arrival at one named register, the
``-reference_pin`` of every input and output delay. It is the register whose
clock arrival lies nearest the mean arrival of the level's rising-edge
registers at that corner (SRAMs, clock gates and the partitions left out of
the mean), which is the register sign-off took. It differs from corner to
corner, and the read-back comparison shows it equal to sign-off's in every
file.

.. list-table:: Reference registers of the 1.1 GHz hand-off of release 1.5 (``core_clk``; ``ring_clk`` at the top in the last column)
   :header-rows: 1

   * - Level, corner
     - ``core_clk`` reference register
     - ``ring_clk`` reference register
   * - partition, SS
     - ``u_pixel_queue.g_entry[9].stored[45]``
     - none
   * - partition, TT
     - ``u_interpolator.u_channel_blue.significand_e5[36]``
     - none
   * - partition, FF
     - ``u_fill_buffer.g_entry[1].stored_texel[246]``
     - none
   * - block, SS
     - ``u_request_input.input_data[248]``
     - ``u_ring_unit.u_ring_node.ring_out_data[3]``
   * - block, TT
     - ``u_request_input.input_data[110]``
     - ``u_ring_unit.u_ring_node.position[0]``
   * - block, FF
     - ``u_return_buffer.done[3][2]``
     - ``u_ring_unit.u_ring_node.counter_registers[81]``

Both modes take the same registers. To time the block with these files, the
cluster reads the block's netlist with the kit's cell libraries of one
corner, the SRAM views and the hand-off's ``filter_partition_<corner>.lib``,
then the SPEF and the SDC of that corner. The SDC already propagates the
clocks and sets the derates (5% early and late on cells and nets, 10% on the
SRAMs), case analysis, port budgets and exceptions. Three points need the
cluster's own settings:

* In shift mode the kit's clock gates pass no clock in the timer, because
  their gated clock arc carries the condition ``(ENA) + (!ENA * SE)``,
  which the timer reads as false once case analysis holds ``scan_en`` at 1.
  With the kit's flop libraries as installed, 6,714 endpoints of the
  partition are unconstrained in shift mode and its reference register has
  no clock. Sign-off times those registers, and so must the cluster: read
  the flop libraries (``asap7sc7p5t_SEQ_*``) with that ``when`` line removed
  from every clock gate, as ``make handoff`` does for its own sessions.
  Functional mode is not affected.
* The driving cell (``BUFx4_ASAP7_75t_R``) and the 5 fF load stand for the
  block's neighbours in its own sign-off. In the cluster, the real
  neighbours replace them.
* The SDC time the block on its own. Against the cluster's registers, the
  block's Liberty views carry the same budgets, from the same mean.

Abstracts
~~~~~~~~~

.. list-table:: LEF contents
   :header-rows: 1

   * - Item
     - ``texture_filter.lef``
     - ``filter_partition.lef``
   * - Size
     - 311.04 x 291.6 um, CLASS BLOCK
     - 148.608 x 108 um, CLASS BLOCK
   * - Signal pins
     - 960, on M4 (267), M5 (517) and M6 (176)
     - 594, all on M5
   * - Clock pins
     - ``core_clk`` and ``ring_clk``, USE CLOCK, set in the step that
       writes the abstract
     - ``core_clk``, USE CLOCK
   * - Power pins
     - ``VDD`` and ``VSS`` on the M9 straps (31 rectangles each)
     - ``VDD`` and ``VSS`` on the M6 straps (20 and 21 rectangles)
   * - Obstructions
     - M1 to M9 over the whole block, M7 cut into 1,621 strips
     - M1 to M6 over the whole block
   * - Reserved M7 tracks
     - Every third M7 track open, with its spacing on either side
     - Not applicable (the partition uses M1 to M6)
   * - Antenna data
     - None
     - None

Both abstracts also list the threshold implant layers (``LVTN`` to
``SLVTP``) among their obstructions, which a router ignores.

.. list-table:: Liberty contents (each corner, SS, TT and FF)
   :header-rows: 1

   * - Item
     - ``texture_filter_<corner>.lib``
     - ``filter_partition_<corner>.lib``
   * - Pins
     - 962 (VDD and VSS included)
     - 596
   * - Setup and hold arcs on inputs
     - 513 setup, 586 hold
     - 501 each
   * - Clock-to-output arcs
     - 688
     - 156
   * - Clock insertion
     - ``min_clock_tree_path`` and ``max_clock_tree_path`` on both clocks
     - the same on ``core_clk``
   * - Clock checks
     - minimum period and pulse width on both clocks
     - the same on ``core_clk``
   * - Leakage
     - ``cell_leakage_power``: the block's own cells and return SRAMs plus
       four partitions
     - ``cell_leakage_power``: cells and banks
   * - Internal and switching power
     - None
     - None

The chip's flows need two kinds of data that the views lack or carry only
in part:

* Antenna. The kit's technology LEF has no antenna rules and its cell LEFs
  give no gate or diffusion areas, so no installed tool can derive
  ``ANTENNAGATEAREA`` or ``ANTENNADIFFAREA`` for the block's pins, and
  sign-off's antenna check has nothing to judge in this kit. The LEFs carry
  none. A chip flow that applies its own antenna rule must take the gate
  and diffusion areas from the cells that the hand-off netlists connect to
  each pin.
* Power. Leakage is in the Liberty views, from the timer's power report
  of each level at that corner, with the SRAMs from their typical-only
  views at every corner. Since release 1.5 it is written in the step that
  writes the views, and the top is laid out and signed off on the same
  views that the hand-off copies, so the Liberty the cluster receives is
  the one the top was closed with (run record *Hold buffer recovery*,
  Views with leakage). Dynamic power is not in any view. The cluster takes
  it from sign-off's power at TT on the bench's workload, which Power below
  gives for each grade with the partitions' leakage counted once.

.. list-table:: Leakage in the hand-off Liberty views of release 1.5 (mW)
   :header-rows: 1

   * - View
     - SS
     - TT
     - FF
   * - partition, 1.1 GHz
     - 1.145
     - 1.043
     - 1.039
   * - block, 1.1 GHz (own 0.562, 0.520, 0.518)
     - 5.141
     - 4.692
     - 4.672
   * - partition, 1.2 GHz
     - 1.139
     - 1.041
     - 1.037
   * - block, 1.2 GHz (own 0.610, 0.525, 0.521)
     - 5.168
     - 4.688
     - 4.669

The SRAMs (``fakeram7_128x64``, ``fakeregfile_64x64``) give 1.03 mW of each
partition's figure at every corner, since their views are typical only.

Manifest
~~~~~~~~

``scripts/handoff_manifest.py`` writes ``manifest.txt`` as the last step of
``make handoff``. Its header names the commit (with ``-modified`` where the
checkout held changes), the grade, and for each level the sign-off run that
passed its layout: verdict, release flag, sign-off version, the SHA-256 of
its ``report.json`` and of the DEF and GDS it judged. Files named
``filter_partition*`` come from the partition's run and ``texture_filter*``
from the block's. The body gives each file's SHA-256 and name, one a line,
in the format of ``sha256sum``, so ``sed '/^#/d' manifest.txt | sha256sum
-c`` checks a copy.

Timing views
~~~~~~~~~~~~

The top's Liberty views are timed on sign-off's extraction of the final
layout, the same parasitics that signed the block off, and carry no derates
of their own, so the cluster must derate the block's cell as it derates every
other cell (5% early and late). With that, a comparison with flat timing at
SS and FF on 42 sampled slacks a corner of the request, fill, return and
ring ports (the view check of ``project_checks_11``, on the layouts of
release 1.5) finds no view slack more than 2.7 ps above the flat one
(``ring_out_valid`` hold at FF), and none more than 9.7 ps below it
(``ring_in_data[0]`` hold at SS). In the grade the figures are 1.6 ps
(``ring_in_data[7]`` hold at SS) and 8.0 ps (``ring_in_data[0]`` setup at
SS), in the view check of ``project_checks_1200mhz_6``. Views timed on the flow's own extraction
had been up to 22.8 ps optimistic (``view_check_1``).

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

.. list-table:: Clock arrival at the block's registers after the clock port (clock report of ``project_checks_11``, release 1.5)
   :header-rows: 1

   * - Clock
     - SS
     - FF
   * - ``core_clk``, top's registers, mean
     - 390.8 ps (354.0 to 430.6)
     - 242.7 ps (222.1 to 265.7)
   * - ``core_clk``, partitions' registers (partition pin plus the partition's mean)
     - 351.4 to 366.7 ps
     - 215.8 to 229.6 ps
   * - ``ring_clk``, mean
     - 177.5 ps (176.5 to 180.3)
     - 106.1 ps (104.7 to 110.0)

The clock report times SS and FF only. The top's registers spread over
76.6 ps at SS, since the fill data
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

.. list-table:: Static IR drop by level, release 1.5 (``partition_signoff_20``, ``top_signoff_16``)
   :header-rows: 1

   * - Level
     - Share of the 3% budget
     - Drop
   * - Top, bumps to the partition pins
     - 2.0%
     - 1.27% on VDD, 1.46% on VSS
   * - Partition, its pins to its cells
     - 1.0%
     - 0.43%

Power at TT on the bench's workload (4.2 us at the signed-off period, final
netlists with their parasitics) is 236.85 mW for the block, of which each
partition takes 49.79 mW (``top_signoff_16``, ``partition_signoff_20``). The
SRAMs' share is the assumed macro power. Sign-off's own figure for the
block is 241.03 mW, since it adds the partitions' leakage from their views
(4.17 mW) to their own runs, which already hold it. The table takes that
repeat out.

.. list-table:: Power at TT by group, whole block (sign-off's power reports of ``top_signoff_16`` and ``partition_signoff_20``, each partition group taken four times)
   :header-rows: 1

   * - Group
     - Power
   * - Clock network
     - 11.28 mW
   * - Registers
     - 25.17 mW
   * - Logic
     - 24.57 mW
   * - SRAMs
     - 175.83 mW
   * - Total
     - 236.85 mW
   * - of it, leakage
     - 4.69 mW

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
``make handoff GRADE=1200mhz`` builds the same set of files as above into
``build/handoff_1200mhz/`` from the grade's signed-off layouts of release
1.5 (``partition_1200mhz_signoff_7``, ``top_1200mhz_signoff_8``). Its timing
views are the grade's, and its SDC files are resolved from
``texture_filter_1200mhz.func.sdc``, ``filter_partition_1200mhz.func.sdc``
and the shift constraints, whose port budgets in ns are those of the main
build at the top (request 320 ps, fill 480 ps, return 410 ps, ring 40% of
4 ns). In ``func`` the grade's top makes setup from its core ``scan_in``
ports and to its core ``scan_out`` ports false, since those ports hold still
outside shift. The cluster may treat them as static in ``func``, and must
time them in shift as before.

.. list-table:: Clock arrival at the grade's registers after the clock port (clock report of ``project_checks_1200mhz_6``, release 1.5)
   :header-rows: 1

   * - Clock
     - SS
     - FF
   * - ``core_clk``, top's registers, mean
     - 326.7 ps (270.3 to 370.0)
     - 202.9 ps (169.0 to 228.4)
   * - ``core_clk``, partitions' registers (partition pin plus the partition's mean)
     - 298.3 to 315.4 ps
     - 185.9 to 199.0 ps
   * - ``ring_clk``, mean
     - 123.1 ps (121.7 to 124.1)
     - 73.5 ps (71.2 to 75.2)

.. list-table:: Power of the grade at TT, 1.2 GHz, on the bench's workload (sign-off's power report, the partitions' leakage counted once)
   :header-rows: 1

   * - Part
     - Power
     - Leakage
   * - Each partition (``partition_1200mhz_signoff_7``)
     - 54.60 mW
     - 1.04 mW
   * - Whole block (``top_1200mhz_signoff_8``; sign-off's own figure 263.67 mW)
     - 259.51 mW
     - 4.69 mW (4 x 1.04 + 0.52)

The SRAMs' power for IR is taken at 1.64 mW a bank and 1.09 mW a return
SRAM, scaled from the main build by the clock. The static IR drop is
0.47% in a partition and 1.60% at the top (VSS; VDD 1.39%), against the
same split of 1.0% and 2.0% (``partition_1200mhz_signoff_7``,
``top_1200mhz_signoff_8``), and rests on the same assumed bumps.

Partition budgets, spare cells and decap
----------------------------------------

The partition's port budgets are a contract at both grades: the top's flow
times the partition by budget views that give them, and the boundary report
holds every top layout to them on sign-off's parasitics (specification,
Partition ports and Budget views). Since release 1.5 each minimum input
delay is the top's earliest arrival at FF less 15 ps and each minimum
output delay holds the pins until 20 ps before the partition's earliest
output at FF, so a cluster top that drives the partition's inputs earlier
than this block's top must add its own delay. A cluster that places the partition
elsewhere must keep them. They count from the mean clock arrival at the
partition's registers, measured from its clock pin (154.8 ps at SS and 94.2
ps at FF at 1.1 GHz on the flow's extraction of release 1.5's layout).

.. list-table:: Partition budgets (ps)
   :header-rows: 1

   * - Group
     - 1.1 GHz, maximum / minimum
     - 1.2 GHz, maximum / minimum
   * - ``pix_valid``, ``pix_data`` in
     - 560 / 37
     - 570 / 36
   * - ``fill_row``, ``fill_texel`` in
     - 750 / 53
     - 650 / 43
   * - ``fill_valid`` in
     - 510 / 55
     - 520 / 36
   * - ``cfg_*`` in
     - 640 / 87
     - 610 / 83
   * - ``core_rst_n`` in
     - 360 / 34
     - 380 / 39
   * - ``res_*`` out
     - 420 / -35
     - 550 / -29
   * - ``pix_credit``, ``fill_credit`` out
     - 690 / -16
     - 670 / -12
   * - ``stat_conflict`` out
     - 640 / -26
     - 570 / -27
   * - ``scan_in``, ``scan_out`` in ``func``
     - 40% of the period / ``scan_in`` 11, ``scan_out`` 0
     - 40% of the period / ``scan_in`` 13, ``scan_out`` 0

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

.. list-table:: Decap and spares by level, release 1.5's layouts (decap stage of the layouts that ``top_signoff_16`` and ``top_1200mhz_signoff_8`` judged; capacitance estimated from the cells' fins)
   :header-rows: 1

   * - Level
     - Decap cells
     - Decap
     - Spare cells and ties
   * - Partition, 1.1 GHz
     - 15,326
     - 59.0 pF
     - 440 and 20
   * - Top, 1.1 GHz
     - 11,630
     - 52.0 pF
     - 352 and 16
   * - Partition, 1.2 GHz
     - 15,033
     - 57.2 pF
     - 440 and 20
   * - Top, 1.2 GHz
     - 10,985
     - 50.0 pF
     - 352 and 16

Known limits
------------

The specification lists these with their figures (Known limits).

* The SRAM views are typical only, so SRAM timing, the SRAMs' power and the
  IR drop are estimates, and the drop also rests on the assumed bump map.
* The block places more cells than the 116,000 planned (specification,
  Known limits).
* Footprints that hold their bank columns force every fill. The address
  unit's slot FIFO and the shader's return credits must then cover up to
  27 quads out, the bound on the latency with forced fills, to keep the
  rate. Sized for 17, they hold the rate with forced fills to random
  partitions below 3.7 samples per cycle. With fills on one, two or three
  partitions the rate is below 3.7 whatever they hold (specification,
  Throughput and Latency with fills).
* DRC was read in draws of windows, 36 of the partition's 165 and 192 of the
  block's 960 in the sign-off runs of release 1.5's layouts
  (``partition_signoff_20``, ``top_signoff_16``, and the same in the grade's),
  every draw clean.
* The block's timing views are a few ps optimistic against flat timing on
  some sampled ports (Timing views).
* Shift constraints need the kit's flop libraries without the clock gate
  arc condition, or a timer leaves the registers behind every clock gate
  untimed (Constraints). The views carry no antenna data and no dynamic
  power (Abstracts).
