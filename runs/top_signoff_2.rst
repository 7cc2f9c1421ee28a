Top sign-off on the final RTL
=============================

After the RTL freeze two top-level changes met the top. The ring and reset
work changed the netlist, and the routing stage then stopped at global route
with -119.5 ps from ``req_valid`` to the enable of the clock gate of the
request input registers. That gate is clocked about 190 ps ahead of its
registers, so the path had some 400 ps for a port whose budget leaves 589 ps.
The request and fill input registers now load at every edge, with their
valid bit marking the edges that took a transfer, and no port reaches a clock
gate enable (RTL change recorded in ``rtl_freeze.rst``). The partition's
sign-off was repeated on that RTL and passed with its recorded figures.

``make final-top`` then ran from synthesis to the merged GDS in about six
minutes, with global routing at +36.5 ps and the routed top at +17.8 ps
(flow's extraction, SS). ``signoff run signoff/texture_filter.toml
--record`` took 14 minutes:

.. code-block:: text

   PASS  crossings    7 of 7 items passed, 98 s
   PASS  slack        36 of 36 items passed, 188 s
   FAIL  clocks       13 of 16 items passed, 372 s
   PASS  routing      6 of 6 items passed, 391 s
   FAIL  ir           0 of 2 items passed, 460 s
   PASS  lvs          7 of 7 items passed, 528 s
   figures: ... power_mw=240.12 period_ns=0.909 setup_slack_ns=0.003429
   hold_slack_ns=0.009439
   SIGNOFF FAIL texture_filter (not signed off): 27 passed; failed: ir, clocks

.. list-table::
   :header-rows: 1

   * - Figure
     - First committed run (``top_signoff_1``)
     - This run
   * - Setup slack at SS (sign-off)
     - +71.0 ps
     - +3.4 ps
   * - Hold slack (sign-off)
     - +9.7 ps
     - +9.4 ps
   * - Static IR drop, VDD and VSS
     - 17.4%, 14.2%
     - 17.3%, 14.2%
   * - Port register skew at SS
     - 47.1 ps
     - 63.5 ps
   * - Placed cells, SLVT share
     - 21,679, 18.5%
     - 23,656, 18.3%
   * - Failed checks
     - structure, crossings, IR, clocks, levels, record
     - IR, clocks

Structure and crossings pass now that the reserved request bits and the
crossings are listed, and levels passes on the partition run of the same
RTL. The two misses stand in ``signoff/pending``:

* IR drop. The mesh of M8 and M9 reaches the partitions only through thin M7
  straps between the reserved tracks. The fix tried in scratch, a dense M7
  grid, met the drop but broke DRC, port skew and setup, and is not in the
  flow.
* Port register skew. Three of the pixel drive registers start scan chains,
  so sign-off holds them to the port skew limit, and they sit on the late
  branch of their clock gate (63.5 ps against 45.45 ps at SS). Ordering the
  chains so that they start at registers on the free clock, or moving the
  drive registers' branch, is the next change.

Setup slack fell to +3.4 ps, so the next top run has little margin to give
to either fix.
