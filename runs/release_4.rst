Release 1.3
===========

Release 1.3 makes the base layers of both grades ready for tape-out and for
later metal-only changes: decap before detailed routing, spare islands at
both levels, the 1.1 GHz partition's budgets derived from what the top
delivers, and a top flow that times the partitions by those budgets. The
RTL, the testbench, the interfaces, the outline and every locked limit are
those of release 1.2. The release commit and its release builds are given at
the end.

Runs of this release
--------------------

``partition_signoff_15`` (1.1 GHz, first build with spares and decap)
   SIGNOFF FAIL. Each island's tie cell and the net that it drives were both
   named ``spare_00_tie``, which Verilog does not allow::

      ERROR: Cannot add cell `\spare_00_tie' because a signal with the same
      name was already created

   so the gate-level, RTL, structure, crossings, equivalence, power and IR
   checks could not read the netlist, and the parasitics check found the 20
   tie nets without wires. The nets are now ``spare_<island>_inputs``.

``partition_signoff_16`` (1.1 GHz, budgets with 40 ps of margin)
   SIGNOFF PASS, setup +12.6 ps, hold +12.7 ps. Spares and decap passed
   every check, LVS included. The budgets of this run counted from the mean
   with the driving cell of the partition's constraints, which a review then
   showed to be 22.6 ps late at SS (design review, row 49), so they were
   derived again.

``top_signoff_10`` (1.1 GHz, first top on the budget views)
   SIGNOFF FAIL on the record check alone: cell area 2,396.1 um2 against
   2,260.1 recorded, wire 406,100 um against 393,290. Every other check
   passed, setup +14.0 ps, hold +10.4 ps.

``project_checks_6`` (1.1 GHz)
   Four checks failed on the new layouts, none on the design:

   * the scan shift check counted the unused spare flops as scan cells in no
     chain (40 in the partition, 192 in the block);
   * flat timing took the 2,112 open outputs of the spares for wires of
     another layout (2,671 of 150,704 nets without parasitics, over its 1%);
   * the top's timing views were all written at FF, since a loop in the
     top's settings named its variable ``corner`` and overwrote the view's
     corner, so the view and track checks found no SS view;
   * a bad-case script of the scan port check stopped on a spare buffer
     with no output.

   Each now leaves unused spares out and counts them, and the settings'
   loop has a name of its own. Run again, flat timing then showed a real
   miss::

      flat_timing texture_filter func SS: hold WNS -2.8 ps, TNS -5.3 ps

   on ``fill_data[187]`` into its input register. Flat timing counts the
   top's inputs from the mean over the partitions' registers too, which
   came 82 ps before the fill input registers' clock, and the 1.1 GHz top
   kept only 5 ps of hold margin. It now keeps 15 ps, as the grade's top
   did, and the budget views carry no hold margin of their own.

``top_signoff_11`` and ``project_checks_7`` (1.1 GHz)
   The top's global route first missed its gate by 29.4 ps on the paths from
   the east ``scan_in`` ports to the west partitions' scan inputs, which
   carry no data in ``func``. Setup from and to the top's core scan ports is
   now false in ``func`` at 1.1 GHz as in the grade, with the same proof
   (``make check-scan-ports``, now in both grades' project checks). The top
   then passed sign-off (+21.8 ps setup, +8.8 ps hold), and flat timing found
   the hold miss of the fill input above.

``top_signoff_12`` and ``project_checks_8`` (1.1 GHz)
   SIGNOFF PASS with 15 ps of hold margin. The boundary report then refused
   the scan pins::

      boundary_report FF: FAIL: scan pins switch 5.8 ps after the mean, less
      than their minimum input delay of 0 ps and 10 ps of margin

   The budget views had kept the scan arcs of the layout, so nothing in the
   top's flow held the scan pins to their minimum. Since setup from and to
   the core scan ports is false at the top, the scan ports now take their
   budgets in the views too, and the next top brought them 26.9 ps after the
   mean.

1.2 GHz grade, first builds
   The first grade top on the budget views, with release 1.2's output
   minimums, took 5,393 hold buffers against 4,323 in release 1.2; the
   budgets let the results change 23 ps after the mean where the partition
   holds them some 57 ps. The results then took -30 ps. Holding the credits
   23 ps left the grade's partition +1.4 ps of setup and +4.3 ps of hold on
   them on its own extraction, since their hold buffers lay on the setup
   path, so the credits took 0 and the status -15 ps
   (``partition_1200mhz_signoff_5`` is the partition after that).
   ``top_1200mhz_signoff_5`` passed with the scan arcs of the layout, and
   ``project_checks_1200mhz_3`` found two checks of the project that the new
   layouts broke: the view check took the spares' open outputs for foreign
   parasitics, as flat timing had, and the bad case of a result minimum of
   5 ps no longer failed, since the top's staging registers now need the
   results held only until 3.5 ps before the mean. The case now uses 40 ps.
   The grade's top was built once more with the scan arcs on their budgets
   (``top_1200mhz_signoff_6``).

Before and after
----------------

The release builds of each grade replace release 1.1 (1.1 GHz) and release
1.2 (1.2 GHz). Release 1.1's figures are from ``partition_signoff_14``,
``top_signoff_9`` and ``project_checks_5``, release 1.2's from
``partition_1200mhz_signoff_4``, ``top_1200mhz_signoff_4`` and
``project_checks_1200mhz_2``, and this release's from
``partition_signoff_17``, ``top_signoff_13``, ``project_checks_9``,
``partition_1200mhz_signoff_5``, ``top_1200mhz_signoff_6`` and
``project_checks_1200mhz_4``.

.. list-table:: Sign-off and project checks (ps)
   :header-rows: 1

   * - Figure
     - Release 1.1
     - 1.1 GHz, 1.3
     - Release 1.2
     - 1.2 GHz, 1.3
   * - Partition setup at SS; hold
     - +23.2; +13.9
     - +20.3; +12.9
     - +12.8; +10.6
     - +13.1; +12.9
   * - Top setup at SS; hold at FF
     - +22.2; +4.2
     - +16.0; +16.7
     - +31.7; +16.1
     - +14.6; +16.0
   * - Flat timing, setup at SS; hold at FF (func)
     - +22.2; +5.1
     - +16.0; +11.7
     - +23.0; +11.0
     - +22.0; +4.6
   * - Port register skew, partition; top
     - 9.7; 29.4
     - 19.3; 28.9
     - 13.8; 23.2
     - 15.6; 25.0
   * - Hold buffers, partition; top; block
     - 396; 3,837; 5,421
     - 534; 5,127; 7,263
     - 1,030; 4,283; 8,403
     - 931; 4,419; 8,143
   * - of them at the top on paths to and from partition pins
     - none
     - 887
     - not counted
     - 623
   * - Logic cells without taps and spares, partition; top; block
     - 30,611; 18,038; 140,482
     - 30,430; 19,112; 140,832
     - 32,353; 17,629; 147,041
     - 32,146; 17,561; 146,145
   * - Spare cells and ties, partition; top
     - none
     - 460; 368
     - none
     - 460; 368
   * - Decap, partition; top
     - none
     - 59.1 pF; 52.0 pF
     - none
     - 57.1 pF; 50.0 pF
   * - SLVT share, partition; top
     - 1.45%; 0.16%
     - 1.88%; 0.17%
     - 0.05%; 0
     - 0; 0.04%
   * - Power at TT, block
     - 236.2 mW
     - 237.56 mW
     - 260.5 mW
     - 259.54 mW
   * - Leakage at TT, block
     - 4.69 mW
     - 4.70 mW
     - 4.69 mW
     - 4.69 mW

Setup and hold by path class come from ``make path-classes`` on each final
layout, timed on sign-off's parasitics at SS (both corners read the same
RC) and the top on the partition's own views, the worst path of each class:

.. list-table:: Worst slack by path class (ps)
   :header-rows: 1

   * - Class
     - Release 1.1
     - 1.1 GHz, 1.3
     - Release 1.2
     - 1.2 GHz, 1.3
   * - Partition setup: input ports; output ports
     - +111.7; +166.7
     - +20.9; +56.3
     - +11.9; +28.7
     - +14.8; +12.0
   * - Partition setup: bank inputs; interpolator; queues and arbiter
     - +32.0; +22.6; +28.7
     - +32.8; +23.3; +29.0
     - +31.2; +23.0; +27.7
     - +27.8; +22.1; +26.3
   * - Partition hold: input ports; output ports; interpolator
     - +14.5; +38.4; +13.9
     - +21.7; +21.5; +13.7
     - +13.3; +13.3; +11.0
     - +13.9; +21.2; +13.7
   * - Top setup: fill port; request port; return port
     - +37.9; +31.6; +40.7
     - +15.1; +17.5; +42.4
     - +37.0; +51.1; +48.7
     - +30.0; +164.6; +14.6
   * - Top setup: fill broadcast; partition status; request input
     - +47.1; +79.9; +22.1
     - +87.8; +135.3; +15.9
     - +82.6; +119.8; +31.6
     - +154.9; +184.2; +30.3
   * - Top hold: fill port; request port; return port
     - +6.4; +14.6; +32.1
     - +21.4; +23.8; +44.9
     - +32.4; +34.7; +37.0
     - +18.0; +18.1; +18.7
   * - Top hold: partition return; pixel drive; fill broadcast
     - +48.8; +58.8; +46.4
     - +83.7; +46.2; +52.5
     - +51.6; +48.6; +56.0
     - +78.9; +54.9; +55.4

The partition's input and output port classes lost the slack that the old
budgets of 500 ps left them, since the budgets now follow what the top
delivers. At the top the paths to and from the partitions gained, since the
top is now repaired against budgets that lie beyond what the partitions
need, and the port classes hold the rest of the cycle.

What was run and what was not
-----------------------------

Each whole run was run once on its layouts, with ``--record`` for the four
that count. The project checks ran whole at both grades. The DRC of each
run read its own draw of windows (36 of 165 in the partitions, 192 of 960
at the tops), as in earlier releases. The decap's effect on dynamic drop
was not analyzed, since neither the flow nor sign-off has that analysis.
The spare cells were not used in a trial metal-only change; the spare check
proves their ties, open outputs, clocks and places, not an ECO through them.

Release builds
--------------

Release 1.3 is commit ``eec5b3c``. Each grade was built and signed off once
in one piece from a fresh clone of it, with the locked limits and the locked
testbench beside the clone, by::

   make signoff SIGNOFF_ARGS=--release
   make signoff GRADE=1200mhz SIGNOFF_ARGS=--release

which run both levels from RTL to GDS, the whole sign-off of the partition
and then of the top with the release bars, the project checks and the
hand-off. Layout steps whose inputs had not changed since earlier builds on
the same machine were taken from the router's own result cache, so the
times are not those of a build on a new machine.

The 1.1 GHz build took 31 minutes (190 minutes of CPU)::

   PASS layout
   PASS filter_partition
   PASS texture_filter
   PASS project_checks
   PASS handoff
   5 passed, 0 failed

   SIGNOFF PASS filter_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS texture_filter: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports carry ``"release": true``, the lock check passed at both levels
(3 of 3 items, the testbench among them), and the record check compared the
main figures with ``runs/signoff.csv`` (19 of 19 items for the partition,
20 of 20 for the top). The DEF and GDS of both levels have the same SHA-256
as those that ``partition_signoff_17`` and ``top_signoff_13`` judged
(partition DEF ``d7c1222c...``, GDS ``180f98f1...``; top DEF
``35b7ee6f...``, GDS ``282bc42a...``), so every layout figure of those runs
stands for this release.

The 1.2 GHz build took 31 minutes (190 minutes of CPU), with the same five
steps passing::

   SIGNOFF PASS filter_partition_1200mhz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS texture_filter_1200mhz: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports carry ``"release": true``, with the lock check (3 of 3) and the
record check (19 of 19, 20 of 20) passing. The DEF and GDS of both levels
equal those of ``partition_1200mhz_signoff_5`` and ``top_1200mhz_signoff_6``
(partition DEF ``f3cf50b4...``, GDS ``5c41333d...``; top DEF
``2a6517fa...``, GDS ``bde0a0b8...``).

An earlier release build from ``7e4ee6c`` was stopped after its layout
step, which had given the same DEFs, when a local CI run on that commit
failed one bad case of the project checks (the reset state case, whose cut
point the partition's new synthesis had moved); ``eec5b3c`` mends that case
and changes nothing that a layout or a sign-off run reads. CI (``.ci/run``
on a fresh clone of ``eec5b3c`` with an empty HOME) then passed 12 of 12
steps.
