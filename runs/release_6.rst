Release 1.5
===========

Release 1.5 takes out hold buffers at their causes on the frozen RTL and
lays both levels out again at both grades. How each cause was found and
fixed, with the failed attempts, is in the run record *Hold buffer
recovery*. This record gives the release builds.

Release builds
--------------

Each build is a fresh clone of the release commit c5b7faf with the locked
limits and testbench beside it, on a machine with an empty build folder,
running ``make signoff SIGNOFF_ARGS=--release`` and then, in the same
clone, ``make signoff GRADE=1200mhz SIGNOFF_ARGS=--release``, one after
the other. ``make signoff`` has six steps: the layouts of both levels from
RTL, the whole sign-off of each level, the project checks, the hand-off and
the hand-off check. The flow runs on eight threads.

``release_6``, commit c5b7faf, 1.1 GHz
   6 of 6 steps passed in 37.5 minutes::

      PASS layout
      PASS filter_partition
      PASS texture_filter
      PASS project_checks
      PASS handoff
      PASS handoff_check
      6 passed, 0 failed

``release_6``, commit c5b7faf, 1.2 GHz
   6 of 6 steps passed in 34.2 minutes, in the same order.

The layouts of release 1.5 were signed off first with ``--record`` on
b73c5bf (``partition_signoff_19``, ``top_signoff_15`` and
``partition_1200mhz_signoff_6``, ``top_1200mhz_signoff_7``), since
sign-off refuses ``--release`` and ``--record`` together. The commits from
b73c5bf to c5b7faf change only ``runs/``, ``doc/`` and the README, so the
release builds lay out the same inputs. The hashes of the record runs'
DEF and GDS were not kept (that machine was replaced), so the release
builds are compared with the record by their figures: every recorded
figure is within sign-off's record tolerance, and each figure in the table
below equals the record run's to the digit given.

.. list-table:: Release builds of c5b7faf against the release 1.5 record runs
   :header-rows: 1

   * - Figure
     - 1.1 GHz
     - 1.2 GHz
   * - Partition: verdict, setup (SS), hold (FF)
     - SIGNOFF PASS, +22.0 ps, +12.1 ps (as ``partition_signoff_19``)
     - SIGNOFF PASS, +22.8 ps, +12.3 ps (as ``partition_1200mhz_signoff_6``)
   * - Top: verdict, setup (SS), hold (FF)
     - SIGNOFF PASS, +31.4 ps, +9.0 ps (as ``top_signoff_15``)
     - SIGNOFF PASS, +28.7 ps, +3.3 ps (as ``top_1200mhz_signoff_7``)
   * - Release bars, lock, record
     - release true, lock 3 of 3, record 19 of 19 and 20 of 20
     - release true, lock 3 of 3, record 19 of 19 and 20 of 20
   * - Final DEF and GDS, partition (SHA-256, first eight digits)
     - ``393596c2``, ``13eabda0``
     - ``8d902db2``, ``c9c2b4ce``
   * - Final DEF and GDS, top
     - ``31b589c1``, ``02f2fb5b``
     - ``eef7b13e``, ``5aa0f495``
   * - Flat timing, 0 unconstrained endpoints in every session
     - func setup +22.8 ps, hold +9.0 ps (FF); shift hold +9.0 ps (FF)
     - func setup +22.8 ps, hold +3.3 ps (FF); shift hold +3.3 ps (FF)
   * - Refused bad input of flat timing (fill data 60 ps early)
     - hold -38.5 ps, refused
     - hold -27.3 ps, refused
   * - Boundary report, ``func``, tightest groups
     - fill data 20.2 ps above its minimum at FF; results 57.4 ps inside their maximum at SS
     - pixels 15.8 ps above their minimum at FF; fill data 93.6 ps inside their maximum at SS
   * - Clock report
     - 0 tree buffers without a load at both levels, SS and FF
     - 0 tree buffers without a load at both levels, SS and FF
   * - Hold buffers (``scripts/cell_budget.py``)
     - 4 x 533 + 3,784 = 5,916
     - 4 x 654 + 3,577 = 6,193
   * - Power at TT on the bench's workload, sign-off's figure
     - 49.79 mW (partition), 241.03 mW (top)
     - 54.60 mW (partition), 263.67 mW (top)
   * - Hand-off check
     - 0 of 32 checks failed, 12 of 12 SDC equal to sign-off's reading
     - 0 of 32 checks failed, 12 of 12 SDC equal to sign-off's reading
   * - Hand-off leakage, partition and block at TT
     - 1.043 mW and 4.692 mW
     - 1.041 mW and 4.688 mW

The manifests name commit ``c5b7fafff973`` and the release runs' reports,
with release true. The record runs' figures stay in ``runs/signoff.csv``
as they were written on b73c5bf; the release builds changed none of them.

Not run
-------

* The hand-off was not loaded in the cluster's own tools, which we do not
  know.
* Releases 1.0 to 1.4 were not rebuilt for this release. Their commits,
  records and the README's table of releases are unchanged.
