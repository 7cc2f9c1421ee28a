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
