Top with the rebuilt grid and ungated chain ends
================================================

This run took the top through ``make final-top`` and a whole sign-off with
three changes against ``top_signoff_2``: the partition outline fixed at RTL
freeze (``partition_signoff_4``), a new power grid, and new scan chain ends.

Power grid
----------

The old grid joined M8 to the M6 straps only through 32 nm M7 straps under
each M9 strap, about 8 of them every 50 um, and read 17.3% on VDD and 14.2%
on VSS. The partition pins in the drop analysis are the M6 straps of its
abstract, and the tool draws each block's current at the middle of those
straps. Every M7 strap of 32 nm is 12.5 ohm/um at 0.4 ohm a square, so the
current had to come down where M8 stands over an M6 strap of the same net.

We rebuilt the grid in scratch runs on the routed top, each checked with
sign-off's drop check alone, and took the steps that the figures supported
(the table is in the specification, Power grid and IR drop):

- M7 straps of minimum width on every sixth free track across the die, and
  on every free track within 6 um of a partition's middle (369 straps).
- M6 straps on one grid at both levels (5.4 um pitch, which divides the
  118.8 um between the partition rows), and M8 straps of 2 um over M6
  straps of their own net.
- M9 straps of 3 um every 10 um on each net, so that every bump lies on one.
- Bumps fed as pads about 10 um across (five points 2 um apart on the strap),
  printed by ``scripts/bump_sources.py``.

The M7 straps are built to the die edge and cut back to the core edge after
the grid (``finish_grid``), so no V7 lands at a strap end and no M7 supply
pin stands at the die edge. The floorplan check found such pins on the
first try.

Scan chain ends
---------------

The first and last flops of each top chain are now ungated flops, the
nearest to the strip's end. Port skew fell from 63.5 ps to 22.6 ps at SS
(limit 45.45 ps), with 794 port registers.

Result
------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 168 s
   FAIL  clocks       16 of 17 items passed, 391 s
         fail pending/*: nothing fails under the pending row texture_filter:clocks
   OPEN  ir           1 of 2 items passed, 549 s
         fail drop/VSS: 2.1753 % (at most 2), 15.2 mV at u_partition3 (235.008, 95.013)
   FAIL  drc          3 of 4 items passed, 1088 s
         fail rule/M4.S.2: 6 of 'Min. horizontal spacing between M4 : 40nm'
         at (132.69, 249.56) in texture_filter ...
   SIGNOFF FAIL texture_filter (not signed off): 26 passed; failed: drc,
   clocks; open: ir

- The clocks row in ``signoff/pending`` was removed.
- VDD read 1.84% and VSS 2.18%. Scratch runs with wider spines, 4 um M9 or
  M7 straps on every fourth track changed the drop by 0.1 points at most. The
  drop is set by the M8 path from the bump columns to the middle of each
  partition, up to 25 um sideways, and 2 um of M8 per net every 10.8 um was
  too little (``top_signoff_4``).
- The DRC markers lie inside ``u_partition0``, 37 nm between the end of a
  signal wire on a bank pin and the M4 enclosure of a supply via at the pin
  edge of an east bank. The new outline had put a partition M5 strap pair
  60 nm inside that edge. The partition's own sign-off had passed, since its
  DRC reads 36 of 165 windows and missed that one. The partition's M5 straps
  moved 1 um east, so that none stands within 0.8 um of a bank's pin edge.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top_signoff_2``
     - This run
   * - Setup slack at SS (sign-off)
     - +3.4 ps
     - +10.1 ps
   * - Hold slack (sign-off)
     - +9.4 ps
     - +9.8 ps
   * - Port register skew at SS
     - 63.5 ps
     - 22.6 ps
   * - Static IR drop, VDD and VSS
     - 17.3%, 14.2%
     - 1.84%, 2.18%
   * - Placed cells
     - 23,656
     - 22,542
   * - DRC rules outside the stock set
     - 0
     - 1 (M4.S.2, 6 markers)
