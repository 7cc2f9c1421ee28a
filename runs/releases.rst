Figures of earlier releases
===========================

These are the figures that the README gave for releases 1.0 (2c212bc), 1.1
(8e51da2) and 1.2 (390021a), moved here when release 1.3 took the README's
table. Release 1.0's figures are from the whole sign-off runs
``partition_signoff_5`` and ``top_signoff_6``, release 1.1's from ``partition_signoff_14``,
``top_signoff_9`` and ``project_checks_5``, and the 1.2 GHz grade's from
``partition_1200mhz_signoff_4``, ``top_1200mhz_signoff_4`` and
``project_checks_1200mhz_2``. Each release rebuilds from its own commit, as
its record says (``release_1.rst``, ``release_2.rst``, ``release_3.rst``).
The figures of releases 1.3 and 1.4 follow in their own section below.

.. list-table:: Targets against results, releases 1.0 to 1.2
   :header-rows: 1

   * - Target (specification)
     - Limit
     - Partition 1.0
     - Partition 1.1
     - Partition 1.2 GHz
     - Top 1.0
     - Top 1.1
     - Top 1.2 GHz
   * - Core clock, setup at SS (0.63 V, 100 C), 27 ps uncertainty, 5% OCV
     - 0.909 ns (grade: 0.833 ns), slack >= 0
     - +30.5 ps
     - +23.2 ps
     - +12.8 ps
     - +66.3 ps; +30.5 ps flat
     - +22.2 ps; +22.2 ps flat
     - +31.7 ps; +23.0 ps flat
   * - Hold at SS and FF, 8 ps uncertainty
     - slack >= 0
     - +11.6 ps (FF)
     - +13.9 ps (FF)
     - +10.6 ps (SS)
     - +8.7 ps (FF); +8.8 ps flat
     - +4.2 ps (FF); +5.1 ps flat
     - +16.1 ps (FF); +11.0 ps flat
   * - Ring clock, scan shift
     - 4.0 ns, 10 ns
     - met in shift
     - met in shift
     - met in shift
     - met
     - met
     - met
   * - Port register skew
     - 5% of the period: 45.45 ps (grade: 41.65 ps)
     - 7.1 ps
     - 9.7 ps
     - 13.8 ps (of 41.65)
     - 18.9 ps
     - 29.4 ps
     - 23.2 ps (of 41.65)
   * - Peak rate
     - >= 4.0 samples per cycle
     - 4.000 (bench, ``test=workload``)
     - 4.000
     - 4.000 (the same RTL and bench)
     - 
     - 
     - 
   * - Rate with one fill every fourth cycle, random partitions
     - >= 3.7
     - 4.000 (bench)
     - 4.000
     - 4.000
     - 
     - 
     - 
   * - Quad latency without fills or conflicts
     - <= 17 cycles
     - 16 (bench); 16 with fills
     - 16; 16 with fills
     - 16; 16 with fills
     - 
     - 
     - 
   * - Accuracy
     - bit-exact to the model, within 1 ulp of the exact sum
     - every bench result bit-exact; worst case 0.97 ulp (``scripts/accuracy_bound.py``)
     - the same RTL and bench
     - the same RTL and bench
     - 
     - 
     - 
   * - Cells outside the approved list
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - SLVT share of instances
     - <= 28%
     - 4.20%
     - 1.45%
     - 0.05% (16 cells)
     - 22.25%
     - 0.16%
     - 0 (no cell)
   * - Static IR drop
     - 3% together (1.0% partition, 2.0% top)
     - 0.43% (estimate)
     - 0.43% (estimate)
     - 0.47% (estimate)
     - 1.25% VDD, 1.43% VSS (estimate)
     - 1.24% VDD, 1.43% VSS (estimate)
     - 1.37% VDD, 1.57% VSS (estimate)
   * - Partition utilization and shape
     - 52%, about 1.4:1, die 15,900 to 16,050 um2
     - 50.9%, die 16,049.7 um2
     - 50.1%, die 16,049.7 um2
     - 51.4%, die 16,049.7 um2
     - 
     - 
     - 
   * - Channels between partitions
     - <= 12 um
     - 
     - 
     - 
     - 10.4 um and 10.8 um
     - the same
     - the same
   * - Routing layers
     - partition M1 to M6; top M1 to M7, every third M7 track free
     - M1 to M6
     - M1 to M6
     - M1 to M6
     - M1 to M7, reserved tracks free
     - the same (own check)
     - the same (own check)
   * - Scan
     - chains of at most 500 flops
     - 16 chains of 334 to 335
     - the same
     - the same
     - 11 core chains of 230 to 231, 1 ring chain of 210
     - the same
     - the same
   * - Size
     - about 116,000 placed cells, 36 SRAMs
     - 31,950 without taps
     - 30,611 without taps
     - 32,353 without taps
     - 21,218 without taps; 149,018 in all
     - 18,038 without taps; 140,482 in all
     - 17,629 without taps; 147,041 in all
   * - Sign-off verdict
     - SIGNOFF PASS at every level
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS

