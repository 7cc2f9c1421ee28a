Partition sign-off, first passing whole run
===========================================

The third whole run of ``signoff run signoff/filter_partition.toml`` took the
layout of the second run (hold margin 15 ps) unchanged. The configuration now
names the model of the return SRAM, which the top's RTL around the partition
instantiates in the bench, and lists ``scan_mode`` as an input that the
partition does not read. With those two entries the bench, coverage,
mutants, gate-level simulation, power and IR checks ran for the first time
on this level, and all passed. A second run with ``--record`` wrote the
figures to ``runs/signoff.csv``.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 86 s
   PASS  slack        36 of 36 items passed, 106 s
   PASS  gatesim      24 of 24 items passed, 382 s
   PASS  mutants      2 of 2 items passed, 432 s
   PASS  power        3 of 3 items passed, 468 s
   PASS  ir           2 of 2 items passed, 533 s
   SIGNOFF PASS filter_partition: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack at SS
     - +30.7 ps
   * - Hold slack (worst corner)
     - +8.4 ps
   * - Placed cells, utilization
     - 33,846, 50.2%
   * - Clock latency, skew, port register skew at SS
     - 169.6 ps, 19.9 ps, 10.6 ps
   * - Power at TT, of which banks
     - 49.8 mW, 36.9 mW
   * - Static IR drop
     - 0.37% (2.6 mV), against 1.0%

The bank power and so the IR drop rest on the 1.5 mW per bank that the
specification gives, and the banks' timing on their typical-only view: both
are estimates.

Five mutants survived within the bars (26 of 30 and 14 of 20 needed). Four
sat in the pixel queue's blocking counts and in the fill buffer's choice of
the oldest due fill. The ordering run then gained fills that meet a pixel
behind a full pixel queue and fills that must be forced while the pixels
hold the same bank columns, and every run now fails a fill that waits more
than 64 cycles. Those four are caught since (``--only
bench,coverage,mutants`` on both levels, every item passing).

The fifth holds the enable of the blue channel's last stage clock gate high.
The gated registers then reload, every cycle, the value that the stage
before still holds, so they differ only before the first pixel after
power-up, while ``res_valid`` is low and ``res_data`` is unspecified. No
test at the ports can see it, and it stays listed as a known survivor.
