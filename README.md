# Rems-TFU texture filter pipe

The texture filter pipe of a desktop GPU texture unit, built in ASAP7 for
1.1 GHz. It takes one pixel quad per cycle from the texture address unit,
reads each pixel's four bilinear texels from an unpacked texel store,
filters them in a block-floating-point datapath and returns FP16 RGBA quads
to the shader core. Texels arrive from the L2 as RGB9E5 or R11G11B10
sectors and are unpacked once, on their way into the store. A register ring
on its own clock holds the format enables, the NaN policy and four stall
counters.

The block is four identical hardened filter partitions (`filter_partition`,
eight 128x64 texel banks each) under a top (`texture_filter`) that owns the
ports, the fill unpack, the return buffer with its four 64x64 SRAMs and the
ring node.

![texture_filter, routed](runs/pictures/texture_filter.png)

## Targets and results

**Release 1.0 is commit 2c212bc.** Its figures are from one
`make signoff SIGNOFF_ARGS=--release` on a fresh clone of that commit with
the locked limits beside it (`runs/release_1.rst`): the whole sign-off of
each level with the release bars, the project checks, the bench's workload
run and the hand-off. Its layouts are byte-identical to those of the earlier
runs `partition_signoff_5` and `top_signoff_6`, whose records give the
causes and fixes behind these figures (`runs/tree_and_hold_1.rst`).

| Target (specification) | Limit | Partition | Top |
|---|---|---|---|
| Core clock, setup at SS (0.63 V, 100 C), 27 ps uncertainty, 5% OCV | 0.909 ns, slack >= 0 | +30.5 ps | +66.3 ps; +30.5 ps flat across both levels |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +11.6 ps (FF) | +8.7 ps (FF); +8.8 ps flat across both levels |
| Ring clock, scan shift | 4.0 ns, 10 ns | n/a, met in shift | met (sign-off slack covers both clocks in func and shift) |
| Port register skew | 45.45 ps (5% of the period) | 7.1 ps | 18.9 ps |
| Peak rate | >= 4.0 samples per cycle | 4.000 (bench, `test=workload`) | |
| Rate with one fill every fourth cycle, random partitions | >= 3.7 | 4.000 (bench) | |
| Quad latency without fills or conflicts | <= 17 cycles | 16 (bench); 16 with fills in the workload | |
| Accuracy | bit-exact to the model, within 1 ulp of the exact sum | every bench result bit-exact; worst case 0.97 ulp at 27 fraction bits (`scripts/accuracy_bound.py`) | |
| Cells outside the approved list | 0 | 0 | 0 |
| SLVT share of instances | <= 28% | 4.2% | 22.3% |
| Static IR drop | 3% together (1.0% partition, 2.0% top) | 0.43% (estimate) | 1.25% VDD, 1.43% VSS (estimate) |
| Partition utilization and shape | 52%, about 1.4:1, die 15,900 to 16,050 um2 | 50.9%, 1.42:1 (146.88 x 103.68 um core), die 16,049.7 um2 | |
| Channels between partitions | <= 12 um | | 10.4 um vertical, 10.8 um horizontal |
| Routing layers | partition M1 to M6; top M1 to M7, every third M7 track free | M1 to M6 | M1 to M7, reserved tracks free (own check) |
| Scan | chains of at most 500 flops | 16 chains of 334 to 335 | 11 core chains of 230 to 231, 1 ring chain of 210 |
| Size | about 116,000 placed cells, 36 SRAMs | 31,950 placed without taps, 8 SRAMs | 21,218 placed without taps, 4 SRAMs; 149,018 in all (specification, Cell budget) |
| Sign-off verdict | SIGNOFF PASS at every level | SIGNOFF PASS | SIGNOFF PASS |


## Status

**Release 1.0 is signed off.** Both levels give SIGNOFF PASS with the release
bars, the lock check passing and an empty `signoff/pending`, the project's
own checks pass on both layouts, and `make handoff` built every hand-off
view, all in one `make signoff` from a fresh clone of commit 2c212bc
(`runs/release_1.rst`, 5 steps passed, 0 failed, 38.7 minutes).

