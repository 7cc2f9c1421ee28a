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

**Release 1.1 is commit 8e51da2.** It keeps the RTL, the testbench, the
interfaces, the outline and every target of release 1.0, and takes cells,
hold buffers and leakage out of the layout at their causes
(`runs/clock_plan_1.rst`). Its figures are from the whole sign-off runs
`partition_signoff_14` and `top_signoff_9`, recorded with `--record` in
`runs/signoff.csv`, and the project checks `project_checks_5` on the same
layouts. One `make signoff SIGNOFF_ARGS=--release` from a fresh clone of
8e51da2, with the locked limits and testbench beside it, rebuilt
byte-identical layouts and passed every step (`runs/release_2.rst`). Release
1.0 is commit 2c212bc (`runs/release_1.rst`); its figures stand in the first
column of each level.

**Release 1.2 is commit 390021a.** It adds **the 1.2 GHz grade** (0.833 ns
at SS, hold at FF), the same RTL, testbench, interfaces, outline and
floorplan, built by `make GRADE=1200mhz` into folders of its own from its
own constraints, settings and sign-off configurations (specification, 1.2
GHz grade). Its figures, in the 1.2 GHz columns, are from the whole sign-off
runs `partition_1200mhz_signoff_4` and `top_1200mhz_signoff_4` (the top's
recorded with `--record`), and the project checks `project_checks_1200mhz_2`
(`runs/grade_1200mhz_1.rst`). One `make signoff GRADE=1200mhz
SIGNOFF_ARGS=--release` from a fresh clone of 390021a, with the locked
limits and testbench beside it, rebuilt the same layouts and passed every
step (`runs/release_3.rst`). The 1.1 GHz build stays the main one; its
configurations and records are unchanged, and what changed in the files that
its build reads is in `runs/release_3.rst`.

| Target (specification) | Limit | Partition 1.0 | Partition 1.1 | Partition 1.2 GHz | Top 1.0 | Top 1.1 | Top 1.2 GHz |
|---|---|---|---|---|---|---|---|
| Core clock, setup at SS (0.63 V, 100 C), 27 ps uncertainty, 5% OCV | 0.909 ns (grade: 0.833 ns), slack >= 0 | +30.5 ps | +23.2 ps | +12.8 ps | +66.3 ps; +30.5 ps flat | +22.2 ps; +22.2 ps flat | +31.7 ps; +23.0 ps flat |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +11.6 ps (FF) | +13.9 ps (FF) | +10.6 ps (SS) | +8.7 ps (FF); +8.8 ps flat | +4.2 ps (FF); +5.1 ps flat | +16.1 ps (FF); +11.0 ps flat |
| Ring clock, scan shift | 4.0 ns, 10 ns | met in shift | met in shift | met in shift | met | met | met |
| Port register skew | 5% of the period: 45.45 ps (grade: 41.65 ps) | 7.1 ps | 9.7 ps | 13.8 ps (of 41.65) | 18.9 ps | 29.4 ps | 23.2 ps (of 41.65) |
| Peak rate | >= 4.0 samples per cycle | 4.000 (bench, `test=workload`) | 4.000 | 4.000 (the same RTL and bench) | | |  |
| Rate with one fill every fourth cycle, random partitions | >= 3.7 | 4.000 (bench) | 4.000 | 4.000 | | |  |
| Quad latency without fills or conflicts | <= 17 cycles | 16 (bench); 16 with fills | 16; 16 with fills | 16; 16 with fills | | |  |
| Accuracy | bit-exact to the model, within 1 ulp of the exact sum | every bench result bit-exact; worst case 0.97 ulp (`scripts/accuracy_bound.py`) | the same RTL and bench | the same RTL and bench | | |  |
| Cells outside the approved list | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| SLVT share of instances | <= 28% | 4.20% | 1.45% | 0.05% (16 cells) | 22.25% | 0.16% | 0 (no cell) |
| Static IR drop | 3% together (1.0% partition, 2.0% top) | 0.43% (estimate) | 0.43% (estimate) | 0.47% (estimate) | 1.25% VDD, 1.43% VSS (estimate) | 1.24% VDD, 1.43% VSS (estimate) | 1.37% VDD, 1.57% VSS (estimate) |
| Partition utilization and shape | 52%, about 1.4:1, die 15,900 to 16,050 um2 | 50.9%, die 16,049.7 um2 | 50.1%, die 16,049.7 um2 | 51.4%, die 16,049.7 um2 | | |  |
| Channels between partitions | <= 12 um | | |  | 10.4 um and 10.8 um | the same | the same |
| Routing layers | partition M1 to M6; top M1 to M7, every third M7 track free | M1 to M6 | M1 to M6 | M1 to M6 | M1 to M7, reserved tracks free | the same (own check) | the same (own check) |
| Scan | chains of at most 500 flops | 16 chains of 334 to 335 | the same | the same | 11 core chains of 230 to 231, 1 ring chain of 210 | the same | the same |
| Size | about 116,000 placed cells, 36 SRAMs | 31,950 without taps | 30,611 without taps | 32,353 without taps | 21,218 without taps; 149,018 in all | 18,038 without taps; 140,482 in all | 17,629 without taps; 147,041 in all |
| Sign-off verdict | SIGNOFF PASS at every level | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |

