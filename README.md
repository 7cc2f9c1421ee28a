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

**Release 1.5 is commit c5b7faf.** It takes out hold buffers at their
causes on the frozen RTL and lays both levels out again at both grades:
partition budgets from what each level gives, one port reference for the
top and flat timing, a top hold margin of 10 ps from the measured
flow-to-sign-off difference, a hold buffer recovery in the ECO stage, and
partition views that carry their leakage (`runs/hold_recovery_1.rst`).
In release 1.5 the RTL, the testbench, the interfaces, the latency in
cycles, the partition outline, the die and every locked limit are those of
release 1.2.

Since the release the testbench has a `forced_fills` run, in which every
fill is forced, and the top's limits hold its rate with fills to any
partition to at least 3.7 samples per cycle. The RTL, the layout scripts
and the layouts are those of release 1.5. The figures below are from the
whole sign-off runs `partition_signoff_20` and `top_signoff_16` (1.1 GHz)
and `partition_1200mhz_signoff_7` and `top_1200mhz_signoff_8` (1.2 GHz),
recorded with `--record` in `runs/signoff.csv` on bb506f9, and from the
project checks `project_checks_11` and `project_checks_1200mhz_6` on the
same layouts. These runs laid both levels out again from an empty build
folder and judged the same DEF and GDS bytes as the release builds
`release_6` of c5b7faf (`runs/release_6.rst`). The rows of cell counts
(SLVT, logic, spare, decap and filler cells, hold buffers) and of the clock
report and the channels are read from the final netlists, DEFs and check
logs of `release_6`, and the rate with at most 17 quads out from the cycle
model (`runs/forced_fills_1.rst`).

| Release | Commit | What it brought |
|---|---|---|
| 1.0 | 2c212bc | both levels signed off at 1.1 GHz |
| 1.1 | 8e51da2 | clock arrival plan, partition port minimums and power recovery |
| 1.2 | 390021a | the 1.2 GHz grade |
| 1.3 | eec5b3c | decap, spare islands, partition budgets and budget views |
| 1.4 | e67e4c6 | a hand-off usable as delivered, on release 1.3's layouts |
| 1.5 | c5b7faf | hold buffers taken out at their causes, both levels laid out again at both grades |

Each is rebuilt from its own commit with `make signoff
SIGNOFF_ARGS=--release` (and `GRADE=1200mhz` from 1.2 on) in a fresh clone
with the locked limits beside it. The figures of releases 1.0 to 1.4 are in
`runs/releases.rst`.