Signed off (SIGNOFF PASS at both levels, release bars): function (bench,
coverage, mutants within the bars, gate-level runs of both netlists), logic
(RTL and netlist equivalence, structure, crossings), timing at SS, TT and FF
in both modes, clocks, electrical rules, layout (placement, routing, DRC on
the windows drawn, LVS as the kit allows), power, IR drop, the size and the
partition outline, and the record of the main figures.

Resting on estimates:

- The SRAMs (`fakeram7_128x64`, `fakeregfile_64x64`) have typical-corner
  views only, with a 10% derate in every mode; their timing, their power
  (power.macro_mw of the specification) and every figure built on them are
  estimates.
- The IR drop rests on an assumed bump map (pads about 10 um across, 50 um
  apart on each rail, `scripts/bump_sources.py`) and on that macro power.

Closed:

- Specification, interface note, design review and bit-exact reference
  model; the whole RTL at full size (TEXEL_LANES = 4), frozen as recorded in
  `runs/rtl_freeze.rst`, with one later change for a timing report.
- The self-checking testbench: twelve runs, about 4 s in Verilator, 99.5% of
  lines and 97.4% of branches, mutants within the bars at both levels. The
  core reset run includes pulses of one and two cycles in mid-traffic.
- Both levels from RTL to GDS by `make`, the top's GDS merged with the
  partition's, the approved cell list with no instance outside it, and the
  partition outline fixed at RTL freeze and held by the limits (die
  16,049.7 um2, 50.9% final utilization).
- The top's power grid: M8 over every M6 strap, minimum-width M7 straps on
  free tracks with a spine over each partition, bumps fed as pads
  (specification, Power grid and IR drop).
- The top's clock tree: its registers lie within 34.8 ps of each other at
  SS (161.0 ps before), since the band registers are held in their bands.
  Hold buffers fell from 3,883 to 1,739 in each partition and from 7,526 to
  3,319 at the top, with the scan chains stitched again leaf by leaf after
  the tree and minimum input delays on the partition pins derived from the
  top's drive registers (specification, Partition ports).
- The hand-off: `make handoff` builds the GDS, netlists, LEF, Liberty at SS,
  TT and FF, sign-off's SPEF at SS and FF and the SDC of both modes for both
  levels, with the approved cell list, the instance report and the cell
  scripts, and `doc/integration.rst` gives the cluster top its pins, clock
  arrival, budgets, reserved tracks, straps and bumps, IR share, power, scan
  chains, resets and known limits. The top's timing views are timed on
  sign-off's parasitics and agree with flat timing within 1.3 ps on the
  optimistic side (`runs/view_check_2.rst`).
- The project's own checks: scan shift through all 76 chains, the
  four-state reset check, flat timing across the levels (which also refuses
  parasitics of another layout), the clock report, the reserved M7 track
  check on the layout and the hand-off abstract, the M6 to M8 strap
  alignment check, the boundary report that holds the partition's minimum
  input delays to the top's layout, the cell budget, and the view check
  that fails a top timing view more than 5 ps optimistic against flat
  timing, and the white-box clock gate check, each shown failing on a bad
  input (in `tests/cases/`, or built by a case target).

Open, each with its reason, and weak:

- One mutant survives the sign-off draw at each level, each a clock gate
  that opens when it should not (a channel's stage gate held open, a
  snapshot acknowledge that falls back between answers), which no port
  shows. The specification states when every gate is open (Clock gate
  enables), and `make clock-gate-check` holds every gate to that rule in all
  twelve bench runs on the RTL and refuses both faults written as RTL
  patches, each on the rule that should fire. The sign-off bench may not
  reach inside the design, so it, its mutant runs and the gate-level runs
  check no gate (`runs/clock_gates_1.rst`).
- The design places 149,018 cells without taps against the requirements'
  116,000: synthesis gives 120,384, and the layout adds 10,275 hold buffers,
  9,562 repair and port buffers, 8,172 repeaters and the tree
  (specification, Cell budget). The top's input ports keep 1,569 hold
  buffers at their minimum input delay of 0.
