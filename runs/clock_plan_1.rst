Clock arrival plan, crosstalk cures, power recovery
====================================================

These runs took hold buffers, repeaters and leakage out of the layout of
release 1.0 at their causes, on the frozen RTL. Each row below is one layout
run of one level from the tree on (the partition in a few minutes, the top in
two to four), read by ``scripts/cell_budget.py`` on its final netlist. The
deciding runs are ``partition_signoff_14`` and ``top_signoff_9``, whole
sign-off with ``--record`` on the final layouts, and ``project_checks_5``.

Crosstalk cures at the top
--------------------------

Repair at the top's global route first buffered 16,274 nets and then took
20,869 buffers out again (``tree_and_hold_1``). The router's repair runs
crosstalk cures on every net into or over a hardened block, without a
sign-off aim set, and at the top nearly every net ends on a partition pin or
crosses a partition on M7. The route log named them: 16,100 nets "meet their
limits too narrowly for what routing may add", 3,844 nets "into or over
blocks that need sharper edges". Sign-off checks Liberty's and the SDC's
slew, capacitance and fanout, not crosstalk, so the cures are now off at the
top from the first stage on (``tools/``). On the released inputs, at the end
of the global-route round:

.. list-table::
   :header-rows: 1

   * - Figure
     - Cures on (release 1.0)
     - Cures off
   * - Buffers inserted by repair, nets
     - 25,210 in 16,274
     - 83 in 58
   * - Buffers removed by setup repair
     - 20,869
     - 0
   * - Setup at SS when setup repair starts
     - -3,779 ps
     - +9.6 ps
   * - Repeaters left at the top
     - 8,096
     - 3,492
   * - SLVT share at the top
     - 22.3%
     - 4.5%
   * - Routed wire
     - 494,647 um
     - 416,964 um

The SLVT share of release 1.0 came from setup repair recovering the 3.8 ns
that the cures had cost. Without the cures, one fill net to a partition pin
came out of routing at 250 ps of slew against the ECO's 230 ps limit, which
sizing its driver could not mend, so repair at global route now works to the
ECO's limit with 10% in hand.

Hold buffers by class
---------------------

.. list-table:: Partition, one copy (hold buffers by the start and end of their chain)
   :header-rows: 1

   * - Endpoint
     - Release 1.0
     - Final
   * - Bank inputs
     - 768
     - 2
   * - Fill pin registers
     - 731
     - 108
   * - Scan inputs
     - 196
     - 201
   * - Other
     - 44
     - 85
   * - Total
     - 1,739
     - 396

.. list-table:: Top
   :header-rows: 1

   * - Endpoint
     - Release 1.0
     - Final
   * - Request and fill port registers
     - 1,569
     - 2,266
   * - Return SRAM inputs
     - 832
     - 115
   * - Output ports
     - 458
     - 402
   * - Pixel drive registers
     - 331
     - 537
   * - Fill data registers (unpack paths)
     - 6
     - 295
   * - Staging registers, from the partitions
     - 2
     - 0
   * - Scan inputs
     - 110
     - 92
   * - Other
     - 11
     - 130
   * - Total
     - 3,319
     - 3,837

Block: 10,275 hold buffers before, 5,421 after (4 x 396 + 3,837), against
the 5,000 that this release aimed at. Placed cells without taps: 149,018
before, 140,482 after, against 140,000.

Texel banks
-----------

The banks had 50 ps of hold against the fill buffer entries that write
them, whose clock gates put them about 20 ps ahead of the registers' mean at
FF, and the tree builder clocked the banks within a few ps of the latest
register. Each bank clock now takes a buffer of its own from the net three
tree levels above its leaf, placed beside the bank's pins. Tried first, in
this order:

.. list-table::
   :header-rows: 1

   * - Run
     - Bank clocks
     - Hold buffers, one copy (banks)
     - What went wrong
   * - ``p2``, ``p3``
     - latency of -30 ps built as skew by the tree builder
     - 1,922 (309), 1,487 (205)
     - the register spread grew from 15 to 39 ps and the scan inputs took 470
   * - ``p4``
     - one level up, no buffer
     - 1,210 (629)
     - one level was too little
   * - ``p5``
     - two levels up, no buffer
     - 1,346 (316)
     - the bank pins loaded the upper nets, and the fill pin registers below them came 18 ps late (721 at the fill pins)
   * - ``p6``, ``p7``
     - own buffer at the tap, two and three levels up
     - 1,193 (574), 1,232 (647)
     - the placement estimate read the long wire from the tap to the bank 73 ps slow at FF, where extraction read 12, and hold repair padded the inputs for it
   * - ``p8``
     - own buffer beside the bank, three levels up
     - 598 (0)
     -

Hold repair at the tree stage was then left out at both levels, for the same
reason as ``p6``: the placement estimate of long clock wires misleads it, and
hold is repaired on global routes anyway. Setup at SS in
``partition_signoff_14``: bank address +34.1 ps, write data +45.0 ps, texel
registers at the end of the bank read and crossbar cycle +144.6 ps.

Fill pins
---------

