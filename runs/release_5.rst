Release 1.4
===========

Release 1.4 makes the hand-off of both grades usable as delivered and keeps
the layouts of release 1.3. What the hand-off trial found and how each
finding was fixed is in the run record *Hand-off trial*. This record gives
the release builds.

Release builds
--------------

Each build is a fresh clone of the release commit with the locked limits
and testbench beside it, running ``make signoff SIGNOFF_ARGS=--release``
(``GRADE=1200mhz`` for the grade) on eight threads. ``make signoff`` now has
six steps: the layouts, the whole sign-off of each level, the project
checks, the hand-off and the hand-off check.

``release_5``, commit 91d2341, 1.1 GHz
   6 of 6 steps passed in 33 minutes. The grade's build was stopped at its
   partition sign-off, because the project's flat timing was then found to
   leave the registers behind the clock gates out of its shift sessions
   (design review, row 74). The fix made a new release commit.

``release_5``, commit e67e4c6, 1.1 GHz
   6 of 6 steps passed in 33 minutes::

      PASS layout
      PASS filter_partition
      PASS texture_filter
      PASS project_checks
      PASS handoff
      PASS handoff_check
      6 passed, 0 failed

``release_5``, commit e67e4c6, 1.2 GHz
   6 of 6 steps passed in 34 minutes, in the same order.

.. list-table:: Release builds of e67e4c6 against the release 1.3 runs
   :header-rows: 1

   * - Figure
     - 1.1 GHz
     - 1.2 GHz
   * - Partition: verdict, setup, hold (FF)
     - SIGNOFF PASS, +20.3 ps, +12.9 ps (as ``partition_signoff_17``)
     - SIGNOFF PASS, +13.1 ps, +12.9 ps (as ``partition_1200mhz_signoff_5``)
   * - Top: verdict, setup, hold (FF)
     - SIGNOFF PASS, +16.0 ps, +16.7 ps (as ``top_signoff_13``)
     - SIGNOFF PASS, +14.6 ps, +16.0 ps (as ``top_1200mhz_signoff_6``)
   * - Release bars, lock, record
     - release true, lock 3 of 3, record 19 of 19 and 20 of 20
     - release true, lock 3 of 3, record 19 of 19 and 20 of 20
   * - Final DEF and GDS, partition
     - ``d7c1222c``, ``180f98f1``, as release 1.3
     - ``f3cf50b4``, ``5c41333d``, as release 1.3
   * - Final DEF and GDS, top
     - ``35b7ee6f``, ``282bc42a``, as release 1.3
     - ``2a6517fa``, ``bde0a0b8``, as release 1.3
   * - Flat timing, 0 unconstrained endpoints in every session
     - func setup +16.0 ps, hold +11.7 ps (FF); shift hold +11.7 ps (FF)
     - func setup +22.0 ps, hold +4.6 ps (FF); shift hold +4.6 ps (FF)
   * - Hand-off check
     - 32 of 32 loads, 12 of 12 SDC equal to sign-off's reading
     - 32 of 32 loads, 12 of 12 SDC equal to sign-off's reading
   * - Hand-off leakage, partition and block at TT
     - 1.043 mW and 4.692 mW
     - 1.042 mW and 4.690 mW

With the registers behind the clock gates now in its shift sessions, flat
timing's shift hold at FF reads +11.7 ps at 1.1 GHz (+14.4 ps before) and
+4.6 ps at 1.2 GHz (+8.1 ps before), the same as functional mode, and its
shift hold at SS at 1.2 GHz +26.7 ps (+30.5 ps before). These are the
project's own figures, not sign-off's. No recorded figure moved, so ``runs/signoff.csv`` is as release 1.3 left
it. The manifests name commit ``e67e4c60292b`` and the release runs'
reports, with release true.

Not run
-------

* The hand-off was not loaded in the cluster's own tools, which we do not
  know, and it was not used to time the block a second time.
* Releases 1.0 to 1.3 were not rebuilt for this release. Their commits,
  records and the README's table of releases are unchanged.
