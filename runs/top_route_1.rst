Top grid, clock tree and routing
================================

These runs took ``texture_filter`` from placement through detailed routing.
The first ones placed the partition from its placed abstract, the middle
ones from an abstract that we wrote from the partition's clock tree database,
and the last from the partition's routed views. Figures that rest on the two
interim abstracts are estimates of the partition's timing.

Power grid on M7
----------------

The grid joined its M9 straps to the M6 straps of the bands and partitions by
stacked vias, whose M7 landings were as wide as an M9 strap (1.6 um, about 25
tracks) and so covered reserved tracks. M7 now carries straps of minimum
width (32 nm) under each M9 strap, one between each two reserved tracks,
joined to M8 above and to the M6 straps below. A wider strap would need
72 nm of space and could not stand between two reserved tracks, and straps on
both free tracks of a gap would put their V6 and V7 cuts closer than the cut
spacing, which the grid generator refused.

Two further points came up:

- The grid generator puts strap centres on multiples of the M7 pitch from the
  die origin, while the kit's M7 tracks start 16 nm off it, so every strap lay
  between two tracks. The M7 tracks are now laid from the origin at the grid
  stage, and the reserved tracks are counted from that grid.
- With the reserved tracks already blocked, the grid generator dropped every
  V6 via next to them and warned that the partitions' grids held no vias. The
  vias keep their M7 metal inside the 32 nm strap, so the tracks are blocked
  after the grid is built, ahead of global routing, and the route stage then
  checks that no supply shape on M7 comes within spacing of a reserved track:

.. code-block:: text

   m7 tracks: 1638 reserved tracks blocked
   m7 tracks: 7517 supply shapes on M7 keep off the reserved tracks

Clock tree
----------

With the clock tree abstract of the partition (insertion delay 179 to 208 ps
over the slew range), the tree builder without a skew limit clocked the
partition pins at 100 to 162 ps while the top's registers stood at 414 to
479 ps, and hold repair took 3,420 buffers. The tree builder's own summary
gave latencies from 93.7 to 416.2 ps, a skew of 322.5 ps and at most 45.1 ps
of slew at a register.

A skew limit of 30 ps in the tree builder brought the partition pins to 192 to
212 ps, against the 210 ps that the insertion delay asks for, and the
registers to 388 to 425 ps. The remaining hold buffers sit on the input
ports, whose budgets count from the mean register arrival with a minimum
delay of 0, so the 5% early and late derates on a 370 ps clock path alone
take about 37 ps of hold there. The bands have room for them.

Channels
--------

With the horizontal channel at 8.64 um, global routing overflowed next to the
vertical channel (up to 136% near (147.1, 159.6) um). Repair had put the
buffers of ``fill_texel`` and ``scan_in`` nets of the lower partitions into
the vertical channel, the only free sites between the partition columns, and
their wires then ran along the horizontal channel to the pins. The congestion
report showed, for example, a slew buffer (BUFx3_ASAP7_75t_R) at (155, 136) um
in the vertical channel driving ``fill_texel[399]`` of ``u_partition2``.

Closing both channels to all but tree buffers sent the repeaters of the
upper partitions' results far off, and setup fell to -612.6 ps through
chains of 30 buffers. Widening the horizontal channel to 10.8 um alone routed
globally once, but repair at global route put 1,617 nets through the lower
vertical channel against 1,149 tracks. The vertical channel is now an
exclusive region after the tree, holding only its tree buffers and taps,
while the horizontal channel (10.8 um, under the 12 um limit) keeps the
repeaters next to the pins that face it. Global routing then finished
without overflow.

The run on the clock tree abstract left 12 router violations, all M5 shorts
at the upper edge of each partition, where that abstract still had three
scan ports on the tracks of ``fill_texel`` ports. The partition's routed
views have those ports moved, and the run on them routed clean.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Partition view
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - Router violations
     - Cells
   * - placed, new grid
     - placed abstract
     - placement
     - +135.9
     - 0
     - not timed
     - not routed
     - not routed
     - 11,624
   * - default tree
     - tree abstract
     - tree
     - +8.6
     - 0
     - +8.1 (FF, 3,420 hold buffers)
     - not routed
     - not routed
     - 16,512
   * - skew 30 ps, 8.64 um channel
     - tree abstract
     - global route
     - +13.1 (tree)
     - 0
     - +6.7 (FF)
     - 136% at the channel junction
     - not routed
     - 16,182
   * - 10.8 um channel, vertical channel closed
     - tree abstract
     - detailed route
     - +12.2 (global route)
     - 0
     - not read
     - none
     - 12
     - about 16,800
   * - 10.8 um channel, vertical channel closed
     - routed views
     - detailed route
     - +42.1
     - 0
     - -0.9 (FF)
     - none
     - 0
     - 23,157
   * - the same, after the ECO stage and fill
     - routed views
     - GDS merged
     - -7.1
     - -7.1
     - +7.3 (FF)
     - none
     - 0
     - 24,534 (17.3% SLVT)

The last run was made in a scratch folder with a copy of the clock tree
stage that takes two clock pins on one macro (``wclk`` and ``rclk`` of each
return SRAM) and the skew limit, and with a copy of the detailed placement
stage that fences the channels while it legalizes. The committed stages do
not have either yet, so ``make final-top`` stops at the tree until they do.
The ECO stage mended hold at the fast corner (-14.9 ps on extracted
parasitics) and left one setup end at -7.1 ps at the slow corner. The final
GDS merges the partition's GDS, with both SRAM kinds as empty cells. The
reserved track check passed on the final DEF:

.. code-block:: text

   m7_track_check: 1638 reserved M7 tracks at x = 0.064 + 0.192 k um, kept 0.048 um clear on each side; 25684 routed nets, 12723 M7 shapes
   m7_track_check: PASS

Sign-off, static IR drop and the other project checks have not been run on
this layout, and the setup miss at the slow corner is open.