The release's own targets, counted by `scripts/cell_budget.py` on the final
netlists and by sign-off's power figure at TT on the bench's workload
(specification, Cell budget and Power grid and IR drop):

| Figure | Release 1.0 | Aim | Release 1.1 | 1.2 GHz grade (no aim) |
|---|---|---|---|---|
| Hold buffers, whole block | 10,275 | at most 5,000 | 5,421 (4 x 396 + 3,837), missed | 8,403 (4 x 1,030 + 4,283) |
| Placed cells without taps, whole block | 149,018 | at most 140,000 | 140,482, missed | 147,041 |
| Power at TT, whole block | 239.1 mW | no higher | 236.2 mW | 260.5 mW at 1.2 GHz |
| of it: clock network | 10.86 mW | | 11.29 mW | 12.82 mW |
| of it: registers | 25.27 mW | | 24.89 mW | 27.21 mW |
| of it: logic | 27.16 mW | | 24.21 mW | 28.92 mW |
| of it: SRAMs | 175.83 mW | | 175.83 mW | 191.52 mW |
| Leakage at TT, whole block | 4.84 mW (4 x 1.05 + 0.63) | lower | 4.69 mW (4 x 1.04 + 0.52) | 4.69 mW (4 x 1.04 + 0.52) |
| SLVT share, top / partition | 22.25% / 4.20% | no higher | 0.16% / 1.45% | 0 / 0.05% |

