Design review
=============

The plan was reviewed twice before design work, and each row below is a
concrete case that was worked through the plan and shown to fail. Rows 1 to 7
come from the first review and rows 8 to 11 from the second review of the
fixed plan. Rows 12 and 13 were found later, and rows 14 to 17 come from a
review of the top's rebuilt power grid, a change to the plan made after the
first full pass. Rows 18 to 22 come from a review of the partition's minimum
input delays, the scan chains stitched again after the tree and the top's
band registers, rows 23 to 27 from a review of the clock gate rules, the
top's timing views on sign-off's parasitics and the view check, and rows 28
to 37 from a review of the clock arrival plan and the changed partition
port minimums of release 1.1, rows 38 to 45 from a review of the 1.2 GHz
grade's threshold plan, clock arrival and partition budgets, and rows 46 to
48 from a review of the grade's channel repeater placement. Rows 49 to 61
come from a review of release 1.3's decap plan, spare plan, 1.1 GHz partition
budgets and budget views against the requirements, and rows 62 to 64 from a
reading of the RTL against the interface note at three reset boundaries.
Rows 65 to 73 come from a trial of release 1.3's hand-off, loaded as a new
user of the cluster top would load it (run record *Hand-off trial*), and row
74 from holding the project's own flat timing to the trial's shift-mode
finding. No limit was eased to close any of them.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - 1
     - An RGB9E5 texel with shared exponent 31 and green mantissa 0, at a
       nonzero weight, beside texels at exponent 0 with large green
       mantissas. The zero channel set the block exponent, the dark texels
       were shifted out of the 27 fraction bits, and the result was 7.5 to
       15.4 ulp off. A NaN read as zero did the same.
     - serious
     - The block exponent is taken only over channels with a nonzero weight
       that are finite and nonzero. A NaN read as zero counts as zero.
     - ``test=accuracy`` (zero channel at exponent 28 to 31 beside dark
       texels, NaN read as zero, bit-exact and within one ulp).
       ``scripts/accuracy_bound.py`` gives 14.08 ulp under the old rule at
       exponent 31 and 0.50 under the new one.
   * - 2
     - One fill every fourth cycle. Each fill took all eight banks of its
       partition for a cycle that was never made up, and ``req_ready`` waits
       for the slowest partition. With an 8-entry pixel queue the rate was
       3.66 to 3.68 samples per cycle for random fill targets, 3.375 to 3.5
       for two-partition or bursty patterns and 3.0 with every fill on one
       partition, against 3.7.
     - serious
     - Bank-by-bank arbiter: a fill writes each bank in a cycle in which the
       granted pixel does not read it, takes its remaining banks after 16
       cycles of waiting, and forwards its texels to younger pixels. Pixel
       queue of 12 entries, fill buffer of 4. A multicast fill mask was not
       adopted, because each sector has one owning partition and the rate is
       stated per fill transfer. Where the footprints keep their bank
       columns every fill is still forced, and the rate is 3.274 with all
       fills on one partition, 3.500 on two in turn and 3.668 on three,
       against 3.7. No arbiter of single-port banks closes those, and they
       stand as known limits in the specification.
     - ``test=workload`` (fills to random partitions, footprints that move:
       4.000), ``test=forced_fills`` (every fill forced, fills on one, two,
       three and any partition: 3.703 to 3.731 for any partition at seeds
       1 to 5). ``scripts/throughput_model.py`` (run ``forced_fills_1``)
       gives the same spreads and, with at most 17 quads out, 3.685 to
       3.697 for fills to random partitions.
   * - 3
     - The traffic of row 2. Each whole-row fill delayed every later quad of
       its partition by a cycle, so the conflict-free latency grew from 16
       to 17 after one fill and to 19 to 22 at the full fill rate, against
       the limit of 17.
     - serious
     - Closed by the fix to row 2 for footprints that move, since an
       ordinary fill costs no read cycle. Forced fill cycles remain. The
       specification bounds the latency with them at 27 cycles from the
       queue and credit sizes (Latency with fills) and lists it as a known
       limit.
     - ``test=workload`` reports the quiet latency and the largest latency
       with fills that are not forced (16). ``test=forced_fills`` reaches
       the bound of 27 at seeds 1 to 5, and ``scripts/throughput_model.py``
       checks it over seeds 1 to 5 (run ``forced_fills_1``).
   * - 4
     - ``req_ready`` registered high and ``core_rst_n`` falling 0.3 ns
       before the next edge. The address unit saw a completed handshake at
       that edge while the reset cleared the input register, so the quad
       vanished without a defined outcome. ``fill_ready``, ``ret_valid`` and
       ``ring_out_valid`` had the same fault.
     - serious
     - The outcome is defined: a transfer that completes before the ready or
       valid output falls is taken, and an accepted quad or fill is dropped
       with the rest of the work in flight. The asynchronous pin gate first
       proposed here was replaced by the fix to row 8.
     - ``test=core_reset`` and ``test=ring_reset``, with the reset asserted
       between edges while valid and ready are high, and an access in the
       first cycle after each reset ends.
   * - 5
     - A fill and a request naming the filled slot, accepted at the same
       edge, reached the partition together. Neither ordering rule covered
       the case, the arbiter yielded to the fill, and the request read the
       new texel although the port rule says it must not.
     - minor
     - A pixel that reaches the partition in the same cycle as a fill is
       older than it.
     - ``test=ordering`` (same edge, one edge apart and queued, fill before
       and after the request, on one slot).
   * - 6
     - The top's bank conflict counter had no partition output to count.
     - minor
     - Partition port ``stat_conflict``, a registered pulse for each bank
       conflict cycle.
     - ``test=conflict`` reads the counter over the ring and compares it with
       the testbench's own count.
   * - 7
     - The clock table put the core copy of the configuration and the stall
       counters on ``ring_clk``. Multi-bit ``ring_clk`` registers fed
       ``core_clk`` logic directly, and a 250 MHz counter could miss core
       stalls.
     - minor
     - The core copy and the counters are on ``core_clk``. The ring node,
       the ring registers and the snapshot registers are on ``ring_clk``.
     - Sign-off crossing check on the top, and ``test=ring_config``.
   * - 8
     - With the pin gate of row 4, an asynchronous reset assertion drove
       ``req_ready``, ``fill_ready``, ``ret_valid`` and ``ring_out_valid``
       low at any time, inside the setup window of the neighbouring blocks.
     - serious
     - Reset assertion is synchronized as well as release. The ready and
       valid port registers are cleared by the synchronizer output and the
       logic behind them one cycle later, with no asynchronous gate at the
       pins, so the outputs change only after a clock edge.
     - ``test=core_reset`` and ``test=ring_reset``, which check that the
       outputs change only after an edge and that no transfer completes once
       they have fallen.
   * - 9
     - A core reset in the middle of a fill left the texel store in a state
       that the plan did not define, so a request after the reset had no
       defined result.
     - minor
     - Settled in the specification: a core reset makes every texel slot
       undefined, and the texture address unit must invalidate all its tags.
     - ``test=core_reset``, with a reset during a partly written fill.
   * - 10
     - The ring had no defined way to return a counter read, and after a
       ring reset a node could not tell where the next message began.
     - serious
     - Settled by the message format: fixed six-byte messages with a hop
       count and a done bit, a read that replaces the data bytes in flight, a
       separate snapshot command with a ``snapshot_ready`` status bit, and
       gaps with ``ring_in_valid`` low between messages. After a ring reset
       the node ignores its input until it has seen a gap.
     - ``test=ring_config`` and ``test=ring_reset``.
   * - 11
     - The alpha of an inactive or format-disabled pixel was given as 1.0 in
       one place and as zero in another.
     - minor
     - Settled as all 64 bits zero, alpha included.
     - ``test=inactive``.
   * - 12
     - The first wording of the ring rules decremented the hop count only
       when the done bit was clear, but byte 0 leaves a node one cycle after
       it arrives, before byte 1 with the done bit has come in. No node could
       meet both rules. The testbench showed it on its first run against
       the RTL.
     - minor
     - A nonzero hop count is always decremented, and the target is the node
       at which a message arrives with a hop count of zero and done clear.
       The ``status`` reset value also now reads ``config_pending`` set
       until the core has applied the reset value.
     - ``test=ring_config``.
   * - 13
     - A core reset pulse short enough to reach the top's logic for one
       cycle left the partitions, which take the reset later through their
       own registers, returning credits and results to a top that had
       already left reset.
     - minor
     - The top's logic reset lasts at least four cycles, however short the
       pulse that the synchronizer catches.
     - ``test=core_reset``, with pulses of one and two cycles in mid-traffic
       after the long reset.
   * - 14
     - The top's LEF abstract was written with every used layer blocked over
       the whole die, M7 included, so the chip's router would find none of
       the 1,620 reserved M7 tracks.
     - serious
     - The abstract's M7 obstruction is cut into strips over the block's own
       tracks, leaving each reserved track and its spacing open.
     - The reserved M7 track check reads the abstract too, and refuses
       ``tests/cases/m7_tracks_abstract_fail.lef``.
   * - 15
     - The integration note gave no coordinate for the reserved tracks. The
       block lays its M7 tracks at multiples of 0.064 um while the kit's
       start at 0.016 um, so a chip on the kit's tracks and a block placed
       at a multiple of 1.728 um would put a chip wire 0.016 um from a
       supply strap.
     - serious
     - The note states the reserved tracks (x = 0.064 + 0.192k um), the
       strap tracks and the placement rule (x = 0.016 + 0.064n um) or a
       chip track grid at multiples of 0.064 um.
     - None by run. The chip's placement is outside the block.
   * - 16
     - The M6 and M8 offsets that put every M8 strap over an M6 strap of its
       net in both partition rows are fixed numbers. One more row in the
       south band (2.16 um) would move every partition strap off its M8
       strap with nothing failing, which in scratch runs cost 0.75 points
       of drop.
     - minor
     - The offsets stay derived in the specification, and a check of our
       own now holds every partition M6 supply strap under an M8 strap of
       its net.
     - ``scripts/strap_alignment_check.py`` on the final top, which refuses
       ``tests/cases/strap_alignment_fail.def``.
   * - 17
     - The integration note called the reserved M7 tracks free in one
       section and used free for the block's own tracks in another.
     - minor
     - Reserved is used for the chip's tracks throughout.
     - None needed.
   * - 18
     - The first derivation of the partition's minimum input delays rested on
       the driving register's output with no wire counted. On the routed top
       the drive registers of ``u_partition2`` switch 9.1 ps (pixel) and
       7.8 ps (fill) after that partition's mean at FF, below the 15 and
       10 ps minimums, and only the wire from the north band covered them.
     - serious
     - The minimums are derived from the pin arrival, which counts the
       shortest wire, and the boundary report fails when a pin group
       switches less than 10 ps after its minimum. Flat timing decides hold
       across the boundary.
     - ``make boundary-report`` in the project checks, shown failing on
       ``tests/cases/boundary_high_minimums.sdc``; flat timing at FF in
       both modes (``project_checks_3``).
   * - 19
     - The cell budget counted a cell as synthesis logic whenever its name
       held a dot or bracket, so repair's tie cells, named after their loads,
       added 302 cells to the top's logic row, above what synthesis gave.
     - minor
     - A cell counts as synthesis logic only under a name that the
       synthesized netlist holds, tie cells count with repair, and any other
       cell of no known stage stops the count.
     - ``tests/cases/cell_budget_unknown.v`` against
       ``tests/cases/cell_budget_synth.v``.
   * - 20
     - Hold chains were traced back through buffers only, so the 458 output
       port buffers behind a register's inverted output were filed as
       starting at logic.
     - minor
     - The trace passes inverters too.
     - ``make cell-budget`` (``project_checks_3``).
   * - 21
     - The boundary report read any mean from the partition's clock report,
       an SS figure at FF included, could read a stale report, and dropped
       48 constant result pins without saying so.
     - minor
     - It reads the mean of its own corner, runs after the partition's clock
       report, and prints the constant pins that it leaves out.
     - ``tests/cases/boundary_no_mean.rpt``, a report without the FF mean.
   * - 22
     - The specification put the partition's cell overrun on the fill path's
       flops, but the plan's 6,200 flops already held them, and the build has
       fewer. It also left the scan inputs and drive registers out of the
       remaining hold buffers.
     - minor
     - The Cell budget section puts the overrun in the logic and lists every
       remaining class of hold buffers.
     - None needed.
   * - 23
     - The bad input for the partition's surviving mutant held the
       interpolator's own stage 11 gate open, while the survivor is the blue
       channel's stage 11 gate. The rule that catches the survivor, a channel
       gate following the interpolator gate of its stage, had never been seen
       failing.
     - serious
     - A third case holds the blue channel's stage 11 enable open, and every
       case names the rule that must fire.
     - ``tests/cases/clock_gate_blue_stage11_open.patch``
       (``make clock-gate-check-cases``).
   * - 24
     - The module checkers rebuild their rules from the same signals that
       drive the enables, and the hold gate's checker compares ``answer``
       with itself, so a fault in those signals moves rule and enable
       together.
     - minor
     - Listed as a limit. The hold gate's real check is the snapshot window
       count from the ring traffic, which caught the top's survivor.
     - ``tests/cases/snapshot_ack_falls_back.patch``.
   * - 25
     - The clock gate check ran the bench without a time limit and ignored
       its exit status, and the cases accepted any clock gate failure line,
       including the check's own "never checked" lines.
     - minor
     - Runs have a time limit and their status counts, and a case passes
       only on its named rule.
     - ``make clock-gate-check-cases``.
   * - 26
     - The view check's flat side took whatever parasitics the last whole run
       left, with no test that they belong to the netlists, and could run on
       placed layouts.
     - minor
     - It refuses a stage other than final and parasitics that leave more
       than 1% of the nets, or any net in part, without wires.
     - ``make view-check``; the same guard fails flat timing on
       ``tests/cases/flat_timing_foreign.spef``.
   * - 27
     - No gate is checked in the first 16 core edges after ``core_rst_n``
       rises, while the logic reset ends 4 to 10 edges after it, so the
       traffic right after each reset goes unchecked.
     - minor
     - Stated in the specification (Clock gate enables) and listed as a
       limit; not changed.
     - None.
   * - 28
     - The fill data pins' minimum of 44 ps rested on a boundary report of an
       earlier top layout (pins at 54.3 ps after the partition's mean). On the
       final pair the report read 38.5 ps, below the minimum and its 10 ps
       margin.
     - serious
     - The fill data registers now come two stages late, and the minimum is
       40 ps; the pins switch at least 56.7 ps after the mean. The boundary
       report runs on every final pair as a project check.
     - ``make boundary-report`` in the project checks and the release
       build.
   * - 29
     - Nothing in the flow holds the fill data minimum: the late stage is a
       fixed count of buffers, the top's tree is rebuilt for every partition
       layout within a 30 ps skew bound, and the pins' figure moved from 31.6
       to 54.3 and 38.5 ps between builds.
     - minor
     - Not changed. A top build that breaks the minimum fails the boundary
       report, which the release build runs. Listed as a limit.
     - ``make boundary-report``.
   * - 30
     - Setup figures in the clock arrival plan cited the final runs but were
       read on an earlier top layout (fill pins +39.9 against +50.6 ps,
       ``input_valid`` +23.2 against +33.3 ps).
     - minor
     - Every setup figure of the section is now taken from the cited
       sign-off runs' timing tables, every clock figure from the clock
       report.
     - ``top_signoff_9``, ``partition_signoff_14``, ``project_checks_5``.
   * - 31
     - The bank address lost far more setup (140 to 32 ps at SS) than the
       bank's 44 ps lead explains. The rest went to power recovery, which
       spends slack down to its 20 ps floor. The bank's setup and hold come
       from a typical view that the SDC does not derate as a check.
     - minor
     - Stated in the specification (Clock arrival plan); the 10% derate on
       the macros' cell delays stays the only allowance.
     - ``partition_signoff_14`` (address +34.1 ps).
   * - 32
     - The bank hold derivation compared late arrivals on both sides, while
       hold takes the early launch against the late capture, which asks
       about 5 to 9 ps more lead.
     - minor
     - The derivation now counts the early launch. The built lead still
       meets it.
     - ``partition_signoff_14`` (bank input hold +19.0 ps at FF).
   * - 33
     - Only one of the four ``broadcast_valid`` registers is a port register
       (a scan chain end), and a late fill data register could become a
       chain end in a later build and come near the port register skew
       limit.
     - minor
     - The specification states it; the port register skew check of
       sign-off catches such a build.
     - ``top_signoff_9`` (29.4 ps of 45.45 ps).
   * - 34
     - The top does not keep to the partition's 0.50 ns input budget: timed
       by the partition's views, it delivers the fill data pins about 670 ps
       after the partition's mean at SS, since the partition's internal
       slack lets it.
     - minor
     - Not changed; the top is rebuilt and flat timing reruns with every
       partition layout. Listed as a limit.
     - Flat timing in the project checks.
   * - 35
     - The top's power recovery floor of 40 ps took effect only above the
       25 ps that the top already had, and the worst sign-off path then
       crossed the partition boundary (``pix_credit`` to ``credit_count``,
       +12.5 ps in ``top_signoff_8``).
     - minor
     - Not changed. On the final layouts sign-off reads +22.2 ps and flat
       timing +22.2 ps at SS.
     - Flat timing, ``project_checks_5``.
   * - 36
     - The partition constraints said that the minimums count no wire, while
       the specification takes them from the pin figure.
     - minor
     - Comment corrected.
     - None.
   * - 37
     - Stale figures: the outputs' capture clock and the scan input hold
       buffer count were those of release 1.0.
     - minor
     - Updated from the final runs.
     - ``project_checks_5``.
   * - 38
     - 1.2 GHz grade: the partition's outputs kept a minimum output delay
       of 0, which holds a pin only for the 8 ps of hold uncertainty after
       the mean, while the top's hold checks need the results up to 7.7 ps
       after the mean at FF (build 7), so the margin was 0.3 ps, and the
       boundary report only printed the outputs.
     - serious
     - The grade's boundary report now fails an output group whose minimum
       output delay does not hold the pins 10 ps beyond what the top's hold
       checks need. The results take -15 ps (held 23.0 ps against at most
       10.1 ps needed).
     - ``make boundary-report GRADE=1200mhz``, and
       ``boundary-report-output-case`` (a 5 ps result minimum must fail).
   * - 39
     - The grade's partition budgets stated no single margin: over what the
       top delivered they kept 28.9 to 150.4 ps, and the credits the least,
       although the delivered figures moved by up to 100 ps between builds.
     - serious
     - Every maximum is now the latest figure of the top's builds 7 to 12
       plus 60 ps, rounded up to 10 ps, or 40 ps where the partition cannot
       meet more (credits and status), and the report fails a group under
       10 ps.
     - ``make boundary-report-maximums GRADE=1200mhz``,
       ``project_checks_1200mhz_1``, ``project_checks_1200mhz_2``.
   * - 40
     - SLVT was not planned by class: repair used it anywhere (at least 854
       partition and 796 top SLVT cells came from repair, not from the
       plan).
     - serious
     - Every repair of the grade keeps to RVT and LVT (``slvt_by_plan``), and
       the threshold plan stage alone gives SLVT, to the classes under their
       targets. The signed-off grade holds 16 SLVT cells in the partition
       and none at the top.
     - ``threshold_plan.rpt`` of both levels; the instance report.
   * - 41
     - Power recovery followed the paths from the partition pins only 8
       cells deep, and stepped up 11 cells 9 and 10 cells past
       ``pix_credit``, ``fill_credit`` and ``stat_conflict``.
     - minor
     - The grade's top follows those paths 32 cells deep
       (``power_path_depth``).
     - ``make boundary-report-maximums GRADE=1200mhz``.
   * - 42
     - The specification gave wrong reasons for the classes that stopped
       short of their targets (the fill ports' hold buffers had been
       stepped), and the stage gave none.
     - minor
     - The stage now reports, for each class, the cells it left and why,
       and the specification quotes the final report.
     - ``threshold_plan.rpt``.
   * - 43
     - A class whose patterns match nothing, or whose paths all have over
       200 ps of slack, printed the same "none" line, so a mistyped class
       passed.
     - minor
     - The stage stops on a pattern that names no port or instance, and
       prints "over 200" for a class with no path under 200 ps.
     - None beyond the stage's own stop.
   * - 44
     - The scan port check's top-level branch, which the false paths on the
       top's scan ports rest on, was never seen to fail.
     - minor
     - Two broken top netlists: a ``scan_in`` port also driving
       ``u_partition0/pix_data[0]``, and ``scan_out[0]`` fed from
       ``u_partition0/res_valid``. The check refuses both.
     - ``make check-scan-ports-cases``.
   * - 45
     - The partition ports table gave the fill data minimum of release 1.1
       as 44 ps, the constraints 40 ps.
     - minor
     - Table corrected.
     - None.
   * - 46
     - The specification said that no placed repeater stands within 10 um
       of the vertical channel's x. Placement improvement moves those cells
       up to 50.7 um, and the tree stage's repair fills the mouths again:
       144, 294 and 442 non-clock cells in the horizontal channel, north
       and south band mouths after the tree, against 154, 360 and 521
       before the change.
     - serious
     - Open. The specification now gives the counts. Blocking the mouths
       through the tree stage cleared them but left the top at +11.8 ps at
       the ECO with 9 SLVT cells, and spreading the cells along the channel
       gave +9.3 ps, against +37.9 ps and none for the kept build.
     - Probe counts on the placed and tree-stage databases of the three
       builds (specification, 1.2 GHz grade, Channel repeaters).
   * - 47
     - The step's side-margin place could never be chosen, since the
       partitions' outer edges lie on the core's edges.
     - minor
     - Removed. The grade top's layout stayed byte-identical.
     - Final DEF of the grade top before and after the change.
   * - 48
     - The before-and-after table left out the moves in placement
       improvement, setup on the global routes before repair, the buffers
       that setup repair removed, and hold repair stopping at its buffer
       limit on the global routes.
     - minor
     - Added to the table and the text below it.
     - None.
   * - 49
     - The budget views counted the partition's budgets from the mean clock
       arrival without the driving cell of its constraints (161.9 ps at SS),
       the boundary report from sign-off's clock report with it (183.0 ps).
       A top closed on the views then kept 5.6 ps on the credits and 8.1 ps
       on the status at SS in the boundary report, which asks for 10 ps,
       and the report read every input arrival about 21 ps early.
     - serious
     - The partition's clock report, which the boundary report reads, now
       times the partition without the driving cell, from its clock pin as
       the top drives it (22.6 ps less at SS, 8.6 ps at FF on the release
       1.1 layout). The 1.1 GHz budgets were derived again in that frame,
       with a margin of 20 ps.
     - ``make boundary-report boundary-report-maximums`` on both grades
       (project checks of this release).
   * - 50
     - The cell count failed on every build with spares: 380 cells of no
       known role in the partition.
     - serious
     - Spare cells and decap are roles of their own, counted apart.
     - ``make cell-budget``; ``make cell-budget-cases`` still refuses an
       unnamed cell.
   * - 51
     - The scan port check stopped on the first spare buffer, whose output
       is open ("does not connect exactly the pins A, Y"), at both levels and
       in CI's bad cases. Found by running it, not by the review.
     - serious
     - An unused spare, with every output open, is left out and counted. A
       spare that a change wires in is read like any other cell.
     - ``make check-scan-ports check-scan-ports-cases``.
   * - 52
     - The 1.1 GHz ``scan_in`` minimum of 0 kept only 12.4 ps below the
       earliest arrival, under the rule's 15 ps, and the views leave the scan
       arcs as the layout gives them.
     - minor
     - Counted from the pin, the earliest arrival is 21.0 ps, so 0 keeps the
       rule.
     - ``make boundary-report`` (scan group).
   * - 53
     - The views made the input checks constants, so a slow edge at a pin
       cost the top nothing: the top drove fill pins with 76 and 139 ps
       edges, where the real setup is 21 to 24 ps later than at 20 ps.
     - minor
     - The input tables keep their slope and are moved to the budget at a
       20 ps slew, as the output tables are.
     - Budget view logs; flat timing of this release.
   * - 54
     - The top derates the view's clock-to-output arcs by 5% like any cell,
       which added 17 to 30 ps to the output budgets' margins at SS.
     - minor
     - The output arcs are written divided by the top's derates.
     - Budget view logs.
   * - 55
     - The view's own check, which lists a layout that misses its budget,
       compared against the budget with the margins, so it missed a
       partition up to 20 ps short.
     - minor
     - It compares against the budget alone.
     - Budget view logs (no arc listed in this release).
   * - 56
     - The top's 1,071 cells in the channels (first build) lie 100 to 141 um from the
       nearest spare, against 50 um in the bands.
     - minor
     - Open. The channels are kept for repeaters and clock buffers, and a
       change there reaches a band's island. The check measures and prints
       the figure.
     - ``make check-spares``.
   * - 57
     - The spare flops had no scan input, so a change that used one would
       leave a register out of every chain.
     - minor
     - The spare flops are SDFHx1 with the scan input and enable tied low.
     - ``make check-spares`` (mix).
   * - 58
     - The island held no arithmetic cell, while 8% of the partition is XOR,
       XNOR and adder cells.
     - minor
     - One XOR2x1 an island.
     - ``make check-spares`` (mix).
   * - 59
     - The decap targets leave out the SRAMs' charge, 15.6 pC a cycle for a
       partition's banks, more than its clock network and registers draw.
     - minor
     - Stated in the specification (Decap): the SRAMs' power is assumed and
       their views typical, so the targets are a floor.
     - None. Dynamic drop is not analyzed.
   * - 60
     - The specification gave the partition's island pitch as 21.8 um (the
       grid gives 22.7 um), cited a record that did not exist yet, and still
       said that the grade's flow did not steer the top toward the budgets.
     - minor
     - Texts corrected.
     - None.
   * - 61
     - The first minimum output delays of release 1.3 held the credits 23 ps,
       and the grade's partition then had +1.4 ps of setup and +4.3 ps of
       hold on them, since its hold buffers lay on the setup path. Found by
       the grade's build.
     - minor
     - Credits 0 and status -15 ps, which the top needs for no time.
     - Grade partition build of this release.
   * - 62
     - ``core_rst_n`` falling inside the setup window of the first
       synchronizer stage and resolving late: ``req_ready``, ``fill_ready``
       and ``ret_valid`` fall at the fourth ``core_clk`` edge, while the
       interface note said the second or third.
     - minor
     - Note corrected: the third edge, the fourth on a late resolution,
       since the three ports are registers cleared by the synchronizer's
       output. The locked testbench expects them low by the third edge and
       never resolves late.
     - ``make reset-boundaries`` (normal and forced late resolution).
   * - 63
     - After ``ring_rst_n`` rises, ``ring_in_valid`` low at the first three
       ``ring_clk`` edges does not count, and a message that starts at the
       fourth is dropped whole. The note said any low cycle counted.
     - minor
     - Note corrected: a low counts from the fourth edge (the fifth on a
       late resolution), so a first message starts at the sixth edge at the
       earliest. The testbench's model already arms from the fourth edge but
       never sends a message there.
     - ``make reset-boundaries`` (messages at edges 4 to 7).
   * - 64
     - A core reset alone sets ``config_pending`` until the core has its
       configuration again, while the note defined it only for a write or a
       ring reset.
     - minor
     - Note corrected, with the edge at which it sets and the fall after
       ``req_ready``. The testbench never reads the status in that window.
       The directed test's first form missed three RTL changes tried
       against it (the ring-side synchronizer of the request removed from
       ``config_pending``, the ring node's byte valid no longer gated by its
       reset, the pin gate on ``ring_out_valid`` removed). It now checks the
       exact ring edge of the set and a ring reset in the middle of a
       message, and each change is a bad case that it refuses.
     - ``make reset-boundaries reset-boundaries-case`` (27 checks, four
       patched copies refused).
   * - 65
     - The hand-off SDC of release 1.3 were copies of the sign-off
       constraints. They source a file of the sign-off installation and call
       its ``at_mean_arrival``, so on a machine without it no file loads.
     - serious
     - The hand-off SDC are written by the timer from the constraints read
       on the final layout, plain SDC that sources and defines nothing,
       with ``set_units`` first.
     - ``make handoff-check`` (static pass and load of all 12 files a
       grade), ``make handoff-check-cases`` (an SDC that sources a missing
       file is refused).
   * - 66
     - One SDC a mode could not give the budgets that sign-off used: its
       record shows a different reference register at each corner (the
       partition's ``core_clk`` budgets at SS from
       ``u_pixel_queue.g_entry[3].stored[18]``, at FF from
       ``u_fill_buffer.g_entry[1].stored_texel[216]``).
     - serious
     - One file a mode and corner, each with sign-off's register at that
       corner.
     - ``make handoff-sdc-compare``: 12 of 12 files a grade equal to
       sign-off's reading, command by command and port by port; a delay
       moved by 10 ps is refused.
   * - 67
     - Written by the router, the partition's budgets at SS counted from
       ``g_entry[2].stored[38]``, and OpenSTA on the netlist took a third
       register, where sign-off took ``g_entry[3].stored[18]``.
     - minor
     - OpenROAD writes the files from the final DEF, as sign-off reads it
       (tool notes).
     - ``make handoff-sdc-compare``.
   * - 68
     - In shift mode the kit's clock gates pass no clock in the timer, since
       ``scan_en`` held at 1 makes their arc condition false. The shift
       files then took other reference registers than sign-off, and loaded
       on the kit's flop libraries as installed they leave 6,714 partition
       and up to 4,193 block endpoints untimed, the partition's
       ``scan_out`` ports among them.
     - serious
     - The files are written and read back with copies of the flop
       libraries without that condition, as sign-off reads them, and the
       integration notes tell the cluster to do the same.
     - ``make handoff-check`` (shift files loaded so, 0 unconstrained
       endpoints, which it fails on), ``make handoff-sdc-compare``.
   * - 69
     - The Liberty views carried no leakage for the chip's power roll-up.
       Written into the views themselves, the leakage moved the top's
       layout (its global route missed setup by 27.1 ps), since the top's
       flow reads the partition's views.
     - minor
     - Leakage only in the hand-off copies, from the views step's power
       report of each level at each corner, the top's with four partitions
       added. The layouts stay release 1.3's.
     - ``make handoff`` (``scripts/handoff_liberty.py`` refuses a view
       without a cell area or with leakage already in it), release builds
       with identical DEFs.
   * - 70
     - TT Liberty views were handed off without TT parasitics, and nothing
       tied a file to the commit, grade or sign-off run that made it.
     - minor
     - TT SPEF added. ``manifest.txt`` gives every file's SHA-256, the
       commit, the grade and both sign-off runs, and ``make handoff``
       stops unless each run passed and judged the DEF in hand.
     - ``make handoff-check`` (manifest checked against the files).
   * - 71
     - No antenna data on the block's pins, which a chip router's antenna
       check would need.
     - minor
     - None. The kit has no antenna rules and its cells no antenna areas,
       so no installed tool can derive them; the integration notes say so
       and what the cluster must use instead.
     - Integration notes, Abstracts.
   * - 72
     - The committed layout pictures named ``top_signoff_12`` and
       ``top_1200mhz_signoff_5``, while the release is ``top_signoff_13``
       and ``top_1200mhz_signoff_6``.
     - minor
     - ``make release-pictures`` makes them only from DEFs that the
       build's passing sign-off run judged. The images came out identical,
       since those runs judged the same layouts.
     - ``make release-pictures`` at both grades.
   * - 73
     - Noticed and left: the LEFs mark the clock pins USE SIGNAL; the
       netlists keep tap and decap cells, which a timer links as black
       boxes; one clock buffer in the partition drives nothing; the timer
       (OpenSTA 3.1.0) crashed on a pin's arrival property after reading a
       hand-off SDC.
     - minor
     - None. A changed partition LEF would change the top's layout; the
       physical cells are needed for LVS; the crash is the timer's.
     - Run record *Hand-off trial*.
   * - 74
     - Flat timing read the kit's flop libraries as installed in shift mode
       too, so the registers behind every clock gate had no clock and
       dropped out of its shift sessions, and it never counted untimed
       endpoints. On release 1.3's layout its shift hold at FF read
       +14.4 ps without them and +11.7 ps with them.
     - minor
     - Shift sessions read the flop libraries without the gates' arc
       condition, and the check fails on any endpoint without a timed path
       (0 in all four sessions).
     - ``make flat-timing`` (project checks), ``make flat-timing-cases``
       (shift mode on the installed libraries refused, 6,279 endpoints).
   * - 75
     - Review of the release 1.5 budgets: a minimum input delay 15 ps below
       the top's earliest arrival does not cover a new top layout, which
       moved arrivals by up to 26 to 28 ps between layouts (1.2 GHz
       configuration 72.3 to 98.3 ps, ``scan_in`` 5.3 to 28.2 ps; 1.1 GHz
       configuration 74.5 to 102.2 ps, fill valid 48.2 to 70.7 ps).
     - minor
     - None to the figures. The top's flow times the partition by these
       budgets through the budget views, so a top layout that brings a
       group earlier pays with its own hold buffers; the constraints'
       comments say so. The boundary report still holds every group 10 ps
       inside.
     - ``make boundary-report`` at SS and FF in ``func`` (project checks
       ``project_checks_10`` and ``project_checks_1200mhz_5``); ``shift``
       is left to flat timing.
   * - 76
     - Review of the release 1.5 budgets: output minimums holding the pins
       until 15 ps before the partition's earliest output at FF left the
       partition 0.1 to 0.5 ps of its own hold margin, since the register
       that stands for the mean comes about 5 ps ahead of it.
     - minor
     - The output minimums hold the pins until 20 ps before the earliest
       output (1.1 GHz results -35, credits -16, status -26 ps).
     - ``partition_signoff_19``, ``partition_1200mhz_signoff_6``.
   * - 77
     - Review of the release 1.5 budgets: the budget views' hold margin
       was commented as covering more than was measured.
     - minor
     - The comment gives the measured figures: the flow reads hold up to
       5.3 ps better than sign-off on partition pins with under 80 ps of
       slack (12.0 ps on ``scan_in``, which has more slack).
     - ``make hold-correlation``; run record *Hold buffer recovery*.
   * - 78
     - Flat timing read the partitions' parasitics a second time after the
       top's constraints, which doubled every wire's capacitance (an
       internal partition path read -156.5 ps at SS).
     - major
     - The parasitics are read once, after the constraints.
     - ``make flat-timing`` (project checks), ``make flat-timing-cases``.
   * - 79
     - Partition views with leakage moved the top's layout: its global
       placement prices power, the partitions' leakage raised the power it
       sees from 28.8 to 33.4 mW, it chose more SLVT cells and the global
       route's setup moved by 57.7 ps.
     - minor
     - The views carry the leakage and the top is laid out on them, so the
       cluster receives the Liberty that the top was closed with.
     - Run record *Hold buffer recovery* (Views with leakage);
       ``top_signoff_15``, ``top_1200mhz_signoff_7``.
   * - 80
     - Clock tree buffers without a load remained where the clock plan
       moved the bank and return SRAM clocks (one in each partition, four
       in the 1.1 GHz top, one in the 1.2 GHz top).
     - minor
     - The tree stage removes every buffer left without a load, walking up
       from the leaf; the clock report counts them and fails on any.
     - ``make clock-report`` and its bad case (run record *Unloaded clock
       tree buffers*).
   * - 81
     - Sign-off's power figure of the top counts each partition copy with
       its own run's power and also reads the partitions' leakage from
       their views, now that the views carry it: 4.172 mW at 1.1 GHz
       counted twice.
     - minor
     - None in the design. The figures of this release give sign-off's
       figure and the figure without the repeated leakage; it is listed as
       a weakness of the sign-off command.
     - Run record *Hold buffer recovery* (Power).
   * - 82
     - The routed 1.1 GHz top missed setup at sign-off by 4.1 ps on a reset
       path to the fill credit counters that the flow read at +2.3 ps,
       since the ECO stage repaired setup only below 0.
     - major
     - The ECO stage repairs the routed top until setup at SS keeps 10 ps
       on the flow's extraction.
     - ``top_signoff_14`` (fails), ``top_signoff_15`` (passes).
   * - 83
     - Noticed and left: the boundary report judges the budgets in ``func``
       only. In ``shift`` the partition's output minimums stay 0, which
       hold the result pins 8 ps after the mean, while the top's hold
       checks on the 1.1 GHz layout of release 1.5 need them until 8.3 ps
       at FF.
     - minor
     - None in this release. Flat timing times both levels together in
       ``shift`` and passes (+9.0 ps at FF); a ``shift`` pass of the
       boundary report would need the shift minimums derived as the
       ``func`` ones are.
     - ``make flat-timing`` (``project_checks_10``).
