Runs
====

One row for each run that decided something. Slack is in ps at the slow
corner (setup) and at the fast corner (hold), from the flow's own timing
unless the stage says sign-off. Area is standard-cell area in um2, without
fill and decap. The records beside this table give the cause, the fix and
the report lines of each run.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - ``trial_synthesis``
     - both
     - synthesis, timing estimate
     - +1 (partition), +7 (top)
     - 0
     - n/a
     - n/a
     - n/a
     - 3,947 (partition), 2,169 with macros (top)
   * - ``trial_placement``
     - partition
     - detailed placement, ideal clocks
     - +13.0
     - 0
     - n/a
     - n/a
     - n/a
     - 4,537
   * - ``partition_cts_1``
     - partition
     - clock tree (estimate)
     - +29.1
     - 0
     - +10.0
     - n/a
     - n/a
     - 4,826
   * - ``partition_route_1``, banks abutted
     - partition
     - detailed route
     - +18.4 (global route)
     - 0
     - +10.3
     - 0
     - 12 router violations
     - 4,877
   * - ``partition_route_1``, banks 2.16 um apart
     - partition
     - detailed route
     - +28.5
     - 0
     - +9.5
     - 0
     - 0
     - 4,885
   * - ``partition_signoff_1``
     - partition
     - sign-off timing and layout checks
     - +34.0
     - 0
     - +9.2
     - 0
     - 0
     - 4,885
   * - ``partition_signoff_2``, hold margin 10 ps
     - partition
     - whole sign-off
     - +29.8
     - 0
     - +6.4
     - 0
     - 0
     - 4,878
   * - ``partition_signoff_2``, hold margin 15 ps
     - partition
     - whole sign-off
     - +30.7
     - 0
     - +8.4
     - 0
     - 0
     - 4,960
   * - ``partition_eco_1`` (forced hold miss, scratch)
     - partition
     - ECO
     - +28.4
     - 0
     - +9.9
     - n/a
     - 0
     - 5,367
   * - ``top_route_1``, tree without skew limit
     - top
     - clock tree
     - +4.3
     - 0
     - -49.8 (slow corner, before repair)
     - n/a
     - n/a
     - n/a
   * - ``top_route_1``, final scratch run
     - top
     - ECO and fill
     - -7.1
     - -7.1
     - +7.3
     - 0
     - 0
     - n/a
   * - ``partition_signoff_3`` (and repeated on the final RTL)
     - partition
     - whole sign-off, SIGNOFF PASS
     - +30.7
     - 0
     - +8.4
     - 0
     - 0
     - 4,960
   * - ``top_signoff_1``, first grid, first netlist
     - top
     - whole sign-off
     - +71.0
     - 0
     - +9.7
     - 0
     - 0
     - 2,860
   * - ``top_signoff_1``, 810 M7 straps (scratch)
     - top
     - whole sign-off
     - -11.0
     - not read
     - +10.5
     - not read
     - 152 DRC markers
     - 3,173
   * - ``top_signoff_1``, first grid, third netlist
     - top
     - global route (stopped)
     - -119.5
     - -198.3
     - +8.9
     - not read
     - n/a
     - n/a
   * - ``top_signoff_2``, final RTL
     - top
     - whole sign-off, IR and port skew open
     - +3.4
     - 0
     - +9.4
     - 0
     - 0
     - 3,045
   * - ``partition_signoff_4``, frozen outline
     - partition
     - whole sign-off, SIGNOFF PASS
     - +31.6
     - 0
     - +12.4
     - 0
     - 0
     - 4,969
   * - ``partition_signoff_4``, M5 moved, M6 nets interleaved
     - partition
     - whole sign-off, SIGNOFF PASS
     - +28.2
     - 0
     - +11.5
     - 0
     - 0
     - 4,971
   * - ``top_signoff_3``, rebuilt grid, ungated chain ends
     - top
     - whole sign-off, IR (VSS 2.18%) and DRC open
     - +10.1
     - 0
     - +9.8
     - 0
     - 6 markers (M4 spacing in a partition)
     - 2,911
   * - ``top_signoff_4``, M8 over every M6 strap, second hold round
     - top
     - whole sign-off, DRC open (V7 enclosure at the north strap ends)
     - +20.0
     - 0
     - +10.1
     - 0
     - 54 markers (V7 enclosure)
     - 3,148
   * - ``top_signoff_4``, M7 straps past the last M8 strap (dropped)
     - top
     - global route (stopped)
     - -30.5
     - -281.1
     - +7.5
     - 155% crowding at the west channel mouth, no overflow
     - n/a
     - 2,982
   * - ``top_signoff_5``, V7 arrays at the strap ends removed
     - top
     - whole sign-off, SIGNOFF PASS
     - +20.0
     - 0
     - +10.1
     - 0
     - 0
     - 3,148
   * - ``project_checks_2``
     - both
     - project checks on the signed-off layouts, all pass
     - +26.7 (flat)
     - 0
     - +10.1 (flat, FF)
     - n/a
     - n/a
     - n/a
   * - ``make_signoff_1``, clean checkout of d43dc64
     - both
     - RTL to GDS, both whole sign-off runs, project checks, hand-off: all pass
     - +28.2 (partition), +20.0 (top)
     - 0
     - +11.5, +10.1
     - 0
     - 0
     - 4,971 (partition), 3,148 (top)

   * - ``partition_signoff_5``, fill and pixel minimum input delays, chains stitched by leaf, outline goal
     - partition
     - whole sign-off, SIGNOFF PASS (record renewed)
     - +30.5
     - 0
     - +11.6
     - 0
     - 0
     - 4,814
   * - ``top_signoff_6``, band registers kept in their bands, chains stitched by leaf
     - top
     - whole sign-off, SIGNOFF PASS (record renewed)
     - +66.3
     - 0
     - +8.7
     - 0
     - 0
     - 2,857
   * - ``tree_and_hold_1``, constraints read on each stage's wires (dropped)
     - top
     - global route (stopped)
     - -26.7
     - -37.9
     - +8.4
     - not read
     - n/a
     - 2,807
   * - ``tree_and_hold_1``, no channel blockage when nothing left the channels (dropped)
     - top
     - global route (stopped)
     - -41.0
     - -59.7
     - +8.9
     - 2,262, 145% at the west channel mouth
     - n/a
     - 2,844
   * - ``project_checks_3``
     - both
     - project checks on the signed-off layouts, all pass
     - +30.5 (flat)
     - 0
     - +8.8 (flat, FF)
     - n/a
     - n/a
     - n/a
   * - ``make_signoff_2``, clean checkout of 134dc3e
     - both
     - RTL to GDS, both whole sign-off runs, project checks, hand-off: all pass
     - +30.5 (partition), +66.3 (top)
     - 0
     - +11.6, +8.7
     - 0
     - 0
     - 4,814 (partition), 2,857 (top)
   * - ``view_check_1``
     - top
     - the top's Liberty views against flat timing on sampled ports, SS and FF
     - n/a
     - n/a
     - up to 13.4 ps more hold slack on the view (``ring_in_valid``)
     - n/a
     - n/a
     - n/a
   * - ``clock_gates_1``
     - both
     - clock gate rules: make clock-gate-check passes all twelve runs and refuses both survivors as RTL patches; sign-off mutants stay 29 of 30 at both levels
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``view_check_2``
     - top
     - the top's Liberty views timed on sign-off's parasitics, against flat timing, SS and FF
     - n/a
     - n/a
     - views at most 1.3 ps optimistic (``ring_in_valid`` hold)
     - n/a
     - n/a
     - n/a
   * - ``release_1``, clean clone of 2c212bc
     - both
     - release 1.0: RTL to GDS, both whole sign-off runs with the release bars, project checks, hand-off: all pass
     - +30.5 (partition), +66.3 (top)
     - 0
     - +11.6, +8.7
     - 0
     - 0
     - 4,814 (partition), 2,857 (top)
   * - ``clock_plan_1``, layout runs ``p2`` to ``p19``, ``t1`` to ``t12``
     - both
     - clock arrival plan, crosstalk cures off at the top, port reference on the wires, power recovery; hold buffers by class in ``runs/clock_plan_1.rst``
     - flow's own, per run
     - 0
     - flow's own, per run
     - 0
     - 0 (router)
     - per run
   * - ``top_signoff_7``
     - top
     - whole sign-off: 28 passed, the partition's report was a failed one (sdc), setup +14.9 ps, port skew 39.1 ps on the late ``broadcast_valid`` registers
     - +14.9
     - 0
     - +11.6
     - 0
     - 0
     - 2,231 (top)
   * - ``top_slack_1``
     - top
     - sign-off stopped after the slack check: setup -4.2 ps at SS after the first power recovery
     - -4.2
     - -6.8
     - n/a
     - 0
     - n/a
     - n/a
   * - ``partition_signoff_13``
     - partition
     - layout ``p19``, whole sign-off with ``--record``: SIGNOFF PASS, 28 passed
     - +24.6
     - 0
     - +13.6
     - 0
     - 0
     - 4,689
   * - ``top_signoff_8``
     - top
     - layout ``t12``, whole sign-off with ``--record``: SIGNOFF PASS, 29 passed; the project checks on it (``project_checks_4``) failed the boundary report, fill pins at 38.5 ps
     - +12.5
     - 0
     - +12.6
     - 0
     - 0
     - 2,231 (top)
   * - ``partition_signoff_14``
     - partition
     - release 1.1 layout (fill data minimum 40 ps), whole sign-off with ``--record``: SIGNOFF PASS, 28 passed
     - +23.2
     - 0
     - +13.9
     - 0
     - 0
     - 4,696
   * - ``top_signoff_9``
     - top
     - release 1.1 layout (fill data registers two stages late), whole sign-off with ``--record``: SIGNOFF PASS, 29 passed
     - +22.2
     - 0
     - +4.2
     - 0
     - 0
     - 2,260 (top)
   * - ``project_checks_5``
     - both
     - ``make -k project-checks CHECK_STAGE=final`` on the release 1.1 layouts
     - +22.2 (flat)
     - 0
     - +5.1 (flat)
     - n/a
     - n/a
     - n/a
   * - ``release_2``, clean clone of 8e51da2
     - both
     - release 1.1: RTL to GDS, both whole sign-off runs with the release bars, project checks, hand-off: all pass
     - +23.2 (partition), +22.2 (top)
     - 0
     - +13.9, +4.2
     - 0
     - 0
     - 4,696 (partition), 2,260 (top)
   * - ``partition_1200mhz_signoff_1`` to ``_3``, ``top_1200mhz_signoff_1`` to ``_3``
     - both
     - 1.2 GHz grade, builds 7 to 14 (``runs/grade_1200mhz_1.rst``); ``top_1200mhz_signoff_1`` failed its crossings check, the others SIGNOFF PASS
     - +12.8 (partition), +15.4 (top) in the last
     - 0
     - +10.6, +14.4
     - 0
     - 0
     - 4,891 (partition), 2,331 (top)
   * - ``project_checks_1200mhz_1``
     - both
     - ``make -k project-checks GRADE=1200mhz CHECK_STAGE=final`` on build 14 (figures from the same checks in the release candidate run below)
     - +15.4 (flat)
     - 0
     - +4.9 (flat)
     - n/a
     - n/a
     - n/a
   * - ``release_3`` candidate, clean clone of 7de3357
     - both
     - 1.2 GHz grade, build 14, with the release bars: all five steps pass; superseded by build 15
     - +12.8 (partition), +15.4 (top)
     - 0
     - +10.6, +14.4
     - 0
     - 0
     - 4,891 (partition), 2,331 (top)
   * - ``partition_1200mhz_signoff_4``
     - partition
     - 1.2 GHz grade, build 14's partition judged again beside the top of build 15: SIGNOFF PASS, 29 passed
     - +12.8
     - 0
     - +10.6
     - 0
     - 0
     - 4,891
   * - ``top_1200mhz_signoff_4``
     - top
     - 1.2 GHz grade, build 15 (repeaters on their route), whole sign-off with ``--record``: SIGNOFF PASS, 29 passed
     - +31.7
     - 0
     - +16.1
     - 0
     - 0
     - 2,332 (top)
   * - ``project_checks_1200mhz_2``
     - both
     - ``make -k project-checks GRADE=1200mhz CHECK_STAGE=final`` on build 15
     - +23.0 (flat)
     - 0
     - +11.0 (flat)
     - n/a
     - n/a
     - n/a
   * - ``release_3``, clean clone of 390021a
     - both
     - release 1.2, the grade: RTL to GDS, both whole sign-off runs with the release bars, project checks, hand-off: all pass
     - +12.8 (partition), +31.7 (top)
     - 0
     - +10.6, +16.1
     - 0
     - 0
     - 4,891 (partition), 2,332 (top)
   * - ``partition_signoff_15``
     - partition
     - 1.1 GHz, first build with spares and decap: SIGNOFF FAIL, spare tie cell and net shared a name
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - 4,767
   * - ``partition_signoff_16``
     - partition
     - 1.1 GHz, budgets with 40 ps of margin from the mean with the driving cell: SIGNOFF PASS, superseded
     - +12.6
     - 0
     - +12.7
     - 0
     - 0
     - 4,767
   * - ``top_signoff_10``
     - top
     - 1.1 GHz, first top on the budget views: SIGNOFF FAIL on the record check alone
     - +14.0
     - 0
     - +10.4
     - 0
     - 0
     - 2,396
   * - ``partition_1200mhz_signoff_5``
     - partition
     - 1.2 GHz, release 1.3 partition, whole sign-off with ``--record``: SIGNOFF PASS, 28 passed
     - +13.1
     - 0
     - +12.9
     - 0
     - 0
     - 4,923
   * - ``partition_signoff_17``
     - partition
     - 1.1 GHz, release 1.3 partition, budgets counted from the pin, whole sign-off with ``--record``: SIGNOFF PASS, 28 passed
     - +20.3
     - 0
     - +12.9
     - 0
     - 0
     - 4,757
   * - ``top_signoff_11``
     - top
     - 1.1 GHz, top with 5 ps of hold margin: SIGNOFF PASS, superseded after flat timing missed hold by 2.8 ps
     - +21.8
     - 0
     - +8.8
     - 0
     - 0
     - 2,338
   * - ``top_1200mhz_signoff_5``
     - top
     - 1.2 GHz, top on the budget views with the scan arcs of the layout: SIGNOFF PASS, superseded
     - +21.7
     - 0
     - +15.0
     - 0
     - 0
     - 2,465
   * - ``project_checks_6`` to ``project_checks_8``
     - both
     - 1.1 GHz project checks on the layouts above: spares unread by four checks, views written at FF, then flat hold -2.8 ps, then a scan_in pin 5.8 ps after the mean (runs/release_4.rst)
     - +23.4 (flat)
     - 0
     - -2.8 (flat)
     - n/a
     - n/a
     - n/a
   * - ``top_signoff_12``
     - top
     - 1.1 GHz, top with 15 ps of hold margin: SIGNOFF PASS, superseded after the boundary report refused the scan pins
     - +19.9
     - 0
     - +15.6
     - 0
     - 0
     - 2,338
   * - ``top_signoff_13``
     - top
     - 1.1 GHz, release 1.3 top, scan pins on their budgets too, whole sign-off with ``--record``: SIGNOFF PASS, 29 passed
     - +16.0
     - 0
     - +16.7
     - 0
     - 0
     - 2,468
   * - ``top_1200mhz_signoff_6``
     - top
     - 1.2 GHz, release 1.3 top, whole sign-off with ``--record``: SIGNOFF PASS, 29 passed
     - +14.6
     - 0
     - +16.0
     - 0
     - 0
     - 2,406
   * - ``project_checks_9``
     - both
     - ``make -k project-checks CHECK_STAGE=final`` on the 1.1 GHz layouts of release 1.3: all pass
     - +16.0 (flat)
     - 0
     - +11.7 (flat)
     - n/a
     - n/a
     - n/a
   * - ``project_checks_1200mhz_3``
     - both
     - 1.2 GHz project checks: the view check took the spares for foreign parasitics, and the result output case no longer failed on a 5 ps minimum
     - +22.0 (flat)
     - 0
     - +3.6 (flat)
     - n/a
     - n/a
     - n/a
   * - ``project_checks_1200mhz_4``
     - both
     - ``make -k project-checks GRADE=1200mhz CHECK_STAGE=final`` on the grade layouts of release 1.3: all pass
     - +22.0 (flat)
     - 0
     - +4.6 (flat)
     - n/a
     - n/a
     - n/a
   * - ``release_4``, clean clone of eec5b3c, 1.1 GHz
     - both
     - release 1.3: RTL to GDS, both whole sign-off runs with the release bars, project checks, hand-off: all pass
     - +20.3 (partition), +16.0 (top)
     - 0
     - +12.9, +16.7
     - 0
     - 0
     - 4,757 (partition), 2,468 (top)
   * - ``release_4``, clean clone of eec5b3c, 1.2 GHz
     - both
     - release 1.3, the grade: the same five steps, all pass
     - +13.1 (partition), +14.6 (top)
     - 0
     - +12.9, +16.0
     - 0
     - 0
     - 4,923 (partition), 2,406 (top)
   * - ``handoff_trial_1``, release 1.3's hand-offs, then release 1.4's
     - both
     - hand-off loaded in fresh sessions: 1.3 failed 20 of 36 checks at each grade (constraints sourcing the sign-off installation, no manifest, no TT parasitics); 1.4 passes 32 of 32, its 12 SDC a grade equal to sign-off's reading
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - layouts of release 1.3, unchanged
   * - ``release_5``, clean clone of 91d2341, 1.1 GHz
     - both
     - release 1.4 candidate: 6 of 6 steps pass; superseded by the flat timing fix, its grade build stopped
     - +20.3 (partition), +16.0 (top)
     - 0
     - +12.9, +16.7
     - 0
     - 0
     - as release 1.3
   * - ``release_5``, clean clone of e67e4c6, 1.1 GHz
     - both
     - release 1.4: layouts, both whole sign-offs with the release bars, project checks, hand-off and hand-off check, all pass; DEF and GDS as release 1.3
     - +20.3 (partition), +16.0 (top)
     - 0
     - +12.9, +16.7
     - 0
     - 0
     - as release 1.3
   * - ``release_5``, clean clone of e67e4c6, 1.2 GHz
     - both
     - release 1.4, the grade: the same six steps, all pass; DEF and GDS as release 1.3
     - +13.1 (partition), +14.6 (top)
     - 0
     - +12.9, +16.0
     - 0
     - 0
     - as release 1.3
   * - ``unloaded_tree_buffers_1``, tree stage removes the buffers that the clock plan leaves without loads
     - partition
     - tree to final layout (flow), clock report passes with no tree buffer without a load; sign-off not run
     - +13.6
     - 0
     - +14.1
     - 0
     - 0
     - 4,751
   * - ``hold_recovery_1``, release 1.4 (e67e4c6) laid out again from a clean clone at both grades, hold buffers counted
     - both
     - final layout (flow); cell budget only
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 534 and 5,127 hold buffers (1.1 GHz), 931 and 4,419 (1.2 GHz), as release 1.3
   * - ``partition_signoff_18``, ``top_signoff_14``, release 1.5 flow before the ECO setup floor, 1.1 GHz
     - both
     - whole sign-off, recorded: partition SIGNOFF PASS, top SIGNOFF FAIL on setup
     - +22.0 (partition), -4.1 (top, one endpoint)
     - -4.1 (top)
     - +12.1, +9.0
     - 0
     - 0
     - 4,754 (partition), 2,370 (top)
   * - ``partition_signoff_19``, ``top_signoff_15``, ``project_checks_10``, release 1.5 on b73c5bf, 1.1 GHz
     - both
     - make signoff with --record: six of six steps pass (SIGNOFF PASS at both levels, project checks, hand-off, hand-off check)
     - +22.0 (partition), +31.4 (top); flat +22.8
     - 0
     - +12.1, +9.0; flat +9.0
     - 0
     - 0
     - 4,754 (partition), 2,370 (top); 5,916 hold buffers in the block
   * - ``partition_1200mhz_signoff_6``, ``top_1200mhz_signoff_7``, ``project_checks_1200mhz_5``, release 1.5 on b73c5bf, 1.2 GHz
     - both
     - make signoff with --record: six of six steps pass (SIGNOFF PASS at both levels, project checks, hand-off, hand-off check)
     - +22.8 (partition), +28.7 (top); flat +22.8
     - 0
     - +12.3, +3.3; flat +3.3
     - 0
     - 0
     - 4,916 (partition), 2,385 (top); 6,193 hold buffers in the block
   * - ``release_6``, clean clone of c5b7faf, 1.1 GHz
     - both
     - release 1.5: layouts, both whole sign-offs with the release bars, project checks, hand-off and hand-off check, all pass in 37.5 minutes
     - +22.0 (partition), +31.4 (top); flat +22.8
     - 0
     - +12.1, +9.0; flat +9.0
     - 0
     - 0
     - as the record runs ``partition_signoff_19`` and ``top_signoff_15``; 5,916 hold buffers in the block
   * - ``release_6``, clean clone of c5b7faf, 1.2 GHz
     - both
     - release 1.5, the grade: the same six steps, all pass in 34.2 minutes
     - +22.8 (partition), +28.7 (top); flat +22.8
     - 0
     - +12.3, +3.3; flat +3.3
     - 0
     - 0
     - as the record runs ``partition_1200mhz_signoff_6`` and ``top_1200mhz_signoff_7``; 6,193 hold buffers in the block
   * - ``forced_fills_1``
     - top RTL
     - testbench ``test=forced_fills`` at seeds 1 to 5 and the cycle model timed as the RTL: every fill forced gives 3.274, 3.500, 3.668 and 3.703 to 3.731 samples per cycle (one, two, three, any partition) and a largest latency of 27, the bound; at most 17 quads out, 3.685 to 3.697 (model)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``partition_signoff_20``, ``top_signoff_16``, ``project_checks_11``, release 1.5's layouts with the ``forced_fills`` testbench, on bb506f9, 1.1 GHz
     - both
     - make signoff with --record from an empty build folder: six of six steps pass in 39 minutes (SIGNOFF PASS at both levels, project checks, hand-off, hand-off check); DEF and GDS equal to ``release_6``'s
     - +22.0 (partition), +31.4 (top); flat +22.8
     - 0
     - +12.1, +9.0; flat +9.0
     - 0
     - 0
     - 4,754 (partition), 2,370 (top); 5,916 hold buffers in the block
   * - ``partition_1200mhz_signoff_7``, ``top_1200mhz_signoff_8``, ``project_checks_1200mhz_6``, the same on bb506f9, 1.2 GHz
     - both
     - make signoff GRADE=1200mhz with --record from the same build folder: six of six steps pass in 37 minutes; DEF and GDS equal to ``release_6``'s
     - +22.8 (partition), +28.7 (top); flat +22.8
     - 0
     - +12.3, +3.3; flat +3.3
     - 0
     - 0
     - 4,916 (partition), 2,385 (top); 6,193 hold buffers in the block
