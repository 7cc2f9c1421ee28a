Rate and latency with forced fills
==================================

The rate with one fill every four cycles and the largest latency with fills
had been measured on the RTL only by the ``workload`` run, whose footprints
move to new bank columns every quad. No fill is ever forced there, so it
reads 4.000 samples per cycle and 16 cycles whatever a forced fill costs.
Every forced-fill figure in the documents came from the cycle model, which
was timed differently from the RTL and read at one seed. This run measures
those figures on the RTL, times the model as the RTL, derives the latency
bound, and lists what misses the specification.

Testbench
---------

The one-partition run became ``test=forced_fills``. It offers one fill every
fourth cycle while every footprint stays on bank columns 1 and 2 and its
rows move, so that every fill is forced, with fills on one partition, on two
and three partitions in turn, and on any partition. Sign-off's bench build
of the top ran it at seed 1, and the same binary at seeds 2 to 5:

.. list-table:: ``test=forced_fills`` on the RTL, 1.1 GHz period
   :header-rows: 1

   * - Figure
     - Seed 1
     - Seeds 2 to 5
   * - ``one_partition_samples_per_cycle``
     - 3.274 (0.182 fills per cycle)
     - 3.274 (0.182)
   * - ``two_partition_samples_per_cycle``
     - 3.500 (0.250)
     - 3.500 (0.250)
   * - ``three_partition_samples_per_cycle``
     - 3.668 (0.250)
     - 3.668 (0.250)
   * - ``forced_fill_samples_per_cycle``, any partition
     - 3.729 (0.247)
     - 3.703, 3.715, 3.731, 3.724 (0.245 to 0.249)
   * - ``forced_fill_latency_max_cycles``
     - 27
     - 27 at every seed

Every result was bit-exact and every run ended with BENCH PASS. The top's
limits now hold ``bench_forced_fill_samples_per_cycle`` to at least 3.7,
which seed 1 meets by 0.029 and seed 2 by 0.003.

Cycle model
-----------

The model disagreed with the RTL by 0.03 on the one-partition rate (3.238
against 3.274) and by one cycle on the largest latency (26 against 27). A
copy of the bench that printed each partition's grant, forced cycle and
credit at every edge (not kept) showed two timing errors in the model:

* The credit. A forced cycle at edge 385 lost the grant, the credit pulse
  was low from 385 to 386, and ``req_ready`` was low from 386 to 387, so the
  top uses a credit for an acceptance two edges after the grant, not three.
  The partition registers the pulse and the top's counter and ready use it
  at once. The specification's credit loop said six edges, and the plan's
  five was right.
* The fill. The fill buffer allocates an entry one edge after the fill pin
  register and forces the fill after 16 cycles in the buffer. The model
  wrote from the pin register and forced 16 edges after it. The model also
  granted a pixel in a forced cycle when it read none of the fill's banks,
  which the RTL never does.

With those corrected the model gives the RTL's figures:

.. list-table:: Model before and after, against the RTL (seed 1)
   :header-rows: 1

   * - Traffic, every fill forced
     - Model before
     - Model after
     - RTL
   * - One partition: samples, fills per cycle
     - 3.238, 0.190
     - 3.272, 0.182
     - 3.274, 0.182
   * - Two partitions in turn
     - not modelled
     - 3.500
     - 3.500
   * - Three partitions in turn
     - not modelled
     - 3.666
     - 3.668
   * - Random partitions
     - 3.716
     - 3.720
     - 3.703 to 3.731
   * - Largest latency
     - 26
     - 27
     - 27

``python3 scripts/throughput_model.py`` (100,000 cycles, 1 min 28 s) printed
the tables of the specification's Throughput and passed:

.. code-block:: text

   random partitions, columns never change          3.720  0.250  20.7  21456  23  27
   two partitions in turn, columns never change     3.500  0.250  22.0  24995  24  25
   At most 17 quads accepted and not yet taken, 100000 cycles, seed 1
   random partitions, columns held 64 quads  3.697  0.250  21
   random partitions, columns never change   3.685  0.250  21
   Largest latency over seeds 1 to 5, 100000 cycles, bound 27
   PASS: 4.0 samples per cycle without fills, at least 3.7 with fills to random partitions, latency at most 27 cycles

