Release 1.0
===========

Release 1.0 is commit ``2c212bc``. It was built and signed off once in one
piece, from a fresh clone of that commit with the locked limits beside it
(so that the lock check ran), by::

   make signoff SIGNOFF_ARGS=--release

which runs both levels from RTL to GDS, the whole sign-off of the partition
and then of the top with the release bars, the project's own checks and the
hand-off. It took 38.7 minutes (243 minutes of CPU).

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
(2 of 2 items), and the record check compared every main figure with
``runs/signoff.csv`` (19 of 19 items for the partition, 20 of 20 for the
top).

What the release bars added
---------------------------

Nothing may be open at a release; ``signoff/pending`` is empty. Against the
last whole runs without the bars (``partition_signoff_5`` and
``top_signoff_6``) every check ran with the same number of items and the same
verdict; only the record check changed, from writing the figures to comparing
them. This project lists no release-only fault and no extra bench, which the
bars would treat differently. A first run of the partition with the bars,
in the working build on an earlier commit whose sign-off bench still bound
the clock gate probes, failed the design check (``bench/inside``: the bench reached inside
the design), which ``runs/clock_gates_1.rst`` records and which this commit
mends.

The layouts
-----------

The DEF and GDS of both levels from this build have the same SHA-256 as those
of ``partition_signoff_5`` and ``top_signoff_6`` (partition DEF
``30af9ca1...``, top DEF ``4b1a66fe...``), so every layout figure of those
runs stands for this release. The top's timing views and LEF in the hand-off
are byte-identical to those of ``view_check_2``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Setup slack, SS (sign-off)
     - +30.5 ps
     - +66.3 ps
   * - Hold slack, worst corner (sign-off)
     - +11.6 ps (FF)
     - +8.7 ps (FF)
   * - Flat timing across both levels (project check)
     - setup +30.5 ps at SS, hold +9.0 ps at FF (func); +8.8 ps at FF (shift)
     -
   * - Port register skew
     - 7.1 ps
     - 18.9 ps
   * - Static IR drop
     - 0.43%
     - 1.43% (worst rail)
   * - Power at TT, bench workload
     - 49.8 mW
     - 239.1 mW (block)
   * - Placed cells without taps
     - 31,950
     - 21,218
   * - SLVT share, cells outside the approved list
     - 4.20%, 0
     - 22.25%, 0
   * - Utilization
     - 50.9%
     - 77.1%
   * - Coverage (lines, branches)
     - 100%, 100%
     - 99.5%, 97.4%
   * - Mutants (all, control)
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20

Project checks
--------------

Every project check passed, and every case target refused its bad input:

.. code-block:: text

   scan_shift_check: PASS: 76 chains of 210 to 335 flops shift their patterns through
   reset_state_check: PASS: no control output of texture_filter is unknown from edge 4 of the reset on
   flat_timing texture_filter func SS: setup WNS 30.5 ps, TNS 0.0 ps
   flat_timing texture_filter func FF: hold WNS 9.0 ps, TNS 0.0 ps
   flat_timing texture_filter shift FF: hold WNS 8.8 ps, TNS 0.0 ps
   clock_report texture_filter SS: core_clk: 2537 registers, insertion delay 306.0 to 340.8 ps (mean 321.9), skew 34.8 ps (no limit)
   m7_track_check: PASS
   strap_alignment_check: PASS
   boundary_report FF: PASS
   boundary_report refused fill minimums of 60 ps
   view_check refused the view timed on the flow's own extraction
   clock_gate_check: pass +test=ring_config +seed=1: clock gates: 202 probed, 202 checked against their rule, 5 windows of the snapshot hold gate judged

The view check gave the same comparison as ``view_check_2`` (identical
reports at SS and FF).

Hand-off
--------

``make handoff`` ran as the last step and gathered every view that the
integration notes list into ``build/handoff/``: the GDS, netlists, LEF and
Liberty at SS, TT and FF of both levels, sign-off's SPEF at SS and FF of both
levels, the SDC of both modes of both levels, the approved cell list, the
instance report and the two cell scripts. The instance report:

.. code-block:: text

   Level texture_filter, netlist build/texture_filter/final.v
     without tap, filler and decap 21218
     SLVT instances                4722 (22.25%, limit 28%)
     outside the approved list     0
   Level filter_partition, netlist build/filter_partition/final.v
     without tap, filler and decap 31950
     SLVT instances                1342 (4.20%, limit 28%)
     outside the approved list     0

The partition's SS and FF SPEF are the same size, as sign-off uses one set
of RC rules for both corners.

Not run or not covered
----------------------

* DRC read 36 of the partition's 165 windows and 192 of the top's 960 in this
  run; other draws are in ``runs/tree_and_hold_1.rst``.
* The SRAM views are typical only; SRAM timing, the SRAMs' power and the IR
  drop are estimates, and the drop rests on the assumed bump map.
* The clock gate rules run on the RTL in ``make clock-gate-check`` only; the
  sign-off bench, its mutant runs and the gate-level runs check no gate.
