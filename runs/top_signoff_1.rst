Top from the committed flow to sign-off
=======================================

These runs took ``texture_filter`` through ``make final-top`` from the
committed stages, from synthesis to the merged GDS and the routed picture,
and then through sign-off. The partition enters as the views of its routed
layout. Its ``final.def``, ``final.v`` and ``final.gds`` came out byte for
byte as before every change below, since none of them touches a stage that
the partition runs differently.

Joining the stages
------------------

The generic stages written for the partition and the top's own files did not
fit, and ``make final-top`` stopped at the tree. The clock tree stage now
takes a list of clock pins for each macro (``wclk`` and ``rclk`` of the
return SRAMs) and options of the tree builder from the level's settings. The
top's settings give the port buffer, hooks and limits that the stages read,
and the top's hooks and the partition views are inputs of its stages, so a
change to them reruns the top from the tree on.

The GDS merge read the kit's cell layouts and then the partition's GDS, which
carries its own copies of the same cells and vias, and added their shapes a
second time. In the merged GDS of the earlier scratch run 167 kit cells held
twice their shapes, and the partition held 27.9 million shapes against 14.75
million in its own GDS. A cell now takes its layout from the first file that
has it. The merged partition then equals its own GDS shape for shape.

Return SRAM clocks
------------------

The return SRAMs hung one buffer below the net above the nearest register
leaf, and at FF they were clocked 40 to 50 ps after the staging registers
that write them. With 50 ps of hold at the SRAM inputs, every write input
missed hold by about 30 ps before repair. The SRAM clock buffers now hang one
tree level higher. Hold buffers at the tree stage fell from 2,304 to 2,022
in the scratch runs, and 4 hold buffers of the final netlist feed an SRAM.

ECO stage
---------

The first routed top met timing on its own extraction but had one slew miss
(345 ps against 320 ps on a net from the north band to the south band). The
ECO round then ran ``repair_design`` on the routed design, which buffered
again from global routes: 747 buffers in 721 nets for that one miss, and
detailed routing ended with 3,377 violations. The round now sizes up only
the driver of each net that breaks a limit on its extracted wires, one drive
step at a time.

Two further gaps showed at sign-off. Case analysis holds the scan enable at
0, so the flow's timer gave its nets no slew, while sign-off read 348 ps on
43 SE pins behind one BUFx2. The ECO stage reads the limits with that case
lifted. On the long nets over the partitions sign-off also read up to 1.32
times the slew of the flow's extraction (328 ps for 248 ps, 365 ps for
287 ps), so the ECO stage of the top holds slew to 230 ps. A margin of 10 %
on slew and load in the repair at global routes was tried first. It buffered
almost every net that crosses a partition, and global routing then read
-1055 ps of setup.

Port buffers
------------

Setup repair at the routing stage rebuilt logic onto the net of
``req_valid`` and left that port without its buffer, which sign-off failed.
Holding the port nets as they were cost setup instead: -43.5 ps through
``scan_in[38]``, whose first buffer stood far from its pin, and then
-60.7 ps from ``req_valid`` to the clock gate of the request input
registers. The routing stage now buffers the inputs again after its repair,
which put one buffer on ``req_valid``.

Pixel drive registers
---------------------

The earlier setup miss of -7.1 ps ran from a pixel drive register to
``u_partition2``. The drive registers sit behind their clock gate, whose
branch came 30 to 47 ps after the mean of the top's registers at SS, while
the partition's pixel queue registers have the partition's shortest
insertion delay. Sign-off counts the drive registers as port registers,
since ``scan_in`` enters the chains there, and held four of them over the
port skew limit (47.1 ps against 45.45 ps). Three changes were tried and none
is in the flow:

- A larger clock gate after the tree gained 8 ps on that branch, moved the
  fill broadcast branch 20 ps later and took setup at the tree from 58.0 to
  15.6 ps.
- Hanging the gate one tree level higher moved the drive registers 21 ps
  ahead of the mean, but global routing of that run missed setup by 72.3 ps
  from ``fill_valid`` to the clock gate of the fill input registers, a path
  that the change does not touch.
- Hanging the leaf buffers behind the gate one level higher centred the
  drive registers (328.6 ps against a mean of 335.7 ps at SS) and routed at
  +59.0 ps, but left a slew miss in the ECO stage. It was not taken to
  sign-off.

Power grid
----------

Sign-off read 17.4 % of static drop on VDD (at a return SRAM) and 14.2 % on
VSS (at ``u_partition3``) against the 2 % limit, at 237.6 mW. The grid joins
M8 to the M6 straps only through M7 straps of 32 nm under each M9 strap,
about 8 of them every 50 um. At 0.4 ohm a square such a strap has
12.5 ohm/um, and every instance pin already sat at least 42 mV below the
supply.

We tried M7 straps across the whole die on free tracks, with M8 and M9 at
their widest strap (2 um) and M9 every 10 um, so that the bump feed points
still lie on it. These runs are not in the flow:

