Hold buffer recovery
====================

Release 1.5 lays both levels out again at both grades on the frozen RTL, to
take out the hold buffers that release 1.3's partition budgets and the top's
15 ps hold margin added. This record gives the counts by cause before and
after, the paths and report lines behind each change, the attempts that
failed, and what was not run.

All counts are from ``scripts/cell_budget.py`` on the final netlists
(``make cell-budget CHECK_STAGE=final``), grouped by the start and end of
each chain. The groups below gather its rows: *partition pins* are chains
that start at a partition output or end at a partition input, *input
ports* chains from a top input port to a port register.

Before: release 1.4 rebuilt
---------------------------

Release 1.4 (e67e4c6) was laid out again from a fresh clone, ``make
final-partition final-top`` at each grade, in the run ``hold_recovery_1``.
It gave the same counts as release 1.3's netlists: 534 in each partition
and 5,127 in the top at 1.1 GHz (7,263 in the block), 931 and 4,419 at
1.2 GHz (8,143).

After: this release's flow
--------------------------

The same targets on commit b73c5bf, on the layouts that the whole sign-off
runs ``partition_signoff_19`` and ``top_signoff_15`` (1.1 GHz) and
``partition_1200mhz_signoff_6`` and ``top_1200mhz_signoff_7`` (1.2 GHz)
passed.

.. list-table:: Hold buffers by cause, 1.1 GHz (release 1.4 rebuilt, then release 1.5)
   :header-rows: 1

   * - Level and cause
     - Release 1.4
     - Release 1.5
   * - Partition: fill pin registers (``fill_pin_texel``)
     - 182
     - 162
   * - Partition: scan inputs, from registers
     - 171
     - 181
   * - Partition: scan inputs, from ``scan_in``
     - 62
     - 54
   * - Partition: registers to output ports
     - 56
     - 90
   * - Partition: other
     - 63
     - 46
   * - **Partition, each copy**
     - **534**
     - **533**
   * - Top: input ports to their port registers (not part of this job)
     - 2,211
     - 2,401
   * - Top: partition pins
     - 887
     - 706
   * - Top: return buffer (staging, SRAM inputs, return registers)
     - 694
     - 26
   * - Top: pixel drive registers (``pix_data``)
     - 550
     - 170
   * - Top: fill unpack and broadcast
     - 319
     - 43
   * - Top: registers to output ports
     - 284
     - 363
   * - Top: scan inputs
     - 143
     - 47
   * - Top: other
     - 39
     - 28
   * - **Top**
     - **5,127**
     - **3,784**
   * - **Block (4 partitions and the top)**
     - **7,263**
     - **5,916** (target at most 6,000)

.. list-table:: Hold buffers by cause, 1.2 GHz (release 1.4 rebuilt, then release 1.5)
   :header-rows: 1

   * - Level and cause
     - Release 1.4
     - Release 1.5
   * - Partition: fill pin registers
     - 445
     - 253
   * - Partition: scan inputs, from registers
     - 207
     - 228
   * - Partition: scan inputs, from ``scan_in``
     - 77
     - 39
   * - Partition: registers to output ports
     - 56
     - 57
   * - Partition: other
     - 146
     - 77
   * - **Partition, each copy**
     - **931**
     - **654**
   * - Top: input ports to their port registers (not part of this job)
     - 2,495
     - 2,473
   * - Top: partition pins
     - 623
     - 621
   * - Top: return buffer
     - 511
     - 182
   * - Top: pixel drive registers
     - 339
     - 53
   * - Top: scan inputs
     - 197
     - 49
   * - Top: registers to output ports
     - 58
     - 173
   * - Top: fill unpack and broadcast
     - 58
     - 23
   * - Top: other
     - 138
     - 3
   * - **Top**
     - **4,419**
     - **3,577**
   * - **Block**
     - **8,143**
     - **6,193** (target at most 7,200)

Most of the top's saving is the ECO stage's recovery (below), which took
out 1,011 buffers at 1.1 GHz and 567 at 1.2 GHz, mainly on register to
register paths inside the top. The partition pins gained little: 887 to 706
at 1.1 GHz and 623 to 621 at 1.2 GHz, since the recovery leaves those paths
alone. The input port chains are 190 more at 1.1 GHz; they are the listed
item that this release does not touch, and their count moves with each top
layout. The chains from registers to output ports rose at both grades
(284 to 363, 58 to 173), since the top's tree is rebuilt with every layout
and the register that stands for the mean moved.

Why the partitions rose from 396 to 534
---------------------------------------

By the same counts on the final partition of each release at 1.1 GHz:
release 1.1 had 108 on the fill pin registers (minimum input delay 40 ps),
201 on scan inputs and 85 others. Release 1.3 had 182 on the fill pin
registers, whose minimum fell to 50 ps from the mean counted at the pin
rather than with the driving cell (22.6 ps later at SS and 8.6 ps at FF, so
the same figure asks more), 233 on scan inputs (171 from registers and 62
from ``scan_in``, whose minimum stayed 0 while the chain order changed with
the new layout), and 56 on the result output ports, which release 1.3's
output minimum of -30 ps made hold for 38 ps. The rest, about 63, are
inside the interpolator and the pixel queue, as before.

The changes and their reasons
-----------------------------