The two count targets are missed by 8% and 0.3%. An earlier build met both
(4,957 hold buffers, 139,586 cells), but its fill data pins switched only
38.5 ps after the partition's mean at FF, under their 44 ps minimum and the
boundary report's margin; clocking the fill data registers a second stage
late mended that, but cost hold buffers on the unpack paths into them (295)
and, with the mean clock arrival moved later by those registers, on the
outputs (402) even with the output registers a stage late. What limits both
counts is
the top's input ports at their minimum delay of 0 (2,266 hold buffers), and
the top's tree, which is rebuilt with every partition layout and moves the
top's hold buffers by some hundreds between builds (specification, Clock
arrival plan and Known limits). The SRAMs take 75% of the power, and their model charges every
clock edge, so the layout moves the total by 1.3%. Of the leakage, the 36
SRAMs hold 4.64 mW (0.129 mW each in sign-off's power report), which no
layout change touches, and the standard cells' share fell from 0.20 to
0.05 mW.

## Status

**Release 1.1 is signed off at both levels.** The whole sign-off gives
SIGNOFF PASS for the partition (`partition_signoff_14`) and the top
(`top_signoff_9`) with the lock check passing, the testbench included, and
an empty `signoff/pending`, and the project's own checks pass on both
layouts (`project_checks_5`). The release build from a fresh clone of
8e51da2, with the release bars, passed all five steps in 46.9 minutes, both
reports carrying `"release": true` (`runs/release_2.rst`). Built again from
390021a in a fresh clone, the 1.1 GHz build gives release 1.1's DEFs byte
for byte and passed its release run again, all five steps
(`runs/release_3.rst`).

**The 1.2 GHz grade** gives SIGNOFF PASS at both levels in whole runs
(`partition_1200mhz_signoff_4`, `top_1200mhz_signoff_4`) with its own locked
limits, and its project checks pass (`project_checks_1200mhz_2`): flat
timing in both modes, the boundary report at SS and FF with its three bad
cases, the view check, the scan shift, the reset state, the scan port check
and the cell list and SLVT report. The grade's release build from a fresh
clone of 390021a, with the release bars, passed all five steps in 33.9
minutes, both reports carrying `"release": true` (`runs/release_3.rst`). How it was
closed is in the specification (1.2 GHz grade) and `runs/grade_1200mhz_1.rst`:

- Setup from the top's core `scan_in` ports and to its core `scan_out` ports
  is false in `func`, where they carry no data, with their hold checked;
  `make check-scan-ports` proves the structure behind it on both netlists
  and refuses six broken ones. Sign-off lists them as static crossings,
  printed as not verified.
- The fill input registers stand within 10 um of their pins.
- SLVT is planned by path class: repair keeps to RVT and LVT, and a stage
  after the ECO steps down only the cells of classes under their targets
  (16 SLVT cells in the partition, none at the top).
- The partition's budgets come from what the top delivered at SS and FF
  over six builds, with 40 to 60 ps of margin, and the boundary report holds
  the signed-off layouts to them, outputs' hold included.
- The clock arrival plan of release 1.1 stands, with its leads and setup
  re-derived at 0.833 ns.
- The top's repeaters and the logic that repair leaves over the partitions
  go to the horizontal channel or the bands on their own route, 10 um clear
  of the vertical channel, and the horizontal channel's repeaters keep
  their sites when the channels are blocked for other cells. The largest
  legalization move before the tree fell from 120.5 to 5.2 um, the top's
  setup after the ECO rose from +5.7 to +37.9 ps, and the top needs no SLVT
  cell.

Open or weak in the grade:

- The vertical channel's mouths are less crowded than before, not clear:
  placement improvement and the tree stage's repair put 144, 294 and 442
  non-clock cells into the mouths at the horizontal channel and the north
  and south bands (154, 360 and 521 before), and in the final layout the
  north band's mouth holds 801 buffers and inverters, most of them slew
  and load repair buffers (926 before). Two builds that cleared them
  or spread the cells lost 26 to 29 ps of setup and added cells, and were
  not kept (specification, 1.2 GHz grade, Channel repeaters).
- Hold repair on the top's global routes stops at its buffer limit, and
  the ECO closes the rest. The block holds 8,403 hold buffers, against
  5,421 in release 1.1.
- The tree stage's port buffers of the ring and scan ports on the east edge
  beside the lower right partition move up to 56.1 um, since no row lies
  between that partition and the die edge. Those ports run at 250 MHz and
  100 MHz; this was left as it is.
- The flow does not steer the top's arrivals at the partition pins toward
  the partition's budgets. They moved by up to 126 ps between builds, and
  the signed-off top keeps the status only 25.1 ps inside its budget. The
  boundary report fails any build that breaks one.
- The partition's input ports stay short of their 30 ps plan target
  (+13.6 ps on the flow's extraction), since the hold buffers of the fill
  data pins keep their threshold voltage.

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
  16,049.7 um2, 50.1% final utilization).
- The top's power grid: M8 over every M6 strap, minimum-width M7 straps on
  free tracks with a spine over each partition, bumps fed as pads
  (specification, Power grid and IR drop).
- The top's clock tree: the band registers are held in their bands, and
  the scan chains are stitched again leaf by leaf after the tree.
- The clock arrival plan (specification, Clock arrival plan): the banks and
  the return SRAMs are clocked ahead of the registers that write them, on
  buffers of their own, and the top's fill data registers come one stage
  late, so that the partition's fill data pins hold at a minimum of 40 ps.
  With the router's crosstalk cures off at the top, the flow picking the
  port reference register on the wires and hold repaired from global route
  on, the block's hold buffers fell from 10,275 to 5,421 and its cells from
  149,018 to 140,482 (`runs/clock_plan_1.rst`).
- Power recovery: a stage after the ECO steps cells up in threshold voltage
  where setup allows. The SLVT share fell to 1.45% and 0.16%, the standard
  cells' leakage from 0.20 to 0.05 mW, and the block's power at TT from
  239.1 to 236.2 mW.
- The hand-off: `make handoff` builds the GDS, netlists, LEF, Liberty at SS,
  TT and FF, sign-off's SPEF at SS and FF and the SDC of both modes for both
  levels, with the approved cell list, the instance report and the cell
  scripts, and `doc/integration.rst` gives the cluster top its pins, clock
  arrival, budgets, reserved tracks, straps and bumps, IR share, power, scan
  chains, resets and known limits. The top's timing views are timed on
  sign-off's parasitics and agree with flat timing within 2.2 ps on the
  optimistic side (`project_checks_5`).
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
- The design places 140,482 cells without taps against the requirements'
  116,000: synthesis gives 120,384, and the layout adds 5,421 hold buffers,
  11,710 repair and port buffers, 2,365 repeaters and the tree
  (specification, Cell budget). The release's aims of at most 5,000 hold
  buffers and 140,000 cells are missed (targets table above).
- The top's input ports keep 2,266 hold buffers at their minimum input delay
  of 0. Three plans of their registers' clock were built, and each moved the
  hold buffers to the pixel drive registers or broke the pixel pins'
  minimum, so none was kept (specification, Clock arrival plan). Release 1.0
  picked its port reference register before the wires and padded the
  inputs less than sign-off asks (1,569) and the outputs more (458); the
  flow now pads both as sign-off asks.
- The top's setup slack fell from +66.3 to +22.2 ps and its hold slack at FF
  from +8.7 to +4.2 ps (`fill_data[237]` into its input register). The
  power recovery keeps the top's paths at 40 ps or more on the flow's
  extraction, which sign-off once read 29 ps lower on one path
  (`runs/clock_plan_1.rst`). Its port register skew is 29.4 ps of the
  45.45 ps allowed, and its clock network takes 2.06 mW, 0.42 mW more than
  in release 1.0, for the late stages and the SRAMs' own buffers.
- Sign-off's RTL check settles 385 of the partition's 16,710 compare points
  (product bits of the blue channel) by 20,000 random cycles rather than a
  proof, in this release as in release 1.0; its equivalence check and the
  CI's proof of the placed netlist are full.
- Channel repeaters in release 1.1: legalization with the channels blocked
  still moves cells up to 123 um (HPWL up 18%) ahead of the tree, and
  repair at global route rebuilds those nets. Release 1.1's layout is kept
  as released; the 1.2 GHz grade places them on their route
  (specification, 1.2 GHz grade, Channel repeaters).
- The top's timing views, held to flat timing on sampled ports of each
  interface at SS and FF, are up to 2.2 ps optimistic (`ring_out_valid`
  hold) and up to 9.1 ps pessimistic on two ring inputs (`project_checks_5`);
  on the flow's own extraction they had been up to 22.8 ps optimistic
  (`runs/view_check_1.rst`).
- DRC reads a sample of windows in each run (36 of 165 in the partition,
  192 of 960 at the top). A fault inside the partition was found only when
  the top's run drew its window (`runs/top_signoff_3.rst`). On the layouts
  of release 1.0 nine further draws of the partition and four of the top
  passed (`runs/tree_and_hold_1.rst`); on those of release 1.1 only the
  sign-off runs' own draws were read.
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
| `make ci` | the test command: bench, coverage and mutants through sign-off, the white-box clock gate check, the partition's flow through placement with its equivalence proof, early sign-off of both levels, the project checks on their bad inputs, and the lock check of the 1.2 GHz grade's configurations |
| `make clock-gate-check` | the testbench built with the clock gate probes, every run on the RTL |
| `make final-partition` | the partition from RTL to GDS and its timing views |
| `make final-top` | the top from RTL to the merged GDS |
| `make signoff` | both levels from a clean checkout to GDS, then the whole sign-off of each level, the project's own checks and the hand-off; `SIGNOFF_ARGS=--release` gives both whole runs the release bars |
| `make handoff` | the hand-off views in `build/handoff/` |
| `make signoff GRADE=1200mhz` | the same for the 1.2 GHz grade, in `build/*_1200mhz` (every target takes `GRADE`) |

CI runs `bash .ci/run`, which installs what the flow needs beside the EDA
tools and calls `make ci`.

Release 1.0 is rebuilt from its own commit: `git checkout 2c212bc` in a
fresh clone, then `make signoff SIGNOFF_ARGS=--release` with the locked
limits beside it, as `runs/release_1.rst` records.