The check was seen to fail on bad inputs. With ``--queue-depth 6`` it
printed ``FAIL: random partitions, columns held 64 quads: 3.678 samples per
cycle`` and the same for fixed columns at 3.666, and with
``--queue-depth 16`` ``FAIL: two partitions in turn, columns never change:
latency 30 cycles, above the bound of 27``, both with exit status 1.

Latency bound
-------------

The bound of 27 cycles (specification, Latency with fills) comes from the
sizes: a pixel finds at most 11 older pixels holding credits, the four edges
before its first grant return at least four of them unless they are forced,
and each of the four fill entries is forced at most once while it waits,
since a new fill in a freed entry is forced 22 edges later at the earliest.
So 16 + 7 + 4 = 27. The RTL reaches it at every seed and the model never
passes it. It holds only without bank conflicts and without a fill that
waits for an older pixel of its own bank and row. Neither case was run
against the bound.

What misses the specification
-----------------------------

With every fill forced, a partition that takes a share *s* of the fills
loses *s* / 4 of its read cycles, and the block gives about 4 - *s* samples
per cycle for the largest share. 3.7 therefore holds up to a 30% share.

.. list-table::
   :header-rows: 1

   * - Miss
     - Figure
     - Limit
     - Where measured
   * - Fills on one partition
     - 3.274 samples per cycle
     - 3.7
     - ``test=forced_fills``
   * - Fills on two partitions in turn
     - 3.500
     - 3.7
     - ``test=forced_fills``
   * - Fills on three partitions in turn
     - 3.668
     - 3.7
     - ``test=forced_fills``
   * - Largest latency with forced fills
     - 27 cycles
     - 17
     - ``test=forced_fills``, the bound
   * - Fills to random partitions, at most 17 quads out
     - 3.685 (columns never change), 3.697 (held 64 quads)
     - 3.7
     - cycle model only

No change of the arbiter was tried. Two partitions in turn cannot reach 3.7
with single-port banks while the footprints keep their columns, since each
forced fill needs a cycle in which its partition reads none of its banks.
The five misses stand in ``signoff/pending`` under keys of the project's
own, since no sign-off check measures them, and in the specification's Known
limits. The 17-quad case is not in the testbench, because its request
driver cannot see the take at the coming edge.

Sign-off with the new testbench
-------------------------------

``make signoff SIGNOFF_ARGS=--record`` and the same with ``GRADE=1200mhz``
ran one after the other in a fresh clone of bb506f9, the commit that
brought the testbench and the new limit, with an empty build folder. Both passed all six steps, and
the layouts came out byte for byte as those of release 1.5 that
``release_6`` judged:

.. list-table::
   :header-rows: 1

   * - Grade
     - Runs
     - Steps, minutes
     - DEF and GDS, SHA-256 (first 8), partition and top
   * - 1.1 GHz
     - ``partition_signoff_20``, ``top_signoff_16``, ``project_checks_11``
     - 6 of 6, 39
     - 393596c2 and 13eabda0, 31b589c1 and 02f2fb5b
   * - 1.2 GHz
     - ``partition_1200mhz_signoff_7``, ``top_1200mhz_signoff_8``, ``project_checks_1200mhz_6``
     - 6 of 6, 37
     - 8d902db2 and c9c2b4ce, eef7b13e and 5aa0f495

.. code-block:: text

   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       26 figures were written to runs/signoff.csv, not compared
   figures: ... bench_forced_fill_samples_per_cycle=3.729 bench_forced_fill_latency_max_cycles=27 ...
   SIGNOFF PASS texture_filter: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: bench_peak_samples_per_cycle=4 ... bench_one_partition_samples_per_cycle=3.273 ... (1.2 GHz top)
   SIGNOFF PASS texture_filter_1200mhz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every figure that the record held before is unchanged, and the bench
figures of the new run were added to ``runs/signoff.csv``. These runs also
gave the hand-off figures that the integration notes now carry for
release 1.5: the clock report, the view check, the IR drop, the power by
group, the reference registers of the hand-off constraints and the decap
counts.
