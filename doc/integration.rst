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
``build/handoff/``. Nothing in the table is committed, because each view is
made from the committed RTL and scripts.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Made by
   * - GDS
     - ``texture_filter.gds`` (partition GDS merged in), ``filter_partition.gds``
     - the layout flow, merged by KLayout
   * - LEF
     - ``texture_filter.lef``, ``filter_partition.lef``
     - abstracts of the routed databases
   * - Liberty
     - ``texture_filter_{ss,tt,ff}.lib``, ``filter_partition_{ss,tt,ff}.lib``
     - timing views, one corner a session, from the SDC without the driving
       cell
   * - Netlist
     - ``texture_filter.v``, ``filter_partition.v``
     - the final netlists, with scan stitched
   * - SPEF
     - ``texture_filter_{ss,ff}.spef``, ``filter_partition_{ss,ff}.spef``
     - extraction of the routed databases
   * - SDC
     - ``texture_filter.func.sdc``, ``texture_filter.shift.sdc``
     - copied from ``constraints/``
   * - Cell list
     - ``approved_cells.txt``, ``instance_report.txt``
     - ``scripts/cell_list.py`` and ``scripts/cell_report.py``

The SRAM macros (``fakeram7_128x64`` in the partitions, ``fakeregfile_64x64``
at the top) have typical-corner views only. Their Liberty carries a 10%
derate in every mode, and every timing figure that depends on them is an
estimate until foundry views replace them.

Pins and edges
--------------

* ``req_*`` and ``core_clk`` are on the north edge, where the address unit
  abuts.
* ``fill_*`` are on the upper west edge, toward the L2 return.
* ``ret_*`` are on the south edge, toward the shader core.
* ``ring_*``, ``ring_clk``, both resets and ``scan_*`` are on the east edge.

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

* ``core_clk`` and ``ring_clk`` are asynchronous. Every crossing inside the
  block is a two-stage synchronizer or data held under a synchronized
  handshake, so the cluster needs no relation between them.
* ``core_rst_n`` and ``ring_rst_n`` are asynchronous and active low. Each is
  synchronized inside the block for assertion as well as release, so ready
  and valid outputs change only just after an edge of their own clock. The
  effect of each reset alone is given in the interface note.
* The core clock reaches the block's own registers 306 to 341 ps after
  ``core_clk`` at SS and 189 to 214 ps after it at FF, and the partitions'
  registers 332 to 352 ps after it at SS (``project_checks_3``). The port budgets
  count from that mean arrival, and the block's timing views carry it, so
  the cluster can balance its own registers against it.
* A core reset makes the texel store undefined. The address unit must
  invalidate every tag when it asserts ``core_rst_n``.
* In shift mode both clocks run at 100 MHz with ``scan_en`` and ``scan_mode``
  high. ``scan_mode`` bypasses the reset synchronizers.

Power
-----

* M8 and M9 carry a power mesh over the whole block. The block expects the
  chip's bumps on that mesh, 50 um apart on each rail, at the points that
  ``scripts/bump_sources.py`` prints (VSS from x = 11.728 um, VDD from
  x = 36.728 um, rows from y = 23 um), each on a pad about 10 um across over
  the M9 strap of its rail. The static IR drop is signed off against those
  pads.
* The M9 straps are 3 um wide and 10 um apart on each net, VSS first at
  x = 11.728 um. The M7 supply straps are minimum width and never stand on a
  reserved M7 track (see Routing over the block).
* The IR budget of 3% is shared between the levels: 2.0% at the top and
  1.0% inside each partition.
* For IR analysis each ``fakeram7_128x64`` counts 1.5 mW and each
  ``fakeregfile_64x64`` 1.0 mW.

Routing over the block
----------------------

The block routes M1 to M7. Every third M7 track is reserved for chip routes
over the block. In block coordinates the block's M7 tracks stand at
x = 0.064 + 0.064k um and the reserved ones at x = 0.064 + 0.192k um. Nothing
of the block, supply straps included, comes within 0.048 um of a reserved
track's centre. The block's M7 supply straps stand on the track just east of
each of some reserved tracks (x = 0.128 + 0.192k um).

Note that the kit's own M7 tracks start at 0.016 um, so the block's grid is
0.016 um off a chip that keeps the kit's tracks. Such a chip must place the
block at x = 0.016 + 0.064n um, or lay its M7 tracks at multiples of 0.064 um.

The LEF abstract blocks M1 to M6, M8 and M9 over the whole block, and M7 in
strips over the block's own tracks, so that the reserved tracks are open to
the chip's router. M8 and M9 hold only the power mesh. Partitions route M1
to M6 and block those layers.

Scan
----

There are 76 chains, none longer than 500 flops: 16 in each partition
(``scan_in[16p+15:16p]`` to ``scan_out[16p+15:16p]`` for partition ``p``),
11 core chains of the top (bits 64 to 74) and one ring chain (bit 75). No
chain mixes the two clocks. The cells are SDFH flops, which have only an
inverted output, so a pattern leaves a chain inverted when its length is
odd.
