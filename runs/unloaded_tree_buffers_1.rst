Clock tree buffers without a load
=================================

The routed 1.1 GHz partition of release 1.4 keeps a clock tree buffer,
``clkbuf_4_8__f_core_clk`` (``BUFx6f_ASAP7_75t_L``), whose output net has no
pin on it. This run finds where it comes from, removes it in the tree stage,
and makes the clock report fail on any such buffer.

Cause
-----

The buffer is left by the clock arrival plan of the tree stage. The tree
builder gives each of the eight bank clock pins a leaf buffer of its own.
The plan then moves each bank clock onto a buffer driven from the net three
levels up, and removed the leaf that was left empty, but not the buffer
above it. We traced the stage on the released ``6_detail_place.odb`` with
the load of each net printed before and after each move (condensed):

.. code-block:: text

   before u_bank2.u_ram/clk: clknet_leaf_53_core_clk 1 load, clknet_4_8__f_core_clk 2 loads (clkbuf_leaf_52, clkbuf_leaf_53)
   before u_bank3.u_ram/clk: clknet_leaf_52_core_clk 1 load, clknet_4_8__f_core_clk 2 loads
   u_bank2.u_ram/clk moved: clkbuf_leaf_53_core_clk removed, clknet_4_8__f_core_clk keeps 1 load
   u_bank3.u_ram/clk moved: clkbuf_leaf_52_core_clk removed, clknet_4_8__f_core_clk keeps 0 loads

``clkbuf_4_8__f_core_clk`` fed only the leaves of banks 2 and 3. Read from
the databases of the released build, it drives nothing from ``7_cts.odb``
on, and it is the only such buffer in ``8_route.odb``, ``9_eco.odb``,
``10_power.odb`` and ``final.odb``. Scan restitching and repair left no
other buffer empty. The other three levels have the same fault from the
same step (bank clocks in the grade's partition, the return SRAM clocks at
the tops). At the 1.1 GHz top two chains of two buffers fed only one SRAM
leaf each, so four buffers carry no load there.

Fix
---

After each pin has moved, the tree stage now removes the buffer that drives
the emptied net, with its net, and repeats on the net above while that is
left without a load. The walk cannot pass the net that feeds the pin's new
buffer, which that buffer loads. The stage log gives the count:

.. code-block:: text

   clock plan: 8 clock pins on buffers of their own, 9 tree buffers left without loads removed

The clock report follows every clock from its port and counts the buffers
and inverters that reach no sink, output port or clock gate, directly or
through other such cells. Any of them fails the report, which names the
first. ``make clock-report-cases`` adds one ``BUFx4_ASAP7_75t_L`` on the
clock net of ``u_bank0`` in a copy of the partition's layout, with an output
net that has nothing on it, and expects the report to fail on that buffer
alone.

Result
------

The partition was rebuilt from the tree stage to the final layout, from the
released placement (``6_detail_place.odb`` and its chain order unchanged).
At the tree stage the rebuilt tree differs from the released one only by
``clkbuf_4_8__f_core_clk`` and its net, with every other buffer, clock gate,
location and sink as before. The chain order after restitching is identical.
Clock report lines before and after, both on the flow's extraction:

.. code-block:: text

   before  clock_report filter_partition SS: core_clk: 284 buffers and inverters, 1 without a load
           clock_report filter_partition SS: core_clk: 1 of 284 buffers and inverters drive no load, first clkbuf_4_8__f_core_clk (BUFx6f_ASAP7_75t_L)
           clock_report filter_partition SS: FAIL
   after   clock_report filter_partition SS: core_clk: 283 buffers and inverters, 0 without a load
           clock_report filter_partition SS: PASS

.. list-table:: 1.1 GHz partition, flow's figures unless noted
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Rebuilt
   * - Tree buffers, without a load
     - 284, 1
     - 283, 0
   * - Clock report at SS and FF
     - FAIL at both (also on sign-off's parasitics)
     - PASS at both
   * - Register insertion delay at SS, mean
     - 142.9 to 174.8 ps, 155.0 ps
     - 144.5 to 175.1 ps, 155.3 ps
   * - Register insertion delay at FF, mean
     - 85.6 to 113.4 ps, 94.3 ps
     - 86.6 to 113.9 ps, 94.5 ps
   * - Bank clock pins at SS, mean
     - 100.8 to 118.9 ps, 111.3 ps
     - 101.2 to 119.8 ps, 111.7 ps
   * - Setup at SS
     - +20.0 ps
     - +13.6 ps
   * - Hold at FF
     - +13.9 ps
     - +14.1 ps
   * - Hold buffers (``scripts/cell_budget.py``)
     - 534
     - 526
   * - Standard cells
     - 4,756.9 um2
     - 4,751.4 um2
   * - Router violations, utilization
     - 0, 50.5%
     - 0, 50.5%

The worst setup path moved to the fill input ``fill_texel[333]``, which
lost 7.6 ps after detailed routing. Repair at global route left its port
buffer ``input1740`` at RVT, where the released run had LVT (28.6 ps
against 22.3 ps), its hold buffer is 1.0 ps slower and the clock arrivals
at both ends take 0.4 ps. That is a different outcome of the same repair on
a slightly different tree. The setup limit is 0, and sign-off did not time
this layout.

The report of the bad case on the rebuilt layout:

.. code-block:: text

   clock case: clock_case_buffer added on clknet_hoist_0, its output clock_case_net left without loads
   clock_report filter_partition SS: core_clk: 284 buffers and inverters, 1 without a load
   clock_report filter_partition SS: core_clk: 1 of 284 buffers and inverters drive no load, first clock_case_buffer (BUFx4_ASAP7_75t_L)
   clock_report filter_partition SS: FAIL

On the placed layout, which CI reads, the case fails on the same buffer
(``1 of 1``), next to the report's fault for a layout without a tree.

.. list-table:: Other levels, tree stage only
   :header-rows: 1

   * - Level
     - Release 1.4, clock report on sign-off's parasitics
     - New tree stage on the released placement
   * - ``filter_partition_1200mhz``
     - 1 of 282 (``clkbuf_4_14__f_core_clk``)
     - 9 removed, none left in ``7_cts.odb``
   * - ``texture_filter``
     - 4 of 218 (``clkbuf_8_6_0``, ``clkbuf_8_7_0``, ``clkbuf_9_6__f``, ``clkbuf_9_7__f``)
     - 12 removed, none left
   * - ``texture_filter_1200mhz``
     - 1 of 223 (``clkbuf_9_4__f_core_clk``)
     - 9 removed, none left

Not checked
-----------

Only the 1.1 GHz partition was rebuilt to its final layout. The other three
levels ran the new tree stage in a scratch folder and were read at
``7_cts.odb``, so their final layouts and clock reports after the fix, and
the tops on the rebuilt partition's views, wait for the next full build.
The rebuilt partition's clock report read the flow's extraction, since
sign-off's extraction and sign-off itself were not run on it, and its
views were not written. Release 1.4's layouts fail the new clock report
at all four levels until they are rebuilt.
