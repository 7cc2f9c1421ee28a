Top clock tree, hold buffers at their cause, cell budget
========================================================

These runs rebuilt both levels with four changes and signed them off again:
the top's band registers kept in their bands, the scan chains stitched again
leaf by leaf after the tree, minimum input delays on the partition pins, and
the outline goal in the partition's limits. ``partition_signoff_5`` and
``top_signoff_6`` are whole sign-off runs with ``--record``, and
``project_checks_3`` is ``make -k project-checks CHECK_STAGE=final`` on the
same layouts. A later rebuild by ``make`` gave both final DEF and GDS files
with the same SHA-256 as those runs read.

.. code-block:: text

   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS filter_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS texture_filter: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   flat_timing texture_filter func FF: hold WNS 9.0 ps, TNS 0.0 ps
   flat_timing texture_filter shift FF: hold WNS 8.8 ps, TNS 0.0 ps
   clock_report texture_filter SS: core_clk: 2537 registers, insertion delay 306.0 to 340.8 ps (mean 321.9), skew 34.8 ps (no limit)

The first whole partition run without ``--record`` failed only its record
check (cell area 4,814 against 4,970.5 um2, wire length 198,840 against
194,530 um), since the figures had moved by design. The run was repeated with
``--record``.

Top clock tree
--------------

The pixel drive registers' clock gate had a branch that came about 110 ps
after the rest of the top's registers at SS. Its 256 registers were not
together: global placement had put 30 drive registers of ``u_partition2``
and 6 of ``u_partition3``, each with its output inverter, into the south
band, beyond the far edge of their own partitions. The tree under one gate
then spanned the die. After global placement every request, fill and return
register that lies outside its band now moves to the band's nearer edge with
the gates that only its output drives (73 registers moved north). The
placer's regions could not do this, since it holds every region closed to
other cells (GPL-9040), and the request logic has no names of its own in the
flat netlist.

.. list-table:: Core clock at the top's registers, sign-off parasitics
   :header-rows: 1

   * - Figure
     - ``project_checks_2``
     - ``project_checks_3``
   * - Insertion at SS
     - 382.4 to 543.4 ps (mean 410.8)
     - 306.0 to 340.8 ps (mean 321.9)
   * - Spread at SS
     - 161.0 ps
     - 34.8 ps
   * - Insertion and spread at FF
     - 251.9 to 373.2 ps, 121.3 ps
     - 189.3 to 214.4 ps, 25.1 ps
   * - Partition clock pins at SS
     - 221.8 to 244.4 ps
     - 156.7 to 176.4 ps
   * - Port register skew at SS (sign-off)
     - 28.3 ps
     - 18.9 ps

The drive registers now sit at 324.7 to 331.6 ps, inside the spread of the
rest. The widest group left is the ungated return buffer registers (302.9 to
340.8 ps). The partitions add 175.7 ps of their own at SS, so their registers
are clocked at 332 to 352 ps, and the top's insertion cannot fall much
further without clocking its registers before theirs.

Hold buffers by endpoint
------------------------

``scripts/cell_budget.py`` follows each hold buffer to the end of its chain
and back to what starts it. Before is the final netlists of
``partition_signoff_4`` and ``top_signoff_5`` (the same as those of
``make_signoff_1``), after is those of this run.

.. list-table:: Partition, one copy
   :header-rows: 1

   * - Endpoint
     - Before
     - After
   * - Scan inputs (from registers and from ``scan_in``)
     - 1,853
     - 196
   * - Fill pin registers (``fill_pin_texel``, ``fill_pin_row``)
     - 1,105
     - 731
   * - Bank inputs
     - 809
     - 768
   * - Pixel queue and other registers
     - 116
     - 44
   * - Total
     - 3,883
     - 1,739

.. list-table:: Top
   :header-rows: 1

   * - Endpoint
     - Before
     - After
   * - Pixel drive registers
     - 2,459
     - 331
   * - Request and fill port registers
     - 3,239
     - 1,569
   * - Scan inputs
     - 881
     - 110
   * - Return SRAM inputs
     - 365
     - 832
   * - Staging registers, from the partitions
     - 395
     - 2
   * - Output ports
     - 9
     - 458
   * - Other
     - 178
     - 17
   * - Total
     - 7,526
     - 3,319

* The drive registers needed padding because their branch came late, so
  the input registers that feed them launched early. With the branch in
  line, 331 remain.
* The scan inputs needed padding because a scan input fed from another leaf
  sees the 5% derates on both branches below their common point, about 10 ps
  at FF, against the partition's 15 ps margin. Leaf changes along the chains
  fell from 3,107 to 620 in the partition and from 951 to 276 in the top.
* The port registers fell because their clock no longer comes late against
  the mean. Their minimum input delay of 0 is the top's limit and stays.
* The staging registers were clocked late against the partitions and now are
  not. The south band is now about 14 ps early against the mean, so the
  return SRAM inputs (50 ps hold) and the output ports need more.