| Target (specification) | Limit | Partition 1.1 GHz | Top 1.1 GHz | Partition 1.2 GHz | Top 1.2 GHz |
|---|---|---|---|---|---|
| Core clock, setup at SS (0.63 V, 100 C), 27 ps uncertainty, 5% OCV | 0.909 ns (grade: 0.833 ns), slack >= 0 | +22.0 ps | +31.4 ps; +22.8 ps flat | +22.8 ps | +28.7 ps; +22.8 ps flat |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +12.1 ps (FF) | +9.0 ps (FF); +9.0 ps flat | +12.3 ps (FF) | +3.3 ps (FF); +3.3 ps flat |
| Ring clock, scan shift | 4.0 ns, 10 ns | met in shift | met | met in shift | met |
| Port register skew | 5% of the period: 45.45 ps (grade: 41.65 ps) | 20.0 ps | 19.8 ps | 13.3 ps | 16.8 ps |
| Partition budgets, held by the boundary report at SS and FF (`func`) | every group 10 ps inside | tightest: fill data 20.2 ps above its minimum at FF, results 57.4 ps inside their maximum at SS | | tightest: pixels 15.8 ps above their minimum at FF, fill data 93.6 ps inside their maximum at SS | |
| Peak rate; rate with one fill every fourth cycle, footprints that move | >= 4.0; >= 3.7 samples per cycle | 4.000; 4.000 (bench, `test=workload`) | | 4.000; 4.000 (bench at 0.833 ns) | |
| Rate with one fill every fourth cycle, every fill forced, fills to any partition | >= 3.7 samples per cycle | 3.729 (bench, `test=forced_fills`; 3.703 to 3.731 at seeds 1 to 5) | | 3.729 | |
| The same, fills on one, two and three partitions | >= 3.7 samples per cycle | **not met**: 3.274, 3.500, 3.668 (`test=forced_fills`) | | **not met**: 3.273, 3.500, 3.668 | |
| The same, fills to random partitions, at most 17 quads out (the address unit's slot FIFO and the shader's return credits) | >= 3.7 samples per cycle | **not met**: 3.685 to 3.697 (cycle model, `forced_fills_1`) | | the same RTL | |
| Quad latency without fills or conflicts | <= 17 cycles | 16; 16 with fills that are not forced | | 16; 16 with fills that are not forced | |
| Largest quad latency with forced fills | <= 17 cycles | **not met**: 27, the bound from the queue and credit sizes (`test=forced_fills`) | | **not met**: 27 | |
| Accuracy | bit-exact to the model, within 1 ulp of the exact sum | every bench result bit-exact; worst case 0.97 ulp | | the same | |
| Cells outside the approved list | 0 | 0 | 0 | 0 | 0 |
| SLVT share of instances | <= 28% | 1.80% (556 cells) | 0.24% (43 cells) | 0.07% (22 cells) | 0.05% (8 cells) |
| Static IR drop | 3% together (1.0% partition, 2.0% top) | 0.43% (estimate) | 1.27% VDD, 1.46% VSS (estimate) | 0.47% (estimate) | 1.39% VDD, 1.60% VSS (estimate) |
| Partition utilization and shape | 52%, about 1.4:1, die 15,900 to 16,050 um2 | 50.5%, die 16,049.7 um2 | | 51.6%, die 16,049.7 um2 | |
| Channels between partitions | <= 12 um | | 10.4 um and 10.8 um | | the same |
| Routing layers | partition M1 to M6; top M1 to M7, every third M7 track free | M1 to M6 | M1 to M7, reserved tracks free (own check) | M1 to M6 | the same |
| Scan | chains of at most 500 flops | 16 chains of 334 to 335 | 11 core chains of 230 to 231, 1 ring chain of 210 | the same | the same |
| Logic cells, without taps and spares | about 116,000 in all, 36 SRAMs | 30,413 | 17,264; 138,916 in all | 31,959 | 16,669; 144,505 in all |
| Spare cells and island ties | 1 to 2% of each level's cells | 440 and 20 | 352 and 16 | 440 and 20 | 352 and 16 |
| Decap cells; capacitance (estimate) | the specification's plan (Decap) | 15,326; 59.0 pF | 11,630; 52.0 pF | 15,033; 57.2 pF | 10,985; 50.0 pF |
| Filler cells | | 140,848 | 571,269 | 138,559 | 574,244 |
| Clock tree buffers without a load (clock report) | 0 | 0 | 0 | 0 | 0 |
| Sign-off verdict | SIGNOFF PASS at every level | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |

The release's own targets against release 1.4, counted by
`scripts/cell_budget.py` on the final netlists and by sign-off's power
figure at TT on the bench's workload:

| Figure | Target | 1.1 GHz, release 1.4 | 1.1 GHz, release 1.5 | 1.2 GHz, release 1.4 | 1.2 GHz, release 1.5 |
|---|---|---|---|---|---|
| Hold buffers, whole block | at most 6,000; at most 7,200 | 7,263 (4 x 534 + 5,127) | 5,916 (4 x 533 + 3,784) | 8,143 (4 x 931 + 4,419) | 6,193 (4 x 654 + 3,577) |
| Power at TT, whole block, sign-off's figure | below release 1.4 | 237.56 mW | 241.03 mW | 259.54 mW | 263.67 mW |
| The same without the partitions' leakage counted twice (below) | below release 1.4 | 237.56 mW | 236.86 mW | 259.54 mW | 259.51 mW |
| Leakage at TT, whole block | | 4.70 mW (4 x 1.04 + 0.52) | 4.69 mW (4 x 1.04 + 0.52) | 4.69 mW (4 x 1.04 + 0.53) | 4.69 mW (4 x 1.04 + 0.52) |
| Logic cells without taps and spares, whole block | | 140,832 | 138,916 | 146,145 | 144,505 |

Since release 1.5 the partition views carry their leakage, and sign-off's
power figure of the top adds each partition copy's own run and also that
leakage from the views, so the partitions' leakage (4.172 mW at 1.1 GHz,
4.164 mW at 1.2 GHz) counts twice in it. The second power row takes the
repeat out once; at 1.2 GHz it is only 0.03 mW below release 1.4 (design
review, row 81). Decap and the spares add no timing path. The decap cells
have no Liberty view in the kit, so their leakage is in no power figure.

## Status

**Release 1.5 is signed off at both grades and both levels.** One `make
signoff SIGNOFF_ARGS=--release` and one `make signoff GRADE=1200mhz
SIGNOFF_ARGS=--release` from a fresh clone of c5b7faf, with the locked
limits and testbench beside it, each passed all six steps: the layouts,
SIGNOFF PASS at both levels with the release bars, the lock check, the
testbench and an empty `signoff/pending`, the project checks, the hand-off
and the hand-off check (`runs/release_6.rst`). The project checks are flat
timing in both modes at SS and FF, the boundary report at SS and FF, the
spare check, the view check, the scan shift and scan port checks, the reset
state check, the clock report, the reserved M7 track and strap checks, the
cell list and SLVT report and the cell budget.

