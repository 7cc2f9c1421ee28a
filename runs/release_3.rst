Release 1.2
===========

Release 1.2 adds the 1.2 GHz grade (0.833 ns at SS, hold at FF) beside the
1.1 GHz build, from the same RTL and testbench. It is commit ``390021a``.
Later commits change only documents, records and one comment in the
Makefile.

The grade was built and signed off once in one piece, from a fresh clone of
that commit with the locked limits and the locked testbench beside it, by::

   make signoff GRADE=1200mhz SIGNOFF_ARGS=--release

which runs both levels of the grade from RTL to GDS, the whole sign-off of
the partition and then of the top with the release bars, the grade's
project checks and its hand-off. It took 33.9 minutes (203 minutes of CPU).
Layout steps whose inputs had not changed since earlier builds on the same
machine were taken from the router's own result cache, so the time is not
that of a build on a new machine.

.. code-block:: text

   PASS layout
   PASS filter_partition_1200mhz
   PASS texture_filter_1200mhz
   PASS project_checks
   PASS handoff
   5 passed, 0 failed

   SIGNOFF PASS filter_partition_1200mhz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS texture_filter_1200mhz: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports carry ``"release": true``. The lock check passed at both levels
(3 of 3 items, the testbench among them), and the record check compared
every main figure with ``runs/signoff.csv`` (19 of 19 items for the
partition, 20 of 20 for the top).

An earlier release run, from commit ``7de3357`` (build 14 of
``runs/grade_1200mhz_1.rst``), also passed all five steps, in 52.9 minutes.
The channel repeater work then changed the grade's top, so that build is
not the release.

The layouts
-----------

The DEF and GDS of both levels from this build have the same SHA-256 as
those that ``partition_1200mhz_signoff_4`` and ``top_1200mhz_signoff_4``
judged (partition DEF ``50f9ba27...``, GDS ``c94a1ce8...``; top DEF
``dc8c22ba...``, GDS ``8b5a2558...``), so every layout figure of those runs
stands for this release. The partition is that of build 14.

Figures of the grade
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Setup slack, SS (sign-off)
     - +12.8 ps
     - +31.7 ps
   * - Hold slack, worst corner (sign-off)
     - +10.6 ps (SS)
     - +16.1 ps (FF)
   * - Flat timing across both levels (project check)
     - setup +23.0 ps at SS, hold +11.0 ps at FF (func); +15.1 ps at FF (shift)
     -
   * - Port register skew
     - 13.8 ps
     - 23.2 ps
   * - Static IR drop
     - 0.47%
     - 1.57% (worst rail)
   * - Power at TT, bench workload, 1.2 GHz
     - 54.83 mW
     - 260.47 mW (block)
   * - Placed cells without taps
     - 32,353
     - 17,629
   * - SLVT share, cells outside the approved list
     - 0.05% (16 cells), 0
     - 0, 0
   * - Coverage (lines, branches)
     - 100%, 100%
     - 99.5%, 97.4%
   * - Mutants (all, control)
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20

Project checks
--------------

Every project check of the grade passed, and every case target refused its
bad input:

.. code-block:: text

   scan_shift_check: PASS: 76 chains of 210 to 335 flops shift their patterns through
   flat_timing texture_filter func SS: setup WNS 23.0 ps, TNS 0.0 ps
   flat_timing texture_filter func FF: hold WNS 11.0 ps, TNS 0.0 ps
   clock_report texture_filter_1200mhz SS: core_clk: 2537 registers, insertion delay 310.9 to 397.9 ps (mean 338.0), skew 87.0 ps (no limit)
   boundary_report FF: PASS
   boundary_report SS: PASS
   boundary_report refused fill minimums of 80 ps
   boundary_report refused fill maximums of 300 ps
   boundary_report refused a result minimum output delay of 5 ps
   view_check refused the view timed on the flow's own extraction
   scan_port_check refused, at the top, the scan_in port on a partition data pin and the scan_out port fed from a partition data output
   scan_port_check: PASS

The view check found the grade's top views at most 2.7 ps optimistic
(``ring_in_data[7]`` hold at SS) and at most 9.1 ps pessimistic against flat
timing. The boundary report kept every partition group at least 25.1 ps
inside its budget (the status outputs, asked 544.9 ps of 570 ps at SS) and
the fill data pins 18.3 ps over their minimum at FF (43.3 ps against 25 ps).

Hand-off
--------

``make handoff GRADE=1200mhz`` gathered the grade's views into
``build/handoff_1200mhz/``. The instance report:

.. code-block:: text

   Level texture_filter, netlist build/texture_filter_1200mhz/final.v
     without tap, filler and decap 17629
     SLVT instances                0 (0.00%, limit 28%)
     outside the approved list     0
   Level filter_partition, netlist build/filter_partition_1200mhz/final.v
     without tap, filler and decap 32353
     SLVT instances                16 (0.05%, limit 28%)
     outside the approved list     0

The 1.1 GHz build
-----------------

Release 1.2 changes files that the 1.1 GHz build reads: the Makefile,
``flow/layout.mk``, ``flow/layout_top.mk``, the layout scripts
``global_place``, ``detail_place``, ``common``, ``load`` and
``power_recovery`` (with ``threshold_plan`` and ``vt_swap`` new), and the
check scripts. The grade's additions to the layout stand behind settings
that only the grade's configurations set, and the 1.1 GHz top only reports
its legalization moves more fully. Both levels of the 1.1 GHz build were built again
from ``390021a`` in a fresh clone. Their DEFs have the SHA-256 of release
1.1 (partition ``c48090613dd0...``, top ``05b053c52b03...``), and their GDS
files that of the 1.1 GHz build of ``7de3357`` (partition ``3b3dd7fd...``,
top ``343e1ab0...``).

The 1.1 GHz build was then signed off in the same clone by::

   make signoff SIGNOFF_ARGS=--release

on those layouts, which its first step found up to date. It passed all five
steps in 31.0 minutes, the layouts having been built in the same clone
before, in 3.8 minutes from the router's result cache:

.. code-block:: text

   PASS layout
   PASS filter_partition
   PASS texture_filter
   PASS project_checks
   PASS handoff
   5 passed, 0 failed

   SIGNOFF PASS filter_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS texture_filter: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports carry ``"release": true``, the lock check passed (3 of 3) and
the record check compared every main figure with release 1.1's rows of
``runs/signoff.csv`` (19 of 19 and 20 of 20). Setup and hold are those of
release 1.1 (partition +23.2 and +13.9 ps, top +22.2 and +4.2 ps, flat
timing +22.2 ps setup and +5.1 ps hold at FF), so the 1.1 GHz figures
stand as released.

Not run or not covered
----------------------

* DRC read 36 of the partition's 165 windows and 192 of the top's 960 in
  each level's run; no further draws were read on the grade's layouts.
* The SRAM views are typical only; SRAM timing, the SRAMs' power and the IR
  drop are estimates, and the drop rests on the assumed bump map.
* The clock gate rules run on the RTL in ``make clock-gate-check`` only; the
  sign-off bench, its mutant runs and the gate-level runs check no gate.
* The figures of the grade's top move from one layout to the next by more
  than the differences between the three channel repeater builds that were
  compared (specification, 1.2 GHz grade, Channel repeaters).
