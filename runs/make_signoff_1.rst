Sign-off in one piece from a clean checkout
===========================================

``make signoff`` ran in a fresh clone of commit d43dc64, with an empty build
folder, from synthesis of both levels to the hand-off views. It took 34
minutes on 15 cores (layout 9, partition sign-off 9, top sign-off 15, the
project checks and the hand-off views the rest).

.. code-block:: text

   PASS layout
   PASS filter_partition
   PASS texture_filter
   PASS project_checks
   PASS instance_report
   5 passed, 0 failed

Both whole sign-off runs gave SIGNOFF PASS, and their ``record`` check
found every figure equal to ``runs/signoff.csv``, so the rebuilt layouts
are those of ``partition_signoff_4`` and ``top_signoff_5``. The ``lock``
check had nothing to compare in the clone, which has no copy of the locked
limits beside it, and was not applicable there. The instance report of the
hand-off:

.. list-table::
   :header-rows: 1

   * - Level
     - Cells without taps and fill
     - SLVT
     - Outside the approved list
   * - ``filter_partition``
     - 34,117
     - 2,000 (5.86%)
     - 0
   * - ``texture_filter``
     - 24,663
     - 4,178 (16.94%)
     - 0

The flat timing check of this run predates its parasitics guard (added
after d43dc64); that guard was run on the same layouts in
``project_checks_2``.
