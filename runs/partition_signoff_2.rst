Partition sign-off, whole run on the routed partition
======================================================

Two whole sign-off runs were made on the routed ``filter_partition``, with
port buffers in place. The first kept a hold margin of 10 ps in the flow's
repairs and read hold at +6.4 ps at FF. Flat timing at the top reads hold
inside a partition some 4 to 6 ps worse, so we raised the margin to 15 ps
and ran again. Global routing had no overflow in either run (13.9% of the
routing resources used, M4 the fullest at 17.8%), and detailed routing left
no violation.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 99 s
   PASS  routing      6 of 6 items passed, 287 s
   PASS  drc          3 of 3 items passed, 339 s
   PASS  clocks       10 of 10 items passed, 400 s
   figures: ... cell_area_um2=4960.2 ... setup_slack_ns=0.030748 hold_slack_ns=0.008422
   SIGNOFF FAIL filter_partition (not signed off): 20 passed; failed: bench, coverage,
   mutants, gatesim, structure, power, ir, record

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Hold WNS at SS (ps)
     - Standard cells (um2)
     - Placed cells
     - Clock latency at SS (ps)
     - Clock skew (ps)
   * - hold margin 10 ps
     - +29.8
     - +6.4
     - +14.0
     - 4877.8
     - 32,967
     - 170.2
     - 20.5
   * - hold margin 15 ps
     - +30.7
     - +8.4
     - +20.6
     - 4960.2
     - 33,846
     - 169.6
     - 19.9

Every timing and layout check passed in both runs: placement, macros, grid,
routing (0 router violations), DRC (0 markers beyond the stock ones), LVS,
corners, parasitics, slack in both modes at SS, TT and FF, clocks (slew
27.4 ps, port register skew 10.6 ps), electrical, constraints and
exceptions, and the logic checks equiv, rtl, size and crossings. The
antenna check has nothing to judge in ASAP7.

The misses have causes outside the layout:

* bench, coverage, mutants, gatesim, power and ir stop before they start,
  because the bench is the top's and instantiates the return SRAMs, whose
  model the partition's configuration does not name (``%Error-MODMISSING``
  on ``fakeregfile_64x64``).
* structure fails on ``scan_mode``, an input that the partition does not
  read and that no ``[[allow]]`` entry lists.
* record fails because ``runs/signoff.csv`` has no row yet.

With the missing model and the ``[[allow]]`` entry added to a scratch copy of
the configuration, structure, power and ir passed on the first of the two
layouts (power 49.8 mW, of which 36.9 mW in the banks, IR drop 0.37% against
1.0%), and gatesim passed all 24 items on the second. Those results come
from scratch runs, not from the committed configuration, and the bank power
rests on the configured 1.5 mW per bank, so it is an estimate. Bench,
coverage and mutants were not run on the partition's configuration.