1. **Budgets from what each level gives** (``constraints/``, sign-off's
   port limits). Each minimum input delay is the top's earliest arrival at
   FF on release 1.4's layout less 15 ps (the boundary report's 10 ps and
   5 ps for a new top layout): at 1.1 GHz pixels 37, configuration 87, fill
   valid 55, fill data 53, reset 34, ``scan_in`` 11 ps. Each minimum output
   delay holds the pins until 20 ps before the partition's own earliest
   output at FF: results -35, credits -16, status -26 ps (at 1.2 GHz -29,
   -12 and -27 ps). Before, the budget views held the top to the budgets
   (results 38 ps, credits 8 ps, status 23 ps), not to what the partition
   gives (results 63.1 ps after the mean at 1.1 GHz and 57.2 ps at
   1.2 GHz, less the partition's 15 ps margin).
2. **Hold margin of the top, 15 to 10 ps** (``flow/settings_top.tcl``).
   Flat timing now counts the block's ports from the top's own reference
   register, through the top's hand-off constraints (commit f9fb60e), so
   the 82 ps between the mean over both levels' registers and the fill
   input registers' clock is gone. ``make hold-correlation`` on release
   1.4's layouts read the flow's hold at FF at most 9.6 ps better than
   sign-off's on the top (``u_fill_input.input_data[221]``; mean +0.9 ps,
   99th percentile +4.5 ps) and at most 4.5 ps on the partition.
3. **Budget views keep 5 ps of hold** (``flow/settings_partition.tcl``),
   for the flow's optimism at the partition pins: on the pins with under
   80 ps of slack the flow read hold up to 5.3 ps better than sign-off.
4. **Staging clock gates hoisted** (``clock_hoisted_pins``). The return
   buffer's staging gates take the same early clock as its SRAMs, two
   levels up, which took 219 hold buffers off the staging colour paths
   (498 to 279) in attempt 2.
5. **Hold buffer recovery in the ECO stage** (``flow/eco.tcl``). On the
   routed and extracted design each hold buffer is tried: it goes when the
   worst hold path through it keeps the hold margin plus 3 ps at SS and at
   FF without its delay. Paths from or to ports, SRAMs and partitions keep
   their buffers. The touched nets are routed again and the design is
   extracted again before the misses are read; the round then repairs only
   what misses. Logs: ``eco: 1237 hold buffers with more than 3.0 ps to
   spare``, ``eco: 1011 hold buffers taken out, 704 nets routed again``
   (1.1 GHz top); 625 and 567 (1.2 GHz top); 13 and 3 in the partitions.
6. **Setup floor of the routed top** (``eco_setup_target``, 10 ps). The
   first whole sign-off of the new 1.1 GHz top (``top_signoff_14``, after
   ``partition_signoff_18`` passed) failed on one path, -4.1 ps
   at SS, where the flow read +2.3 ps::

      fail setup/func/SS: -0.00409 ns (at least 0),
        u_reset_control.core_late_rst_n$_DFF_P_/QN to
        u_fill_input.credit_count[2][0]$_DFF_P_/D

   The path runs through ``load_slew9958`` (``BUFx2_ASAP7_75t_R``) into a
   25.7 fF net with a 206 ps slew, then five hold buffers before the
   counter. The flow's ECO round repaired setup only on a miss below 0.
   With the floor, the round repairs to 10 ps and the flow reads +33.2 ps.
7. **Detailed routing gate** (``route_setup_gate``, -20 to -40 ps). One
   fill broadcast net missed by 30.4 ps on the global routes with the new
   budgets, which the ECO stage mends on the routed nets.

Attempts
--------

Run in the session before this one, on a machine that was then replaced;
their logs went with it, and the figures are those noted at the time.

* Attempt 1, changes 1 to 3: 1.1 GHz partition 546, top 5,532 (about
  7,716 in the block); 1.2 GHz partition 657, top 4,205 (6,833).
* Attempt 2, with change 4: 1.1 GHz top 5,448 (about 7,632).
* Attempt 3a, recovery that also took buffers on port paths: 1.1 GHz top
  1,938, but the flow's hold at FF then missed by 0.9 ps on a port path
  after the next extraction, since the flow picks its reference register
  anew at each extraction. Not kept.
* Attempt 3b, ports excluded: 1.1 GHz partition 526 and top 4,096 (6,200);
  at 1.2 GHz a partition input (``u_partition0/pix_data[0]``) missed hold
  by 17.6 ps after extraction and the round padded 1,579 buffers back
  (top 5,517). Not kept.
* Attempt 3c, SRAM and partition paths excluded as well and a 3 ps guard:
  the release, above.

Views with leakage
------------------

The top's flow reads the leakage in the partition views in global
placement (``global_placement -timing_driven``), the first stage whose
result differed. The optimizer prices power as well as timing, and the
partitions' leakage raised the design's power as it sees it from 28.8 to
33.4 mW, which changed its threshold voltage choices (more SLVT). The
timer's slacks were identical, and the global route's setup moved from
+30.6 to -27.1 ps (57.7 ps) through those choices. Other placement seeds
closed with the leakage in. Since commit 7683bc5 the views carry the
leakage, written in the views step, and this release's tops are laid out
on them, so the Liberty handed to the cluster is the one the top was
closed with.

Power
-----

Sign-off's power figure of the top counts each partition copy with its own
run's power and adds the top's own analysis, which now also reads the
partitions' leakage from their views: 4.172 mW in the top's instance table
(``power/instances.tsv``) at 1.1 GHz. Release 1.4's views carried no
leakage, so its figure held that leakage once. The first whole sign-off of
the 1.1 GHz top (``top_signoff_14``) read 241.03 mW; without the repeated leakage that is
236.86 mW, against release 1.4's 237.56 mW. ``top_signoff_15`` read the
same, and the 1.2 GHz figures are in the README, from
``top_1200mhz_signoff_7``.

Not run
-------

* The reviewer's findings are in the design review (rows 75 to 77); the
  review read the budget change and worked paths at both grades, it did not
  run sign-off.
* No other placement seed or margin was tried.
