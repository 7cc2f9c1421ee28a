Top sign-off passes
===================

The layout of ``top_signoff_4`` with the V7 arrays at the north strap ends
removed in the finish stage. ``signoff run signoff/texture_filter.toml
--record`` gave SIGNOFF PASS, with the partition's last whole run
(``partition_signoff_4``) passing too.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 88 s
   PASS  clocks       16 of 16 items passed, 250 s
   PASS  ir           2 of 2 items passed, 476 s
   PASS  drc          3 of 3 items passed, 696 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS texture_filter: 29 passed; not applicable: frozen, antenna,
   rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top_signoff_2``
     - This run
   * - Setup slack at SS (sign-off)
     - +3.4 ps
     - +20.0 ps
   * - Hold slack (sign-off)
     - +9.4 ps
     - +10.1 ps
   * - Port register skew at SS
     - 63.5 ps
     - 28.3 ps (796 port registers, mean arrival 410.7 ps)
   * - Static IR drop, VDD and VSS (at 240.3 mW)
     - 17.3%, 14.2%
     - 1.25% (8.8 mV), 1.43% (10.0 mV)
   * - Placed cells, utilization
     - 23,656
     - 24,663, 77.4%
   * - DRC rules outside the stock set
     - 0
     - 0

The drop figures rest on the macros' assumed power and on the bump pads of
``scripts/bump_sources.py``, and are estimates. The DRC deck read 192 of the
die's 960 windows. Two more draws of 192 (``--only drc --seed 2`` and
``--seed 3``) also passed, and so did four more draws of 36 windows on the
partition's final layout (``--seed 3`` to ``--seed 6``). The draws can
overlap, so some windows of both levels have still not been read.
Bank and return SRAM timing rests on typical-only views.
