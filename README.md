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

**Release 1.5 is built and signed off on main but not yet released.** It
takes out hold buffers at their causes on the frozen RTL and lays both
levels out again at both grades: partition budgets from what each level
gives, one port reference for the top and flat timing, a top hold margin
of 10 ps from the measured flow-to-sign-off difference, a hold buffer
recovery in the ECO stage, and partition views that carry their leakage
(`runs/hold_recovery_1.rst`). Its whole sign-off runs with `--record`
passed at both levels and both grades (`partition_signoff_19`, `top_signoff_15` and `project_checks_10` at 1.1 GHz, `partition_1200mhz_signoff_6`, `top_1200mhz_signoff_7` and `project_checks_1200mhz_5` at 1.2 GHz, each with the hand-off and its check passing, on commit b73c5bf); its release builds from a
clean clone with the release bars have not been run, so release 1.4 below
stays the released state.

| Figure (release 1.5 runs) | 1.1 GHz | 1.2 GHz |
|---|---|---|
| Sign-off verdict, partition and top | SIGNOFF PASS, SIGNOFF PASS | SIGNOFF PASS, SIGNOFF PASS |
| Setup at SS: partition, top, flat | +22.0 ps, +31.4 ps, +22.8 ps | +22.8 ps, +28.7 ps, +22.8 ps |
| Hold at FF: partition, top, flat | +12.1 ps, +9.0 ps, +9.0 ps | +12.3 ps, +3.3 ps, +3.3 ps |
| Hold buffers, whole block (target at most 6,000; at most 7,200) | 5,916 (4 x 533 + 3,784); release 1.4: 7,263 | 6,193 (4 x 654 + 3,577); release 1.4: 8,143 |
| Power at TT on the bench's workload (target below release 1.4: 237.56 mW; 259.54 mW) | 236.86 mW without the partitions' leakage counted twice; sign-off's figure 241.03 mW | 259.51 mW without it; sign-off's figure 263.67 mW |
| Partition budgets, boundary report at SS and FF in `func` (every group 10 ps inside) | tightest: fill data 20.2 ps above its minimum at FF, results 57.4 ps inside their maximum at SS | tightest: pixels 15.8 ps above their minimum at FF, fill data 93.6 ps inside their maximum at SS |
| Port register skew, partition and top (limit 45.45 ps; 41.65 ps) | 20.0 ps, 19.8 ps | 13.3 ps, 16.8 ps |
| Static IR drop, partition and top (1.0%, 2.0%) | 0.43%, 1.46% (estimate) | 0.47%, 1.60% (estimate) |
| Logic cells without taps and spares, whole block | 138,916 (release 1.4: 140,832) | 144,505 (146,145) |
| Clock tree buffers without a load (clock report) | 0 at both levels | 0 at both levels |

Also on main for release 1.5: the LEF abstracts mark the clock pins USE
CLOCK, set in the step that writes them; the tree stage removes clock
buffers left without a load and the clock report fails on any (its bad
case is a layout with one such buffer); the hand-off step of `make
signoff` logs the constraint generation; flat timing reads the top's
hand-off constraints, so it counts the block's ports from the top's own
reference register, reads the parasitics once, and refuses fill data 60 ps
early (`make flat-timing-reference-case`). The figures of release 1.4
below stay those of the released state.

**Release 1.4 is commit e67e4c6.** It makes the hand-off of both grades
usable as delivered, on the layouts of release 1.3 (commit eec5b3c), which
it keeps byte for byte: plain constraints for every level, mode and corner,
leakage in the Liberty views, TT parasitics, a manifest, and a check that
loads every file as a new user would (Hand-off, below). The RTL, the
testbench, the interfaces, the outline and every locked limit are those of
release 1.2. The figures below are from the whole sign-off runs
`partition_signoff_17` and `top_signoff_13` (1.1 GHz) and
`partition_1200mhz_signoff_5` and `top_1200mhz_signoff_6` (1.2 GHz), each
recorded with `--record` in `runs/signoff.csv`, and from the project checks
`project_checks_9` and `project_checks_1200mhz_4` on the same layouts
(`runs/release_4.rst`). The release builds of 1.4 judged the same DEF and
GDS files and matched every recorded figure (`runs/release_5.rst`).

| Release | Commit | What it brought |
|---|---|---|
| 1.0 | 2c212bc | both levels signed off at 1.1 GHz |
| 1.1 | 8e51da2 | clock arrival plan, partition port minimums and power recovery |
| 1.2 | 390021a | the 1.2 GHz grade |
| 1.3 | eec5b3c | decap, spare islands, partition budgets and budget views |
| 1.4 | e67e4c6 | a hand-off usable as delivered, on release 1.3's layouts |

Each is rebuilt from its own commit with `make signoff
SIGNOFF_ARGS=--release` (and `GRADE=1200mhz` from 1.2 on) in a fresh clone
with the locked limits beside it. The figures of releases 1.0 to 1.2 are in
`runs/releases.rst`.