**The block misses the specification's rate and latency with forced
fills.** Where the footprints keep their bank columns, every fill is forced
and costs its partition a read cycle. The rate then holds 3.7 samples per
cycle only while no partition takes more than 30% of the fills, the latency
reaches its bound of 27 cycles, and a cluster that holds 17 quads out keeps
the rate below 3.7 (table above; specification, Throughput, Latency with
fills and Known limits). No sign-off check measures these five misses, so
they stand in `signoff/pending` under keys of the project's own, and
sign-off gives SIGNOFF PASS beside them: `make signoff
SIGNOFF_ARGS=--record` on bb506f9 passed all six steps at both grades
(`runs/forced_fills_1.rst`). Release 1.5 was built before the
`forced_fills` run existed, so its release builds did not measure them.

Closed in this release:

- Hold buffers of the whole block: 5,916 at 1.1 GHz (target at most
  6,000; release 1.4: 7,263) and 6,193 at 1.2 GHz (at most 7,200; 8,143),
  with a table by cause and level, before and after, in
  `runs/hold_recovery_1.rst`. The partitions' rise from 396 to 534 in
  release 1.3 and each change's report lines are in the same record.
- Partition budgets from what each level gives: each input minimum is the
  top's earliest arrival at FF less 15 ps, each output minimum holds the
  pin until 20 ps before the partition's earliest output. The boundary
  report holds every group at least 10 ps inside at SS and FF in `func`.
- One port reference: flat timing reads the top's hand-off constraints, so
  it counts the block's ports from the top's own reference register, and
  reads the parasitics once. The top's hold margin is 10 ps, set from the
  measured difference between the flow's hold figures and sign-off's (at
  most 9.6 ps, `make hold-correlation`). Flat timing refuses fill data
  60 ps early (`make flat-timing-reference-case`).
- The partition views carry their leakage at each corner, and the tops are
  laid out on them, so the Liberty handed to the cluster is the one the top
  was closed with.
- The LEF abstracts mark the clock pins USE CLOCK, set in the step that
  writes them. The tree stage removes clock buffers left without a load,
  and the clock report fails on any (its bad case is a layout with one such
  buffer); it counts 0 at every level and grade. The hand-off step of
  `make signoff` logs the constraint generation.
- A review of the changed budget contract by a reviewer with no part in it
  found three items, each fixed and covered (design review, rows 75 to 77).
- The ECO stage keeps a setup floor of 10 ps: without it the first 1.1 GHz
  top sign-off failed setup by 4.1 ps on one endpoint (design review, row
  82).

Closed since the release, with the RTL and layouts unchanged:

- The rate and latency with forced fills are measured on the RTL
  (`test=forced_fills`), and the latency with them is bounded at 27 cycles
  from the queue and credit sizes, a bound the RTL reaches. The cycle model
  is timed as the RTL and gives the testbench's rates within 0.02
  (`runs/forced_fills_1.rst`).
- The integration notes hand over release 1.5's figures (clock arrival,
  view check, IR drop, power, leakage, decap, reference registers), each
  with the run that gave it.

Open or weak:

- The rate with forced fills on one, two or three partitions, the rate
  with at most 17 quads out and the latency with forced fills (above).
- Power: sign-off's figure of the top counts the partitions' leakage twice
  since the views carry it (above, and design review row 81). Only without
  the repeat are both grades below release 1.4, at 1.2 GHz by 0.03 mW.
  Sign-off's figure itself is above release 1.4 at both grades.
- The 1.2 GHz top's hold is +3.3 ps at FF, at sign-off and in flat timing.
- The boundary report judges the budgets in `func` only. In `shift` the
  output minimums stay 0, which hold the result pins 8 ps where the top's
  hold checks need 8.3 ps at FF on release 1.5's 1.1 GHz layout; flat
  timing's shift hold (+9.0 ps at FF) is what holds that boundary (design
  review, row 83).
- The top's hold buffers at its input ports, up from release 1.4 at 1.1
  GHz, stand at their minimum input delay of 0 (specification, Known
  limits); that item had its three attempts in an earlier release and
  stays as it is. The ECO
  stage's recovery leaves the buffers on paths from or to ports, SRAMs and
  partitions.
- In shift mode the kit's clock gates pass no clock in a timer once
  `scan_en` is held at 1, so the cluster must read the kit's flop libraries
  without the gate's arc condition to time the shift constraints, as
  sign-off and the hand-off check do (integration notes, Constraints).
- The views carry no antenna data (the kit has no antenna rules or areas)
  and no dynamic power; the notes give what the cluster must use instead.
- The top's cells in the channels lie far from the nearest
  spare, since the channels hold no island (specification, Known limits).