The output ports are padded beyond what sign-off asks. The flow times the
ports from the register that the constraints pick when they are read, and it
reads them before the wires are estimated. On the top's global routes that
register was ``u_fill_input.broadcast_texel[205]``, 8.3 ps after the mean at
SS and 7.3 ps at FF, where a pick on the wires gave a register within 1 ps
of it. With the constraints read on the wires in every stage, the hold
buffers at the tree stage fell from 1,830 to 1,584, but at global route the
last reroute of the clock nets moved the mean that the scan inputs count
from, and ``scan_in[0]`` to ``u_partition0`` missed setup by 26.7 ps at the
route gate. A second setup round on the final global routes did not mend it
(the path is about 200 ps of buffered wire). The change was taken back,
and the layouts of this run were rebuilt unchanged. The limit is listed in
the specification (Known limits).

Repair churn at global route
----------------------------

Repair at global route first buffers every net that its margins flag, and
setup repair then takes out what timing does not need. The partition barely
churns. At the top the churn grew with the wires, since the band registers of
the lower partitions now drive their pins from the north band (total wire
437,657 to 494,754 um).

.. code-block:: text

   before (top_signoff_5)                         after (top_signoff_6)
   RSZ-9914 12013 nets meet their limits too      RSZ-9914 16100 nets ...
            narrowly for what routing may add
   RSZ-0037 Found 6004 long wires.                RSZ-0037 Found 8311 long wires.
   RSZ-9972 3709 net(s) into or over blocks       RSZ-9972 3844 net(s) ...
            that need sharper edges
   RSZ-0038 Inserted 19307 buffers in 13197 nets  RSZ-0038 Inserted 25210 buffers in 16274 nets
   RSZ-0059 Removed 15219 buffers.                RSZ-0059 Removed 20869 buffers.
   RSZ-0040 Inserted 69 buffers.                  RSZ-0040 Inserted 224 buffers.
   RSZ-0032 Inserted 3606 + 189 hold buffers      RSZ-0032 Inserted 1416 + 18 hold buffers
   second hold round: 1609 hold buffers           no second round (hold met)

.. list-table:: Repair at each stage
   :header-rows: 1

   * - Stage and level
     - Buffered (nets, buffers)
     - Unbuffered
     - Hold buffers added
   * - Tree, top, before and after
     - 900, 1,501 / 968, 1,407
     - 1,320 / 1,476
     - 2,031 / 1,843
   * - Global route, top, before and after
     - 13,197, 19,307 / 16,274, 25,210
     - 15,219 / 20,869
     - 5,404 / 1,434
   * - Tree, partition, before and after
     - 0 / 0
     - 0 / 390
     - 3,448 / 1,372
   * - Global route, partition, before and after
     - 0 / 1, 4
     - 0 / 0
     - 435 / 367

The top keeps 8,096 repeaters after the churn, against 7,500 before.

Partition minimum input delays
------------------------------

The pixel and configuration pins take 15 ps and the fill pins 10 ps in both
modes, derived in the specification (Partition ports) from
``scripts/boundary_report.tcl`` on the top's layout at FF. The report on
this layout (the register clock figure was added to the report afterwards
and read on the same layouts):

.. code-block:: text

   boundary_report FF: partition mean register insertion 101.1 ps
   input pixel    260 pins: register clock at least -18.6 ps, register output at least 9.1 ps (u_partition2/pix_data[17]), pin at least 40.0 ps
   input fill    1664 pins: register clock at least -21.1 ps, register output at least 7.8 ps (u_partition2/fill_texel[317]), pin at least 31.6 ps
   output result  236 pins: capture clock at most 23.9 ps, pin to register at least 0.1 ps, 48 constant pins left out
   boundary_report FF: PASS

The report fails when a group's pins switch less than 10 ps after their
minimum, and it failed as it must on ``tests/cases/boundary_high_minimums.sdc``
(fill pins at 60 ps): ``FAIL: fill pins switch 31.6 ps after the mean, less
than their minimum input delay of 60 ps and 10 ps of margin``. Flat timing
passed at SS and FF in both modes, 9.0 ps worst hold at FF.

Tried and dropped
-----------------

* Legalizing the top without the channel blockage when no cell had to leave
  the channels. The blockage pushes the repeaters out of the channels too
  (up to 130 um, HPWL up 20%), but without it the horizontal channel's west
  mouth crowded to 145% at global route and setup missed by 41 ps.
* A clock delay buffer on the output and skid gates, to clock the output
  registers later: the tree stage's hold buffers rose from 1,830 to 1,904.

Not checked
-----------

DRC reads a draw of windows in each run: 36 of the partition's 165 and 192 of
the top's 960. On these layouts ``signoff run ... --only drc --seed N`` also
passed for seeds 2 to 10 of the partition and 2 to 5 of the top. The runs
keep each window's clip (``drc/window*.gds``), and the place of its shapes
gives the window. Counted so, the draws read about 109 of the partition's
windows and 457 of the top's, and each later draw added fewer new ones
(partition 36, 20, 11, 11, 8, 9, 1, 6, 5, 2; top 191, 97, 69, 53, 47). The
count is good to a window or so, since two clips of the top's first draw
fell on one place. The rest have not been read. Bank and return SRAM timing
rests on typical-only views, and the drop on the assumed bump map, so both
stay estimates.