| Target (specification) | Limit | Partition 1.1 GHz | Top 1.1 GHz | Partition 1.2 GHz | Top 1.2 GHz |
|---|---|---|---|---|---|
| Core clock, setup at SS (0.63 V, 100 C), 27 ps uncertainty, 5% OCV | 0.909 ns (grade: 0.833 ns), slack >= 0 | +20.3 ps | +16.0 ps; +16.0 ps flat | +13.1 ps | +14.6 ps; +22.0 ps flat |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +12.9 ps (FF) | +16.7 ps (FF); +11.7 ps flat | +12.9 ps (FF) | +16.0 ps (FF); +4.6 ps flat |
| Ring clock, scan shift | 4.0 ns, 10 ns | met in shift | met | met in shift | met |
| Port register skew | 5% of the period: 45.45 ps (grade: 41.65 ps) | 19.3 ps | 28.9 ps | 15.6 ps | 25.0 ps |
| Partition budgets, held by the boundary report at SS and FF | every group 10 ps inside | tightest: fill data 18.8 ps above its minimum at FF, credits 37.8 ps inside their maximum at SS | | tightest: fill data 33.0 ps above its minimum at FF, credits 75.6 ps inside their maximum at SS | |
| Peak rate; rate with one fill every fourth cycle | >= 4.0; >= 3.7 samples per cycle | 4.000; 4.000 (bench, `test=workload`) | | the same RTL and bench | |
| Quad latency without fills or conflicts | <= 17 cycles | 16; 16 with fills | | 16; 16 with fills | |
| Accuracy | bit-exact to the model, within 1 ulp of the exact sum | every bench result bit-exact; worst case 0.97 ulp | | the same | |
| Cells outside the approved list | 0 | 0 | 0 | 0 | 0 |
| SLVT share of instances | <= 28% | 1.88% (581 cells) | 0.17% (33 cells) | 0 (no cell) | 0.04% (7 cells) |
| Static IR drop | 3% together (1.0% partition, 2.0% top) | 0.43% (estimate) | 1.25% VDD, 1.43% VSS (estimate) | 0.47% (estimate) | 1.37% VDD, 1.57% VSS (estimate) |
| Partition utilization and shape | 52%, about 1.4:1, die 15,900 to 16,050 um2 | 50.5%, die 16,049.7 um2 | | 51.6%, die 16,049.7 um2 | |
| Channels between partitions | <= 12 um | | 10.4 um and 10.8 um | | the same |
| Routing layers | partition M1 to M6; top M1 to M7, every third M7 track free | M1 to M6 | M1 to M7, reserved tracks free (own check) | M1 to M6 | the same |
| Scan | chains of at most 500 flops | 16 chains of 334 to 335 | 11 core chains of 230 to 231, 1 ring chain of 210 | the same | the same |
| Logic cells, without taps and spares | about 116,000 in all, 36 SRAMs | 30,430 | 19,112; 140,832 in all | 32,146 | 17,561; 146,145 in all |
| Spare cells and island ties | 1 to 2% of each level's cells | 440 and 20 | 352 and 16 | 440 and 20 | 352 and 16 |
| Decap cells; capacitance (estimate) | the specification's plan (Decap) | 15,304; 59.1 pF | 11,695; 52.0 pF | 15,089; 57.1 pF | 11,240; 50.0 pF |
| Filler cells | | 140,690 | 567,872 | 138,412 | 573,445 |
| Sign-off verdict | SIGNOFF PASS at every level | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |

The release's own figures against the release each grade replaces, counted
by `scripts/cell_budget.py` on the final netlists and by sign-off's power
figure at TT on the bench's workload:

| Figure | Release 1.1 | 1.1 GHz, release 1.3 | Release 1.2 (grade) | 1.2 GHz, release 1.3 |
|---|---|---|---|---|
| Hold buffers, whole block | 5,421 (4 x 396 + 3,837) | 7,263 (4 x 534 + 5,127) | 8,403 (4 x 1,030 + 4,283) | 8,143 (4 x 931 + 4,419) |
| Logic cells without taps and spares, whole block | 140,482 | 140,832 | 147,041 | 146,145 |
| Power at TT, whole block | 236.2 mW | 237.56 mW | 260.5 mW | 259.54 mW |
| Leakage at TT, whole block | 4.69 mW | 4.70 mW (4 x 1.04 + 0.52) | 4.69 mW | 4.69 mW (4 x 1.04 + 0.53) |

Decap and the spares add no timing path. The decap cells have no Liberty
view in the kit, so their leakage is in no power figure.

## Status