The partition's fill pin registers took 731 hold buffers at a minimum input
delay of 10 ps. The fill data registers of the top now come two buffer
stages behind the rest of the top's tree, so the fill data pins switch later
in all four partitions, and the partition's minimum input delay on them is
40 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Fill data minimum, top's broadcast registers
     - Fill pin hold buffers, one copy
     - Note
   * - ``p11``
     - 20 ps, fill pin registers one level ahead in the partition
     - 570
     - the twin leaf buffers did not bring the fill pin registers ahead
   * - ``p8``
     - 35 ps, one stage late
     - 296
     -
   * - ``p9``
     - 45 ps, one stage late
     - 21
     -
   * - ``t12``
     - 44 ps, one stage late
     - 43
     - the boundary report failed: the pins switched 38.5 ps after the mean, under 44 ps and its 10 ps margin
   * - ``t4``
     - two stages late, with the input registers two levels ahead
     - 
     - the top's global route missed setup by 34.3 ps on the fill nets
   * - ``t13``
     - 40 ps, two stages late
     - 108
     - boundary report passed (51.8 ps), but the block took 5,956 hold buffers: with 419 registers two stages late the register that stands for the mean moved later, and the outputs took 712
   * - final (``t14``)
     - 40 ps, two stages late, output registers one stage late
     - 108
     - 5,421 in the block, 402 on the outputs

The four fill valid registers stay on the tree with a minimum of 15 ps, since
the stage took them to 39.1 ps of the 45.45 ps port register skew limit
(``top_signoff_7``).

Input port registers
--------------------

Three plans of the input port registers' clock were tried, and none was
kept. The port data arrives at the early arrival of the register that stands
for the mean, and the port register captures at its own late arrival, about
20 ps later at FF through the derates alone. The request input registers
drive the pixel drive registers directly, so every ps that the input
registers come earlier moves to the drive registers, and through them to the
partitions' pixel pins.

.. list-table::
   :header-rows: 1

   * - Run
     - Plan
     - Port register hold buffers
     - Drive register hold buffers
     - What went wrong
   * - ``t2``
     - latencies of -15 ps built as skew by the tree builder
     -
     -
     - the tree grew to 12 levels and the input registers came no earlier than the mean
   * - ``t6``
     - two levels ahead, drive registers one level ahead
     - 1,015
     - 876
     - the pixel pins switched 18.6 ps after the mean, under the partition's 15 ps minimum and its margin
   * - ``t8``
     - aimed 45 ps ahead, drive registers 25 ps ahead
     - 876
     - 2,058
     -
   * - final
     - on the tree
     - 2,266
     - 537
     - the flow now picks the reference register as sign-off does, so it pads the inputs for what sign-off asks

Release 1.0 picked its reference register before the wires were estimated,
about 8 ps after the mean, which padded the inputs less than sign-off asks
(its 1,569) and the outputs more (its 458). Picked on the wires, the inputs
took 3,030 and the outputs none in ``t12``; in the final layout, where the
late fill data registers move the mean, they take 2,266 and 402.

Power recovery
--------------

A new stage after the ECO steps cells up in threshold voltage (SLVT to LVT,
LVT to RVT) where setup at SS stays above a floor (20 ps in the partition,
40 ps at the top), with hold and the electrical limits no worse. The three
flavors of a cell share outline and pin shapes, so no wire changes. In the
partition the cells on port paths keep their flavor, so that the views the
top is built on still hold.

The first version held only the worst slack, at the floor or at the worst
slack before the stage where that was lower. At the top that was 25 ps, so
every path above it could fall to 25 ps on the flow's extraction. Sign-off
then failed setup at SS (run ``top_slack_1``, stopped after its slack
check):

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 106 s
           fail setup/func/SS: -0.004189 ns (at least 0), u_request_input.credit_count[2][0]$_DFF_P_/QN
           to u_request_input.credit_count[2][1]$_DFF_P_/D; 2 of 7774 endpoints miss, by 0.006842 ns in all

Eleven of the sixteen cells on that path had been stepped up, and sign-off
read the path 29 ps below the flow's extraction, along a chain of six
``load_slew`` buffers. The stage now also counts the endpoints under the
floor and refuses any swap that adds one, so a path above the floor stays
above it. With that, ``top_signoff_8`` passed setup at +12.5 ps, and the
final ``top_signoff_9`` at +22.2 ps.

.. list-table::
   :header-rows: 1

   * - Level
     - SLVT share before and after
     - Leakage at TT (sign-off)
   * - Partition
     - 4.20% (release 1.0) to 1.45%
     - 1.054 to 1.043 mW
   * - Top
     - 22.25% (release 1.0), 4.5% without the cures, to 0.16%
     - 0.627 to 0.519 mW

Of these, the SRAMs hold 0.129 mW each in sign-off's power report, 1.031 mW
in a partition and 0.516 mW at the top.

Not checked
-----------

The hold buffer counts move by a few hundred from one top run to the next,
since every partition layout rebuilds the top's tree; ``t12`` met both count
aims and broke the boundary margin, the final layout keeps the margin and
misses both. The figures in the tables are those of the final layouts only.
Nothing in the flow holds the fill data pins' minimum; the boundary report
does. Channel repeaters were not worked: legalization with the channels
blocked still moves cells up to 123 um before the tree (HPWL up 18%), and
repair at global route rebuilds those nets. DRC reads a draw of windows as in
every run.
