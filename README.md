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

Figures are from commit a8c8c6b: the partition's whole sign-off run
(`partition_signoff_3`, repeated on the final RTL), the top's whole
sign-off run (`top_signoff_2`) and the bench's workload run. The records are
in `runs/`.

| Target (specification) | Limit | Partition | Top |
|---|---|---|---|
| Core clock, setup at SS (0.63 V, 100 C), 27 ps uncertainty, 5% OCV | 0.909 ns, slack >= 0 | +30.7 ps | +3.4 ps |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +8.4 ps (FF) | +9.4 ps |
| Ring clock, scan shift | 4.0 ns, 10 ns | n/a, met in shift | met (sign-off slack covers both clocks in func and shift) |
| Peak rate | >= 4.0 samples per cycle | 4.000 (bench, `test=workload`) | |
| Rate with one fill every fourth cycle, random partitions | >= 3.7 | 4.000 (bench) | |
| Quad latency without fills or conflicts | <= 17 cycles | 16 (bench); 16 with fills in the workload | |
| Accuracy | bit-exact to the model, within 1 ulp of the exact sum | every bench result bit-exact; worst case 0.97 ulp at 27 fraction bits (`scripts/accuracy_bound.py`) | |
| Cells outside the approved list | 0 | 0 | 0 |
| SLVT share of instances | <= 28% | 4.99% | 18.3% |
| Static IR drop | 3% together (1.0% partition, 2.0% top) | 0.37% (estimate) | 17.3% VDD, 14.2% VSS: **open** |
| Partition utilization and shape | 52%, about 1.4:1 | 50.2%, 1.40:1 (148.6 x 105.8 um core) | |
| Channels between partitions | <= 12 um | | 10.4 um vertical, 10.8 um horizontal |
| Routing layers | partition M1 to M6; top M1 to M7, every third M7 track free | M1 to M6 | M1 to M7, reserved tracks free (own check) |
| Scan | chains of at most 500 flops | 16 chains of 334 to 335 | 11 core chains of 230 to 231, 1 ring chain of 210 |
| Size | about 116,000 placed cells, 36 SRAMs | 33,846 placed, 8 SRAMs | 23,656 placed, 4 SRAMs; 159,040 placed in all |
| Sign-off verdict | SIGNOFF PASS at every level | SIGNOFF PASS | SIGNOFF FAIL (IR drop, port register skew) |


## Status

**The design is not signed off.** `filter_partition` gives SIGNOFF PASS.
`texture_filter` passes 27 checks of sign-off, DRC, LVS, slack in both modes
at every corner, crossings, equivalence, the bench on its netlists and the
levels check among them, and fails two, which stand in `signoff/pending`:

- Static IR drop at the top is 17.3% on VDD and 14.2% on VSS against 2.0%.
  The M8 and M9 mesh reaches the partitions' M6 straps only through thin M7
  straps between the reserved M7 tracks. A denser M7 grid met the drop in a
  scratch run but broke DRC, port skew and setup, so it is not in the flow.
- Port register skew at the top is 63.5 ps against 45.45 ps on three of 792
  port registers: pixel drive registers that start scan chains and sit on
  the late branch of their clock gate.

Closed:

- Specification, interface note, design review and bit-exact reference
  model; the whole RTL at full size (TEXEL_LANES = 4), frozen as recorded in
  `runs/rtl_freeze.rst`, with one later change for a timing report.
- The self-checking testbench: twelve runs, about 4 s in Verilator, 99.5% of
  lines and 97.4% of branches, mutants within the bars at both levels.
- Both levels from RTL to GDS by `make`, the top's GDS merged with the
  partition's, the approved cell list with no instance outside it.
- The project's own checks: scan shift through all 76 chains, the
  four-state reset check, flat timing across the levels, the clock report
  and the reserved M7 track check, each shown failing on a bad input in
  `tests/cases/`.

Also open or weak:

- Two mutants survive that no test at the ports can show: a clock gate
  enable held high, and a snapshot acknowledge held low whose snapshot still
  lands inside the window the specification allows. The reasoning is in
  `runs/partition_signoff_3.rst` and `runs/rtl_freeze.rst`.
- No bench run holds `core_rst_n` low for fewer than ten cycles, so the
  four-cycle minimum of the logic reset is reasoned, not simulated.
- The design places about 159,000 cells against the requirements' 116,000:
  synthesis gives 120,600, and the layout adds hold, port and tree buffers
  (the top's input ports alone take some 1,700 hold buffers at a minimum
  input delay of 0).
- Latency stays at 16 cycles in the bench's traffic, but footprints that
  hold the same bank columns for 64 quads force a fill cycle for every fill
  and reach 26 cycles in the cycle model (specification, Known limits).
- The SRAMs have typical-corner views only; every figure that rests on them
  (their timing, bank power, IR drop) is an estimate.
- The top's setup slack is +3.4 ps, which leaves little room for the fixes
  above.
- `make signoff` has not yet run in one piece from a clean checkout. Each of
  its steps has run on the figures above: both layouts, both whole sign-off
  runs, the project checks and the hand-off views.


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
| `make ci` | the test command: bench, coverage and mutants through sign-off, the partition's flow through placement with its equivalence proof, early sign-off of both levels, and the project checks on their bad inputs |
| `make final-partition` | the partition from RTL to GDS and its timing views |
| `make final-top` | the top from RTL to the merged GDS |
| `make signoff` | both levels from a clean checkout to GDS, then the whole sign-off of each level and the project's own checks |
| `make handoff` | the hand-off views in `build/handoff/` |

CI runs `bash .ci/run`, which installs what the flow needs beside the EDA
tools and calls `make ci`.