**Release 1.4 is signed off at both grades and both levels.** One `make
signoff SIGNOFF_ARGS=--release` and one `make signoff GRADE=1200mhz
SIGNOFF_ARGS=--release` from a fresh clone of e67e4c6, with the locked
limits and testbench beside it, each passed all six steps: the layouts,
SIGNOFF PASS at both levels with the release bars, the lock check, the
testbench and an empty `signoff/pending`, the project checks, the hand-off
and the hand-off check (`runs/release_5.rst`). The project checks are flat
timing in both modes at SS and FF, the boundary report at SS and FF, the
spare check, the view check, the scan shift and scan port checks, the reset
state check, the clock report, the reserved M7 track and strap checks, the
cell list and SLVT report and the cell budget.

Closed in this release:

- The hand-off SDC are plain SDC for each level, mode and corner, resolved
  on the final layout so that every budget names the register that
  sign-off counted it from; they load without the sign-off installation
  and equal sign-off's reading, command by command and port by port (12 of
  12 files at each grade).
- The hand-off Liberty views carry the leakage of each corner, the TT
  parasitics are in the folder, and a manifest ties every file to its
  commit, grade and the sign-off runs that passed its layouts.
- `make handoff-check` loads every file in fresh sessions as a new user
  would, and refuses broken copies; it failed release 1.3's hand-off on its
  constraints, manifest and TT parasitics, and passes release 1.4's
  (`runs/handoff_trial_1.rst`, design review rows 65 to 73).
- The integration notes give the hand-off table, the contents of the LEF
  and Liberty abstracts, how the constraints are derived and what the
  cluster must set to use them, and the manifest.
- The layout pictures are made only from layouts that the release's sign-off
  runs judged, and name those runs.
- Flat timing in shift mode reads the flop libraries without the clock
  gates' arc condition, as sign-off does, and fails on any untimed
  endpoint: before, the registers behind every clock gate dropped out of
  its shift sessions unseen (design review, row 74).

Open or weak:

- Release 1.5's release builds (a clean clone, `make signoff
  SIGNOFF_ARGS=--release` at both grades) have not been run. A release
  build refuses `--release` and `--record` together, so the record runs
  come first and the release builds must follow on the commit that holds
  the record.
- Release 1.4's layouts keep clock tree buffers that drive no load, where
  the clock plan moved the bank and return SRAM clocks (one in each
  partition, four in the 1.1 GHz top, one in the 1.2 GHz top), and the
  clock report now fails on them. Release 1.5's layouts have none: the
  tree stage removes them and the clock report passes at every level
  (`runs/unloaded_tree_buffers_1.rst`).
- Sign-off's power figure of the top adds each partition copy's own run and
  also the partitions' leakage from their views, which now carry it, so
  that leakage (4.172 mW at 1.1 GHz) counts twice in release 1.5's figure
  (design review, row 81).
- The boundary report judges the budgets in `func` only. In `shift` the
  output minimums stay 0, which hold the result pins 8 ps where the top's
  hold checks need 8.3 ps at FF on release 1.5's 1.1 GHz layout; flat
  timing's shift hold (+9.0 ps at FF) is what holds that boundary.
- In shift mode the kit's clock gates pass no clock in a timer once
  `scan_en` is held at 1, so the cluster must read the kit's flop libraries
  without the gate's arc condition to time the shift constraints, as
  sign-off and the hand-off check do (integration notes, Constraints).
- The views carry no antenna data (the kit has no antenna rules or areas)
  and no dynamic power; the notes give what the cluster must use instead.
- The top's cells in the channels (1,421 at 1.1 GHz, 1,094 at 1.2 GHz) lie up
  to 141 um from the nearest
  spare, since the channels hold no island.
- The decap targets leave out the SRAMs' own charge, and dynamic drop is
  not analyzed by the flow or by sign-off, so neither the targets nor the
  partitions' 20% shortfall are checked against a drop limit.
- In release 1.4 the 1.1 GHz top holds 887 hold buffers on paths to and
  from the partition pins and the 1.2 GHz top 623, and the 1.1 GHz block
  7,263 in all; release 1.5 takes them to 706, 621 and 5,916
  (`runs/hold_recovery_1.rst`). The ECO stage's recovery leaves the
  buffers on paths from or to ports, SRAMs and partitions.
- Setup from the 1.1 GHz top's core scan ports is false in `func`, as in
  the grade, with the same proof (`make check-scan-ports`); a top on the
  budget views missed those paths by 29.4 ps on its global routes.
- The block places more cells than the 116,000 planned (table above).
- Open items of earlier releases that this release did not touch stand as
  `runs/releases.rst` and the specification's Known limits list them: the
  grade's channel mouths, the east-edge port buffers, the SRAMs' typical
  views, the DRC window draws, the mutant survivors behind the clock gate
  check and the rate with all fills on one partition.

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

CI runs `bash .ci/run`, which installs what the flow needs beside the EDA
tools and calls `make ci`.

Every release is rebuilt from its own commit (table above) in a fresh
clone, with `make signoff SIGNOFF_ARGS=--release` and the locked limits
beside it, as `runs/release_1.rst` records for release 1.0.
