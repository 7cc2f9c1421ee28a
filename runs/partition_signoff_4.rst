Partition sign-off on the frozen outline
========================================

The partition now has the outline derived at RTL freeze (see
``rtl_freeze.rst``): a core of 146.88 x 103.68 um in a die of 148.608 x
108.0 um, down from 148.608 x 105.84 um in a die of 150.336 x 110.16 um. Its
M6 straps moved from a 4.32 um to a 5.4 um pitch in the same change. At the
top the two partition rows stand 118.8 um apart (108 um and the 10.8 um
channel), which is 22 pitches of 5.4 um but 27.5 of 4.32 um, and the top's
new grid puts each M8 strap over an M6 strap of its own net in both rows
(``top_signoff_3``).

``make final-partition`` ran the whole partition flow again, with nothing
else changed. The router finished with no violations. The whole sign-off
passed on the first run except for ``record``, whose die and core area had
moved, and a second whole run with ``--record`` wrote the new figures.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 104 s
   PASS  clocks       10 of 10 items passed, 387 s
   PASS  ir           2 of 2 items passed, 492 s
   SIGNOFF PASS filter_partition: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``partition_signoff_3``
     - This run
   * - Die, core (um)
     - 150.336 x 110.16, 148.608 x 105.84
     - 148.608 x 108.0, 146.88 x 103.68
   * - Placed cells, utilization
     - 33,846, 50.2%
     - 33,947, 51.9%
   * - Setup slack at SS (sign-off)
     - +30.7 ps
     - +31.6 ps
   * - Hold slack, worst corner (sign-off)
     - +8.4 ps
     - +12.4 ps (FF)
   * - Power at TT
     - 49.8 mW
     - 49.8 mW
   * - Static IR drop
     - 0.37%
     - 0.39% (2.7 mV), against 1.0%

The 20 supply straps of each net, against 25 before, raise the drop by
0.02 points. Bank power and timing rest on the typical-only views and are
estimates, as before.

Two further changes
-------------------

Two later changes came from the top's runs, and each was followed by the
partition flow and a whole sign-off with ``--record``:

- The M5 straps moved 1 um east. On the new outline a strap pair stood
  60 nm inside the pin edge of the east banks, and the top's DRC found 37 nm
  between a signal wire on a bank pin and the M4 enclosure of a supply via
  (``top_signoff_3``). The partition's own DRC reads 36 of its 165 windows
  and had not drawn that one. One more draw of 36 windows (``--seed 2``)
  passed on the moved straps.
- The M6 nets now stand half a pitch apart (VSS, then VDD 2.7 um above it),
  so that the top can lay an M8 strap over every M6 strap of each net
  (``top_signoff_4``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Outline alone
     - With both changes
   * - Placed cells, utilization
     - 33,947, 51.9%
     - 34,117, 51.9%
   * - Setup slack at SS (sign-off)
     - +31.6 ps
     - +28.2 ps
   * - Hold slack, worst corner (sign-off)
     - +12.4 ps
     - +11.5 ps (FF)
   * - Port register skew at SS
     - not read
     - 6.8 ps
   * - Static IR drop
     - 0.39%
     - 0.43% (3.0 mV), against 1.0%
   * - DRC rules outside the stock set
     - 0
     - 0