.. list-table:: Release aims, releases 1.0 to 1.2
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Aim
     - Release 1.1
     - 1.2 GHz grade (no aim)
   * - Hold buffers, whole block
     - 10,275
     - at most 5,000
     - 5,421 (4 x 396 + 3,837), missed
     - 8,403 (4 x 1,030 + 4,283)
   * - Placed cells without taps, whole block
     - 149,018
     - at most 140,000
     - 140,482, missed
     - 147,041
   * - Power at TT, whole block
     - 239.1 mW
     - no higher
     - 236.2 mW
     - 260.5 mW at 1.2 GHz
   * - of it: clock network
     - 10.86 mW
     - 
     - 11.29 mW
     - 12.82 mW
   * - of it: registers
     - 25.27 mW
     - 
     - 24.89 mW
     - 27.21 mW
   * - of it: logic
     - 27.16 mW
     - 
     - 24.21 mW
     - 28.92 mW
   * - of it: SRAMs
     - 175.83 mW
     - 
     - 175.83 mW
     - 191.52 mW
   * - Leakage at TT, whole block
     - 4.84 mW (4 x 1.05 + 0.63)
     - lower
     - 4.69 mW (4 x 1.04 + 0.52)
     - 4.69 mW (4 x 1.04 + 0.52)
   * - SLVT share, top / partition
     - 22.25% / 4.20%
     - no higher
     - 0.16% / 1.45%
     - 0 / 0.05%

The cell counts and power are from ``scripts/cell_budget.py`` on the final
netlists and from sign-off's power figure at TT on the bench's workload.

Releases 1.3 and 1.4
--------------------

These are the figures that the README gave for release 1.4 (e67e4c6),
moved here when release 1.5 took the README's table. Release 1.4 keeps the
layouts of release 1.3 (eec5b3c) byte for byte, so they are the figures of
both. They are from the whole sign-off runs ``partition_signoff_17`` and
``top_signoff_13`` (1.1 GHz) and ``partition_1200mhz_signoff_5`` and
``top_1200mhz_signoff_6`` (1.2 GHz), each recorded with ``--record``, and
from the project checks ``project_checks_9`` and
``project_checks_1200mhz_4`` on the same layouts (``release_4.rst``). The
release builds of 1.4 judged the same DEF and GDS files and matched every
recorded figure (``release_5.rst``).

.. list-table:: Targets against results, release 1.4 (layouts of release 1.3)
   :header-rows: 1

   * - Target (specification)
     - Limit
     - Partition 1.1 GHz
     - Top 1.1 GHz
     - Partition 1.2 GHz
     - Top 1.2 GHz
   * - Core clock, setup at SS (0.63 V, 100 C), 27 ps uncertainty, 5% OCV
     - 0.909 ns (grade: 0.833 ns), slack >= 0
     - +20.3 ps
     - +16.0 ps; +16.0 ps flat
     - +13.1 ps
     - +14.6 ps; +22.0 ps flat
   * - Hold at SS and FF, 8 ps uncertainty
     - slack >= 0
     - +12.9 ps (FF)
     - +16.7 ps (FF); +11.7 ps flat
     - +12.9 ps (FF)
     - +16.0 ps (FF); +4.6 ps flat
   * - Ring clock, scan shift
     - 4.0 ns, 10 ns
     - met in shift
     - met
     - met in shift
     - met
   * - Port register skew
     - 5% of the period: 45.45 ps (grade: 41.65 ps)
     - 19.3 ps
     - 28.9 ps
     - 15.6 ps
     - 25.0 ps
   * - Partition budgets, held by the boundary report at SS and FF
     - every group 10 ps inside
     - tightest: fill data 18.8 ps above its minimum at FF, credits 37.8 ps inside their maximum at SS
     -
     - tightest: fill data 33.0 ps above its minimum at FF, credits 75.6 ps inside their maximum at SS
     -
   * - Peak rate; rate with one fill every fourth cycle
     - >= 4.0; >= 3.7 samples per cycle
     - 4.000; 4.000 (bench, ``test=workload``)
     -
     - the same RTL and bench
     -
   * - Quad latency without fills or conflicts
     - <= 17 cycles
     - 16; 16 with fills
     -
     - 16; 16 with fills
     -
   * - Accuracy
     - bit-exact to the model, within 1 ulp of the exact sum
     - every bench result bit-exact; worst case 0.97 ulp
     -
     - the same
     -
   * - Cells outside the approved list
     - 0
     - 0
     - 0
     - 0
     - 0
   * - SLVT share of instances
     - <= 28%
     - 1.88% (581 cells)
     - 0.17% (33 cells)
     - 0 (no cell)
     - 0.04% (7 cells)
   * - Static IR drop
     - 3% together (1.0% partition, 2.0% top)
     - 0.43% (estimate)
     - 1.25% VDD, 1.43% VSS (estimate)
     - 0.47% (estimate)
     - 1.37% VDD, 1.57% VSS (estimate)
   * - Partition utilization and shape
     - 52%, about 1.4:1, die 15,900 to 16,050 um2
     - 50.5%, die 16,049.7 um2
     -
     - 51.6%, die 16,049.7 um2
     -
   * - Channels between partitions
     - <= 12 um
     -
     - 10.4 um and 10.8 um
     -
     - the same
   * - Routing layers
     - partition M1 to M6; top M1 to M7, every third M7 track free
     - M1 to M6
     - M1 to M7, reserved tracks free (own check)
     - M1 to M6
     - the same
   * - Scan
     - chains of at most 500 flops
     - 16 chains of 334 to 335
     - 11 core chains of 230 to 231, 1 ring chain of 210
     - the same
     - the same
   * - Logic cells, without taps and spares
     - about 116,000 in all, 36 SRAMs
     - 30,430
     - 19,112; 140,832 in all
     - 32,146
     - 17,561; 146,145 in all
   * - Spare cells and island ties
     - 1 to 2% of each level's cells
     - 440 and 20
     - 352 and 16
     - 440 and 20
     - 352 and 16
   * - Decap cells; capacitance (estimate)
     - the specification's plan (Decap)
     - 15,304; 59.1 pF
     - 11,695; 52.0 pF
     - 15,089; 57.1 pF
     - 11,240; 50.0 pF
   * - Filler cells
     -
     - 140,690
     - 567,872
     - 138,412
     - 573,445
   * - Sign-off verdict
     - SIGNOFF PASS at every level
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS

.. list-table:: Release 1.3 and 1.4 figures against the releases each grade replaced
   :header-rows: 1

   * - Figure
     - Release 1.1
     - 1.1 GHz, release 1.3
     - Release 1.2 (grade)
     - 1.2 GHz, release 1.3
   * - Hold buffers, whole block
     - 5,421 (4 x 396 + 3,837)
     - 7,263 (4 x 534 + 5,127)
     - 8,403 (4 x 1,030 + 4,283)
     - 8,143 (4 x 931 + 4,419)
   * - Logic cells without taps and spares, whole block
     - 140,482
     - 140,832
     - 147,041
     - 146,145
   * - Power at TT, whole block
     - 236.2 mW
     - 237.56 mW
     - 260.5 mW
     - 259.54 mW
   * - Leakage at TT, whole block
     - 4.69 mW
     - 4.70 mW (4 x 1.04 + 0.52)
     - 4.69 mW
     - 4.69 mW (4 x 1.04 + 0.53)

The cell counts are from ``scripts/cell_budget.py`` on the final netlists
and the power from sign-off's figure at TT on the bench's workload. Decap
and the spares add no timing path. The decap cells have no Liberty view in
the kit, so their leakage is in no power figure.

Closed in release 1.4, as the README listed it:

* The hand-off SDC are plain SDC for each level, mode and corner, resolved
  on the final layout so that every budget names the register that sign-off
  counted it from; they load without the sign-off installation and equal
  sign-off's reading, command by command and port by port (12 of 12 files at
  each grade).
* The hand-off Liberty views carry the leakage of each corner, the TT
  parasitics are in the folder, and a manifest ties every file to its
  commit, grade and the sign-off runs that passed its layouts.
* ``make handoff-check`` loads every file in fresh sessions as a new user
  would, and refuses broken copies; it failed release 1.3's hand-off on its
  constraints, manifest and TT parasitics, and passes release 1.4's
  (``runs/handoff_trial_1.rst``, design review rows 65 to 73).
* The integration notes give the hand-off table, the contents of the LEF and
  Liberty abstracts, how the constraints are derived and what the cluster
  must set to use them, and the manifest.
* The layout pictures are made only from layouts that the release's sign-off
  runs judged, and name those runs.
* Flat timing in shift mode reads the flop libraries without the clock
  gates' arc condition, as sign-off does, and fails on any untimed endpoint:
  before, the registers behind every clock gate dropped out of its shift
  sessions unseen (design review, row 74).

Open in release 1.4 and closed by release 1.5: the layouts keep clock tree
buffers that drive no load, where the clock plan moved the bank and return
SRAM clocks (one in each partition, four in the 1.1 GHz top, one in the
1.2 GHz top), on which the clock report now fails; and the 7,263 and 8,143
hold buffers of the block (run record *Hold buffer recovery*).