.. list-table::
   :header-rows: 1

   * - Grid
     - M7 straps
     - Drop (sign-off, 239 mW)
     - Setup at SS (sign-off)
   * - M7 under M9 only, 1.6 um M8 and M9 (flow)
     - about 100
     - 17.4 % VDD, 14.2 % VSS
     - +71.0 ps
   * - M7 after every third reserved track (scratch)
     - 540
     - 2.08 % VDD, 2.12 % VSS
     - not run
   * - M7 after every second reserved track (scratch)
     - 810
     - 1.99 %
     - -7.7 ps

The whole sign-off of the last grid, on the second netlist, failed three
checks that the first grid passed or nearly passed:

- drc: 152 markers of V7 enclosure by M7 (``V7.M7.EN.1``), near the north
  core edge (63.7, 293.1) um, where the M7 straps end under an M8 strap.
- clocks: port skew of 96.3 ps at SS (29 of 792 port registers over
  45.45 ps). The request input and pixel drive branches came 30 to 80 ps
  after the mean once routed, against 0 to 40 ps on the first grid. The
  straps take 810 of about 4,900 M7 tracks, and we take the clock wires'
  detours around them to be the cause. That was not confirmed.
- slack: -11.0 ps at SS, and the run held 8,016 hold buffers against 4,361.

Its IR check passed at 1.65 %, but on 40 mW, since the partitions' own
sign-off was being run again at the time and their power was not counted.
Only the scratch figure above (239 mW) stands for that grid.

Hold buffers
------------

The final netlist of the run on the first grid held 4,361 hold buffers. By
the register that each chain feeds:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Hold buffers
   * - ``u_request_input.pix_data`` (drive registers)
     - 1,435
   * - ``u_request_input.input_data`` (request port registers)
     - 1,040
   * - ``u_fill_input.input_data`` (fill port registers)
     - 636
   * - return buffer staging, skid and output registers
     - 429
   * - other
     - 821

The port registers need them because the inputs have a minimum delay of 0
from the mean clock arrival. At FF the early arrival at the reference
register and the late arrival at a port register differ by about 20 ps of
derate, and with the 8 ps hold uncertainty every input path needs about
30 ps. That is the specification's budget, and it was left as it is. The
drive registers take theirs from their late branch. Repair at global routes
also buffered 18,935 nets and took 14,915 buffers out again in setup repair,
which undid part of the hold buffering of the tree stage.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - Router violations
     - Cells (area)
   * - first grid, first netlist
     - sign-off
     - +71.0 (sign-off), +79.8 (flow)
     - 0
     - +9.7 (sign-off, FF)
     - none before repair, crowding up to 158 % at the channel junction after it
     - 0
     - 21,679 (2,859.7 um2), 77.4 %, 18.5 % SLVT
   * - 810 M7 straps, second netlist
     - sign-off
     - -11.0 (sign-off), +12.0 (flow)
     - not read
     - +10.5 (sign-off)
     - not read
     - 0
     - 25,283 (3,173.3 um2), 77.7 %, 17.8 % SLVT
   * - first grid, third netlist
     - global route
     - -119.5
     - -198.3
     - +8.9 (FF)
     - not read
     - not routed
     - not read
   * - 810 M7 straps, third netlist
     - global route
     - -239.5
     - -1114.3
     - +7.9 (FF)
     - not read
     - not routed
     - not read

Sign-off of the first grid passed lock, size, design, equivalence, bench,
gate-level simulation, coverage, mutants, placement, RTL, grid, parasitics,
electrical, slack, corners, power, macros, constraints, exceptions, SDC,
routing, LVS, DRC (192 of 960 windows, with 68,600 markers in 12 rules that
stock blocks break too) and goals. It failed structure (24 unread reserved
request bits not listed), crossings (140 crossings not listed), IR drop,
clocks (port skew), levels (the partition's sign-off predates the latest top
RTL) and record (no row for the top yet).

The top RTL changed twice while these runs were made (``core_config.sv``),
so the top was synthesized three times. On the third netlist neither grid
reached detailed routing. Global routing missed setup by 119.5 ps (first
grid) and 239.5 ps (last grid) from ``req_valid`` to the clock gate of the
request input registers. That gate is clocked about 190 ps before the
registers behind it, while the port budget counts from their mean arrival,
which leaves some 300 ps from the pin to the gate's enable at SS. In the
first run the same kind of path, ``fill_valid`` to the fill input gate, was
the worst at +71.0 ps, but the result turns on how repair at global routes
buffers these nets, so they are the first thing to mend. The build folder
holds this failed routing stage.

The project checks passed on the first and on the second netlist: the
reserved M7 tracks, the scan shift through all 76 chains, the four-state
reset check and flat timing (first: setup +30.7 ps and hold +30.1 ps at SS,
hold +9.7 ps at FF; second: +8.4 ps, +33.6 ps and +10.5 ps; shift mode
passed in both). The clock report passed at both corners only once it was
pointed at the partition's routed views, since its default still names the
placed abstract, which has no FF view.

Not run: an equivalence proof of the top's routed netlist, sign-off of the
leaf variant above, and any sign-off on the third netlist. DRC reads 192 of
the die's 960 windows.
