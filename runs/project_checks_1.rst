Project checks on the final layouts
===================================

``make -k project-checks CHECK_STAGE=final`` ran on the routed partition of
run ``partition_signoff_3`` and the routed top of run ``top_signoff_2``,
with the parasitics that sign-off extracted. Every check passed:

.. code-block:: text

   scan_shift_check: PASS: 76 chains of 210 to 335 flops shift their patterns through
   reset_state_check: PASS: no control output of texture_filter is unknown from edge 4 of the reset on
   flat_timing texture_filter func SS: setup WNS 19.9 ps, TNS 0.0 ps
   flat_timing texture_filter func FF: hold WNS 9.4 ps, TNS 0.0 ps
   flat_timing texture_filter shift FF: hold WNS 10.7 ps, TNS 0.0 ps
   m7_track_check: 1638 reserved M7 tracks at x = 0.064 + 0.192 k um, kept 0.048 um clear on each side; 24807 routed nets, 11571 M7 shapes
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
   * - Flat timing, func, setup at SS and hold at FF
     - n/a
     - +19.9 ps, +9.4 ps
   * - Flat timing, shift, hold at FF
     - n/a
     - +10.7 ps
   * - Register insertion delay and skew at SS
     - 162.0 to 181.8 ps, 19.9 ps
     - 320.8 to 425.4 ps, 104.6 ps
   * - Utilization
     - 50.2% (limit 52%)
     - 77.6%
   * - Reserved M7 tracks
     - n/a
     - pass

Flat timing reads both levels flat with each partition's own parasitics, and
finds setup 16.5 ps better than sign-off's top run (+19.9 against +3.4 ps),
which times the partitions by their Liberty views. The specification gives
no limit for skew over all the top's registers. Its 104.6 ps at SS comes
from the gated branches of the bands, and the port registers among them are
the ones that sign-off's clocks check holds to 45.45 ps (open in
``signoff/pending``).