- The decap targets leave out the SRAMs' own charge, and dynamic drop is
  not analyzed by the flow or by sign-off, so neither the targets nor the
  partitions' shortfall (59.0 of 71.0 pF and 57.2 of 73.0 pF) are checked
  against a drop limit.
- Setup from the 1.1 GHz top's core scan ports is false in `func`, as in
  the grade, with the same proof (`make check-scan-ports`); a top on the
  budget views missed those paths by 29.4 ps on its global routes.
- The block places more cells than the 116,000 planned (table above).
- Open items of earlier releases that this release did not touch stand as
  `runs/releases.rst` and the specification's Known limits list them: the
  grade's channel mouths, the east-edge port buffers, the SRAMs' typical
  views, the DRC window draws and the mutant survivors behind the clock
  gate check.

Resting on estimates:

- The SRAMs (`fakeram7_128x64`, `fakeregfile_64x64`) have typical-corner
  views only, with a 10% derate in every mode; their timing, their power
  and every figure built on them are estimates.
- The IR drop rests on an assumed bump map (pads about 10 um across, 50 um
  apart on each rail, `scripts/bump_sources.py`) and on that macro power.
- The decap capacitance is an estimate from the cells' fins.

## Hand-off

`make handoff` gathers what the cluster top needs into `build/handoff/`
(`GRADE=1200mhz`: `build/handoff_1200mhz/`), from layouts that a passing
sign-off run of the same build judged: the GDS of both levels, the final
netlists, the LEF abstracts, Liberty views and sign-off's parasitics at SS,
TT and FF, plain SDC for each level, mode and corner, the approved cell
list with its scripts and instance report, and `manifest.txt`, which gives
every file's SHA-256 with the commit, the grade and the sign-off runs.
`make signoff` builds it as its fifth step.

`make handoff-check` is the sixth. It loads every file from a copy of the
folder, each in a fresh session with an empty `HOME` and only the kit
beside it (Liberty in OpenSTA, LEF in OpenROAD after the kit's technology
LEF, the netlists linked, the SPEF annotated, the SDC counted for unmatched
objects and unconstrained ports and endpoints, the GDS for open
references), then compares each SDC with sign-off's own reading of the
constraints. `make handoff-check-cases` shows it refusing broken copies.
The integration notes (Hand-off) describe every file, what the abstracts
carry and what the cluster must set to time the block.

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking and
  the derivation of the main sizes and margins.
- `doc/interface.rst`: ports, registers, ring protocol and ordering rules,
  complete enough to verify from.
- `doc/integration.rst`: notes for the cluster top: the hand-off and its abstracts, pins, clocks,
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
| `make ci` | the test command: bench, coverage and mutants through sign-off, the white-box clock gate check, the reset boundary test, the partition's flow through placement with its equivalence proof, early sign-off of both levels, the project checks on their bad inputs, and the lock check of the 1.2 GHz grade's configurations |
| `make clock-gate-check` | the testbench built with the clock gate probes, every run on the RTL |
| `make reset-boundaries` | the directed RTL test of the three reset boundaries of the interface note, and its four bad copies of the RTL (`reset-boundaries-case`) |
| `make check-spares` | the spare islands of both levels on their final netlists and DEFs (`CHECK_STAGE=final`) |
| `make path-classes` | setup and hold by path class on the final layouts, for the run records |
| `make final-partition` | the partition from RTL to GDS and its timing views |
| `make final-top` | the top from RTL to the merged GDS |
| `make signoff` | both levels from a clean checkout to GDS, then the whole sign-off of each level, the project's own checks, the hand-off and its check; `SIGNOFF_ARGS=--release` gives both whole runs the release bars |
| `make handoff` | the hand-off in `build/handoff/`, from layouts that sign-off passed |
| `make handoff-check` | every hand-off file loaded in fresh sessions, and each SDC compared with sign-off's reading (`handoff-check-cases`: its broken copies) |
| `make release-pictures` | the layout pictures in `runs/pictures`, from the DEFs that the build's sign-off runs judged |
| `make signoff GRADE=1200mhz` | the same for the 1.2 GHz grade, in `build/*_1200mhz` (every target takes `GRADE`) |
| `python3 scripts/throughput_model.py` | the cycle model of the request, fill and bank arbiter path: rates by fill spread and footprint, with at most 17 quads out, and the latency bound over seeds 1 to 5 (outside CI, about 1.5 minutes) |

CI runs `bash .ci/run`, which installs what the flow needs beside the EDA
tools and calls `make ci`.

Every release is rebuilt from its own commit (table above) in a fresh
clone, with `make signoff SIGNOFF_ARGS=--release` and the locked limits
beside it, as `runs/release_1.rst` records for release 1.0.
