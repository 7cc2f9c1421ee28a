Project checks on the signed-off layouts
========================================

``make -k project-checks CHECK_STAGE=final`` ran on the routed partition of
``partition_signoff_4`` and the routed top of ``top_signoff_5``, with the
parasitics that those sign-off runs extracted. Every check passed.

.. code-block:: text

   scan_shift_check: PASS: 16 chains of 334 to 335 flops shift their patterns through
   scan_shift_check: PASS: 76 chains of 210 to 335 flops shift their patterns through
   reset_state_check: PASS: no control output of texture_filter is unknown from edge 4 of the reset on
   flat_timing texture_filter func SS: setup WNS 26.7 ps, TNS 0.0 ps
   flat_timing texture_filter func FF: hold WNS 10.1 ps, TNS 0.0 ps
   flat_timing texture_filter shift FF: hold WNS 10.8 ps, TNS 0.0 ps
   m7_track_check: 1620 reserved M7 tracks at x = 0.064 + 0.192 k um, kept 0.048 um clear on each side
   m7_track_check: PASS

.. list-table::
   :header-rows: 1

   * - Check
     - Partition
     - Top
   * - Scan shift through every chain
     - 16 chains of 334 to 335 flops
     - 76 chains (with the partitions'), 210 to 335 flops
   * - Four-state reset
     - pass
     - pass
   * - Flat timing, func, setup at SS and hold at SS and FF
     - n/a
     - +26.7 ps, +29.2 ps, +10.1 ps
   * - Flat timing, shift, hold at SS and FF
     - n/a
     - +32.4 ps, +10.8 ps
   * - Register insertion delay and skew at SS
     - 169.6 to 182.2 ps, 12.6 ps
     - 382.4 to 543.4 ps, 161.0 ps
   * - Utilization
     - 51.9% (limit 52%)
     - 77.4%
   * - Reserved M7 tracks
     - n/a
     - pass (layout and abstract)

The first attempt at this run, before the top's whole sign-off had been run
on its new layout, read the parasitics of the earlier top layout and
reported a hold miss of -23.0 ps. The flat timing check reads the
parasitics from sign-off's folder, so it must run after both sign-off runs,
as ``make signoff`` orders it. It now also fails when the parasitics leave
more than 1% of the drivers without wires, or any driver with only part of
them. On these layouts 634 of 172,472 nets have none (ports and constants)
and none has part, and a SPEF of another design
(``tests/cases/flat_timing_foreign.spef``) is refused.

Two checks were added after this table, from the review of the grid
(design review, rows 14 and 16), and were run on the same layouts:

.. code-block:: text

   m7_track_check: 1621 M7 shapes of the abstract build/texture_filter/views/texture_filter.lef read
   m7_track_check: PASS
   strap_alignment_check: 39 M6 supply pin straps in each of 4 filter_partition, 107 M8 straps
   strap_alignment_check: PASS

The skew over all of the top's registers has no limit. Its 161.0 ps at SS
comes from the gated branches of the bands, and the port registers among
them stay within 28.3 ps of their mean (``top_signoff_5``).