- The flow times the ports from a register that it picks before the stage's
  wires are estimated, about 8 ps after the mean clock arrival on the top's
  global routes, so it pads the top's 458 output ports for more hold than
  sign-off asks. Picking it on the wires broke setup at the route gate, and
  was not kept (`runs/tree_and_hold_1.rst`).
- The top's timing views, held to flat timing on sampled ports of each
  interface at SS and FF, are up to 1.3 ps optimistic (`ring_in_valid`
  hold) and up to 7.0 ps pessimistic on two ring inputs, now that they are
  timed on sign-off's parasitics; on the flow's own extraction they had been
  up to 22.8 ps optimistic (`runs/view_check_1.rst`, `runs/view_check_2.rst`).
- Repair at global route buffers 16,274 of the top's nets and then takes
  20,869 buffers out again; the churn is recorded, not cured.
- DRC reads a sample of windows in each run (36 of 165 in the partition,
  192 of 960 at the top). A fault inside the partition was found only when
  the top's run drew its window (`runs/top_signoff_3.rst`). On the final
  layouts nine further draws of the partition and four of the top passed
  (`--only drc --seed 2` to 10 and 2 to 5). The draws overlap, and the
  window clips that the runs keep show about 109 of the partition's 165
  windows and 457 of the top's 960 read in all (`runs/tree_and_hold_1.rst`).
- The top's drop rests on an assumed bump map (pads about 10 um across, 50 um
  apart on each rail, `scripts/bump_sources.py`) and on the specification's
  macro power. The drop tool draws each partition's current at the middle of
  its M6 straps, which the M7 spines over the partitions serve.
- Latency stays at 16 cycles in the bench's traffic, but footprints that
  hold the same bank columns for 64 quads force a fill cycle for every fill
  and reach 26 cycles in the cycle model (specification, Known limits).
  With all fills on one partition and footprints on fixed bank columns, the
  same model gives 3.24 samples per cycle, below the 3.7 that the
  requirements ask with fills (`scripts/throughput_model.py`, seed 1,
  100,000 cycles; specification, Throughput). The bench's own fill rate run
  sends fills to random partitions.
- The short core reset pulse leaves `fill_ready` rising exactly at the
  specification's limit of 8 cycles, with no margin. A fall of the core
  ports at the second edge of a reset, which the interface note allows and
  the bench's reset rule accepts, never happens in the RTL: `req_ready`,
  `fill_ready` and `ret_valid` are registers cleared by the synchronizer's
  second stage, so they fall at the third edge. That branch of the rule stays
  unexercised, and the note is looser than the design.


## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking and
  the derivation of the main sizes and margins.
- `doc/interface.rst`: ports, registers, ring protocol and ordering rules,
  complete enough to verify from.
- `doc/integration.rst`: notes for the cluster top: views, pins, clocks,
  power, routing over the block and scan.
- `doc/design_review.rst`: the findings of the plan's reviews and what
  covers each.
- `runs/`: the table of runs, a record of each run that decided something,
  layout pictures and the sign-off figures.
- `tools/README.rst`: the tools that run each step, with their versions.

## Building

Required: the installed ASAP7 kit and open flow (`FLOW_HOME`), the EDA tools
listed in `tools/README.rst`, and the machine's `signoff` command, which is
the project's sign-off. Results go to `build/`.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants through sign-off, the white-box clock gate check, the partition's flow through placement with its equivalence proof, early sign-off of both levels, and the project checks on their bad inputs |
| `make clock-gate-check` | the testbench built with the clock gate probes, every run on the RTL |
| `make final-partition` | the partition from RTL to GDS and its timing views |
| `make final-top` | the top from RTL to the merged GDS |
| `make signoff` | both levels from a clean checkout to GDS, then the whole sign-off of each level, the project's own checks and the hand-off; `SIGNOFF_ARGS=--release` gives both whole runs the release bars |
| `make handoff` | the hand-off views in `build/handoff/` |

CI runs `bash .ci/run`, which installs what the flow needs beside the EDA
tools and calls `make ci`.
