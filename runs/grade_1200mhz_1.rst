Grade 1200mhz, first builds (``grade_1200mhz_1``)
=================================================

The 1.2 GHz grade was first built with only the period changed, from the
same RTL and the same flow, in ``build/filter_partition_1200mhz`` and
``build/texture_filter_1200mhz``. Synthesis estimated both levels met at
0.833 ns (2 ps and 0 ps to spare), with 28,983 partition cells against
28,114 at 0.909 ns. Slack is in ps at SS on the flow's extraction unless a
line says sign-off.

Baseline
--------

The partition closed with its flow unchanged: +18.0 at global route, +25.5
after detailed routing, and +20.0 after power recovery with 1.8% SLVT. Every
class of its paths kept the recovery floor of 20 ps. The top stopped at the
route gate::

    global_route: setup slow WNS    -75.0 ps  TNS     -416.4 ps
    Error: route.tcl, 129 global route misses timing, setup at slow -75.0 ps: no detailed routing

``scripts/path_classes.tcl`` on its global routes:

.. list-table:: Worst setup slack by class, top, global routes
   :header-rows: 1

   * - Class
     - Baseline
     - Signed off (sign-off's extraction, ``top_1200mhz_signoff_3``)
   * - Scan ports
     - -81.7 (13 failing)
     - false in func (hold checked)
   * - Fill ports
     - -17.9 (6 failing)
     - +34.9
   * - Fill broadcast
     - -6.9 (1 failing)
     - +84.2
   * - Return port
     - +7.8
     - +28.3
   * - Request input logic
     - +21.8
     - +15.2
   * - Pixel drive
     - +36.1
     - +173.7

The worst scan path ran from ``scan_in[15]`` on the east edge to
``u_partition0/scan_in[15]``: 333.2 ps of input delay (40%), 160.6 ps of
wire and 110.5 ps of setup in the partition's view, which holds three hold
buffers behind the pin. The worst fill port path ran 110 um from
``fill_data[237]`` to its input register, which the unpack lanes had drawn
east, through four hold buffers.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Build
     - Change
     - Result
   * - 2
     - scan ports at 0 ps in func; fill input registers moved beside their pins
     - top +10.3 at global route, +8.0 routed; sign-off -2.2 (``fill_partition[0]`` to ``fill_ready``), and the sdc check refused a maximum of 0
   * - 3
     - scan ports back at 40% with setup from the core ``scan_in`` ports false; threshold plan stage
     - sign-off -6.5 (``allocate_slot``), and the boundary report read the scan pins at -188 ps, since it read the port delays before the tree counted
   * - 4
     - request input class in the plan; first partition budgets (530 to 710 ps)
     - top sign-off timing passed (+8.9, hold +10.7); the partition missed its 710 ps ``scan_out`` budget (-10.0); the boundary report failed pixel (576.6 against 530), credits and status
   * - 5
     - setup to the core ``scan_out`` ports false; budgets 350 to 690 ps
     - top +15.3, hold +12.9; partition +7.5; boundary: fill pins 48.7 ps after the mean at FF, under 40 + 10; credits 654.6 against 650
   * - 6
     - fill minimum 35 ps; credits class aimed at 70 ps; recovery leaves the plan's cells
     - partition -7.7 (``stat_conflict`` at 690 ps); top failed its partition views' minimum period and slew; results asked 513.6 against 480
   * - 7
     - top recovery keeps the cells on paths to and from the partition pins; status 670 ps
     - partition +2.4 (``partition_1200mhz_signoff_1``: SIGNOFF PASS, +1.9, hold +7.4); top timing +21.6, hold +9.4, and ``top_1200mhz_signoff_1`` failed only its crossings check (below); boundary at SS and FF passed
   * - 8
     - repair without SLVT, threshold plan over every path class; one margin of 40 ps on every budget; result minimum -15 ps
     - partition 0 SLVT cells, sign-off timing +23.6; top timing +19.4, 7 SLVT cells; boundary failed the scan pins at FF (5.3 ps against 0 + 10), the reset (276.6 against 240) and the results (489.1 asked against 410)
   * - 9
     - budgets from the latest of builds 7 and 8 plus 40 ps; ``scan_in`` minimum -10 ps
     - partition +9.2, 45 SLVT cells by the plan; the top stopped at the route gate on one fill broadcast net (-24.0 on global routes)
   * - 10
     - top route gate -40 ps, since the plan after the ECO takes that class
     - top timing +25.1, hold +10.0, 4 SLVT cells; boundary at SS and FF passed (``partition_1200mhz_signoff_2`` and ``top_1200mhz_signoff_2``: SIGNOFF PASS); flat timing missed hold at FF by 1.0 ps on two request inputs
   * - 11
     - top hold margin 15 ps, since flat timing counts the input ports from the mean over the partitions' registers too (4.5 ps earlier at FF)
     - flat timing passed (hold +6.8 at FF); boundary failed fill valid (450.2 against 460, 0.2 ps short of the margin)
   * - 12
     - budgets from the latest of builds 7, 8, 10 and 11 plus 40 ps
     - boundary failed the fill data minimum at FF (41.1 against 35 + 10), configuration (547.6 against 520) and reset (310.7 against 320)
   * - 13
     - budgets from the latest of builds 7 to 12 plus 60 ps; fill data minimum 25 ps, maximum 670 ps
     - top and boundary passed; the partition missed by 1.9 ps at sign-off on ``fill_texel[268]``, since its fill pin registers cannot take a window of 25 to 670 ps with the hold buffers that the lower minimum asks
   * - 14
     - fill data maximum 650 ps
     - partition +12.8, hold +10.6, 16 SLVT cells; top +15.4, hold +14.4, 7 SLVT cells; boundary, flat timing passed; signed off as ``partition_1200mhz_signoff_3`` and ``top_1200mhz_signoff_3``
   * - 15
     - top repeaters placed on their route by the channels (specification, 1.2 GHz grade, Channel repeaters); the partition unchanged (final DEF ``50f9ba27...`` as in build 14)
     - top +37.9 at the ECO against +5.7 in build 14, 17,629 cells against 18,301, no SLVT cell; signed off as ``top_1200mhz_signoff_4`` (+31.7, hold +16.1) beside ``partition_1200mhz_signoff_4``, a whole run of the unchanged partition

In builds 4 to 6 the output delays that the top asked of the partition pins
moved by up to 100 ps from one build to the next. The top's power recovery
spent the slack of its paths from the partition pins down to its 40 ps
floor, so the top asked for whatever the partition's view left it. Keeping
those cells in recovery (build 7) held them where repair left them.

Two more top builds tried to clear the vertical channel's mouths, which
build 15 leaves less crowded than build 14 but not clear: blocking them
through the tree stage (+11.8 ps at the ECO, 18,371 cells, 9 SLVT cells)
and spreading the cells that step aside along the channel (+9.3 ps, 17,857
cells, 11 SLVT cells). Neither was kept.

Build 9's one failing net ran from ``broadcast_texel[192]`` to
``u_partition3/fill_texel[192]`` through a ``BUFx2`` driving 46.6 fF of
wire (239.9 ps). Repair without SLVT left it at -24.0 ps on the global
routes, and with the gate at -40 ps the routed design had +21.0 ps on the
fill ports and +77.8 ps on the broadcast before the plan.

Sign-off
--------

``top_1200mhz_signoff_1`` (build 7) failed one check::

    FAIL  crossings    6 of 7 items passed, 70 s
            fail unlisted/func: 64 crossings with no [[crossing]] entry: scan_in[63] (asynchronous) to u_partition3.scan_in[15] (core_clk).

The false setup paths from the core ``scan_in`` ports make them
asynchronous to the crossings check. They are static in ``func`` and now
stand under a ``static`` crossing entry with that reason; sign-off prints
them as listed and not verified, and ``make check-scan-ports`` proves the
structure that the reason rests on.

The builds were signed off by whole runs, with ``--record`` except
``partition_1200mhz_signoff_4``, which judged the unchanged partition again
in the top's build folder, since the top's run asks for a run of the
partition's own there:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``partition_1200mhz_signoff_2`` (build 9)
     - ``top_1200mhz_signoff_2`` (build 10)
     - ``partition_1200mhz_signoff_3`` (build 14)
     - ``top_1200mhz_signoff_3`` (build 14)
     - ``partition_1200mhz_signoff_4`` (builds 14 and 15)
     - ``top_1200mhz_signoff_4`` (build 15)
   * - Verdict
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
   * - Setup at SS, hold
     - +21.3 ps, +10.4 ps
     - +25.1 ps, +10.0 ps
     - +12.8 ps, +10.6 ps
     - +15.4 ps, +14.4 ps
     - +12.8 ps, +10.6 ps
     - +31.7 ps, +16.1 ps
   * - Power at TT (1.2 GHz), leakage
     - 54.93 mW, 1.04 mW
     - 260.35 mW
     - 54.83 mW, 1.04 mW
     - 260.50 mW, 4.69 mW
     - 54.83 mW, 1.04 mW
     - 260.47 mW, 4.69 mW
   * - IR drop
     - 0.47%
     - 1.58%
     - 0.47%
     - 1.37% VDD, 1.58% VSS
     - 0.47%
     - 1.37% VDD, 1.57% VSS
   * - SLVT cells
     - 45
     - 4
     - 16
     - 7
     - 16
     - 0

Builds 10 and 11 failed project checks that the whole runs do not make
(flat timing, then the boundary report). The grade's figures are those of
build 15, whose partition is build 14's.

Not run in these records: the release bars (``make signoff GRADE=1200mhz
SIGNOFF_ARGS=--release`` from a clean clone), which ``runs/release_3.rst``
records.
