Release 1.1
===========

Release 1.1 is commit ``8e51da2``. It was built and signed off once in one
piece, from a fresh clone of that commit with the locked limits and the
locked testbench beside it (so that the lock check ran), by::

   make signoff SIGNOFF_ARGS=--release

which runs both levels from RTL to GDS, the whole sign-off of the partition
and then of the top with the release bars, the project's own checks and the
hand-off. It took 46.9 minutes (301 minutes of CPU).

.. code-block:: text

   PASS layout
   PASS filter_partition
   PASS texture_filter
   PASS project_checks
   PASS handoff
   5 passed, 0 failed

   SIGNOFF PASS filter_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS texture_filter: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports carry ``"release": true``. The lock check passed at both levels
(3 of 3 items, the testbench among them), and the record check compared every
main figure with ``runs/signoff.csv`` (19 of 19 items for the partition, 20 of
20 for the top).

The layouts
-----------

The DEF and GDS of both levels from this build have the same SHA-256 as those
of ``partition_signoff_14`` and ``top_signoff_9`` (partition DEF
``c48090613dd0...``, top DEF ``05b053c52b03...``), so every layout figure of
those runs stands for this release.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Setup slack, SS (sign-off)
     - +23.2 ps
     - +22.2 ps
   * - Hold slack, worst corner (sign-off)
     - +13.9 ps (FF)
     - +4.2 ps (FF)
   * - Flat timing across both levels (project check)
     - setup +22.2 ps at SS, hold +5.1 ps at FF (func); +7.9 ps at FF (shift)
     -
   * - Port register skew
     - 9.7 ps
     - 29.5 ps
   * - Static IR drop
     - 0.43%
     - 1.43% (worst rail)
   * - Power at TT, bench workload
     - 49.6 mW
     - 236.2 mW (block)
   * - Placed cells without taps
     - 30,611
     - 18,038
   * - SLVT share, cells outside the approved list
     - 1.45%, 0
     - 0.16%, 0
   * - Coverage (lines, branches)
     - 100%, 100%
     - 99.5%, 97.4%
   * - Mutants (all, control)
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20

Against release 1.0 (``release_1``): hold buffers 10,275 to 5,421 and placed
cells 149,018 to 140,482 in the block (aims of 5,000 and 140,000 missed),
power 239.1 to 236.2 mW, leakage 4.84 to 4.69 mW, SLVT 22.25% to 0.16% at the
top and 4.20% to 1.45% in the partition (``runs/clock_plan_1.rst``).

Project checks
--------------

Every project check passed, and every case target refused its bad input:

.. code-block:: text

   scan_shift_check: PASS: 76 chains of 210 to 335 flops shift their patterns through
   reset_state_check: PASS: no control output of texture_filter is unknown from edge 4 of the reset on
   flat_timing texture_filter func SS: setup WNS 22.2 ps, TNS 0.0 ps
   flat_timing texture_filter func FF: hold WNS 5.1 ps, TNS 0.0 ps
   flat_timing texture_filter shift FF: hold WNS 7.9 ps, TNS 0.0 ps
   clock_report texture_filter SS: core_clk: 2537 registers, insertion delay 351.8 to 427.4 ps (mean 384.7), skew 75.6 ps (no limit)
   m7_track_check: PASS
   strap_alignment_check: PASS
   boundary_report FF: PASS
   boundary_report refused fill minimums of 80 ps
   view_check refused the view timed on the flow's own extraction
   clock_gate_check: pass +test=ring_config +seed=1: clock gates: 202 probed, 202 checked against their rule, 5 windows of the snapshot hold gate judged

The view check found no view more than 2.2 ps optimistic (``ring_out_valid``
hold at SS) and up to 9.1 ps pessimistic (``ring_in_data[0]`` hold), as in
``project_checks_5``. The top's registers spread over 75.6 ps at SS, by the
late stages of the clock arrival plan.

Hand-off
--------

``make handoff`` ran as the last step and gathered every view that the
integration notes list into ``build/handoff/``: the GDS, netlists, LEF and
Liberty at SS, TT and FF of both levels, sign-off's SPEF at SS and FF of both
levels, the SDC of both modes of both levels, the approved cell list, the
instance report and the two cell scripts. The instance report:

.. code-block:: text

   Level texture_filter, netlist build/texture_filter/final.v
     without tap, filler and decap 18038
     SLVT instances                29 (0.16%, limit 28%)
     outside the approved list     0
   Level filter_partition, netlist build/filter_partition/final.v
     without tap, filler and decap 30611
     SLVT instances                444 (1.45%, limit 28%)
     outside the approved list     0

Not run or not covered
----------------------

* DRC read 36 of the partition's 165 windows and 192 of the top's 960 in this
  run; no further draws were read on the layouts of this release.
* The SRAM views are typical only; SRAM timing, the SRAMs' power and the IR
  drop are estimates, and the drop rests on the assumed bump map.
* The clock gate rules run on the RTL in ``make clock-gate-check`` only; the
  sign-off bench, its mutant runs and the gate-level runs check no gate.
