Sign-off in one piece from a clean checkout, after the tree and hold round
==========================================================================

``make signoff`` ran in a fresh clone of commit 134dc3e, with an empty build
folder, from synthesis of both levels to the hand-off views. It took 33.5
minutes on 15 cores: layout of both levels 4, partition sign-off 7.5, top
sign-off 13.5, the project checks 8.5.

.. code-block:: text

   PASS layout
   PASS filter_partition
   PASS texture_filter
   PASS project_checks
   PASS instance_report
   5 passed, 0 failed

Both whole sign-off runs gave SIGNOFF PASS, with the partition's outline goal
among the limits. Their ``record`` checks found every figure within the
bounds of ``runs/signoff.csv``, and every figure but the bench's run time
equal to those of ``partition_signoff_5`` and ``top_signoff_6``. The final
DEF and GDS files of both levels have the same SHA-256 as in those runs. The
``lock`` check had no locked copy beside the clone to compare with and was
not applicable there.

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS filter_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS texture_filter: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   flat_timing texture_filter func FF: hold WNS 9.0 ps, TNS 0.0 ps
   flat_timing texture_filter shift FF: hold WNS 8.8 ps, TNS 0.0 ps
   clock_report texture_filter SS: core_clk: 2537 registers, insertion delay 306.0 to 340.8 ps (mean 321.9), skew 34.8 ps (no limit)
   boundary_report FF: PASS

.. list-table:: Instance report of the hand-off
   :header-rows: 1

   * - Level
     - Cells without taps and fill
     - SLVT
     - Outside the approved list
   * - ``filter_partition``
     - 31,950
     - 1,342 (4.20%)
     - 0
   * - ``texture_filter``
     - 21,218
     - 4,722 (22.25%)
     - 0

The top's SLVT share rose from 16.94% (``make_signoff_1``) with the new
placement and stays under the flow's cap of 25% and the limit of 28%.
