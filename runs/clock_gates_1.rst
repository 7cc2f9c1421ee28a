Clock gate rules in the testbench
=================================

Before this change the mutant draws left one survivor at each level:

.. code-block:: text

   partition: rtl/common/clock_gate.sv:9: u_interpolator.stage_valid[10] stuck at 1 at pin ENA of
              u_interpolator.u_channel_blue.g_stage_gate[11].u_gate.u_icg
   top:       rtl/top/stall_counters.sv:111: u_ring_unit.u_stall_counters.snapshot_ack stuck at 0 in
              'snapshot_ack <= !snapshot_ack;', in the logic of u_ring_unit.u_stall_counters.snapshot_ack

With the blue channel's enable held high, its result register reloads every
cycle from a stage 10 that holds its last pixel, so it takes the same value
again and no port changes. The top's mutant sits on the hold branch of the
acknowledge toggle (the synthesized register takes 0 where it should keep its
value), so the acknowledge falls back one cycle after each answer and the
core side answers every other cycle for as long as the request stands. The
ring side still lands the copy, and the copy holds counts of a core edge
between the command and ``snapshot_ready``, as the interface allows, so no
port shows it either. Both faults cost power in a clock gate that opens when
it should not.

The specification now states when each of the 58 gates (48 in a partition, 10
in the top) is open, under Scan and clock gating, Clock gate enables, and the
testbench checks every gate against that rule at every core edge outside
reset and shift:

* A probe bound into the kit clock gate cell (``ICGx2_ASAP7_75t_R``, the cell
  that ``rtl/common/clock_gate.sv`` places) records the enable at its pin.
* The testbench follows each pixel through the crossbar, interpolator and
  channel gates of its partition and the return staging gates, and checks
  the request and fill gates against its own handshakes. These rules read
  only gate pins, so they also run on the flattened design of the mutant
  runs.
* The queue, fill buffer, crossbar slot, return output, skid, hold and ring
  counter gates are checked by small checkers bound into their modules, which
  exist only in the RTL hierarchy.
* The snapshot hold gate is also counted from its pin against the ring
  traffic: one open cycle for each snapshot between the command and the
  status read that sees ``snapshot_ready``, and none from that read to the
  next command. Windows with a reset inside, or with a command that came
  while a copy was under way, are not judged.

Every run prints how many gates it probed and checked and how many snapshot
windows it judged. It fails when a probed gate of the testbench's own rules,
or any gate of a partition that has one gate probed, was never checked.

Where the rules run
-------------------

The sign-off gate-level runs write every cell of a netlist inline, so no probe
binds to a gate inside a netlist, and the first version of the checks failed
there: a rule that followed an unprobed gate read it as 0 and the return
staging gate was flagged (``enable 1 where its rule gives 0``, all 24 runs of
the partition). A rule is now set only where the gate it follows was probed,
and the bound checkers start only after their reset has been seen low, since
the gate-level runs start from random and all-ones states. The top's netlist
names its partition instances ``u_u_partitionN``; the probe key drops the
doubled prefix, so the partitions' RTL gates under the top's netlist are
checked by the testbench's rules.

.. list-table:: What the runs printed (``signoff run ... --only bench,gatesim,mutants``)
   :header-rows: 1

   * - Run
     - Gates probed
     - Gates checked
     - Snapshot windows judged
   * - RTL bench, both levels (12 of the runs that reach the end)
     - 202
     - 202
     - 1 to 9 a run
   * - Gate level, partition netlists (synthesis and final) under the top's RTL
     - 10 (the top's own)
     - 6 (the return staging gates follow partition gates that are inline)
     - 1 to 9 a run
   * - Gate level, top netlists (synthesis and final) over the partitions' RTL
     - 192 (the partitions' gates)
     - 192
     - 0 (the hold gate is inline)

Bad inputs
----------

Two copies of the repository outside it, each with one change, were run with
``signoff run signoff/texture_filter.toml --only bench``:

.. code-block:: text

   interpolator.sv, stage 11 gate enable tied high (.enable (n == 11 ? 1'b1 : stage_load[n])):
   FAIL  bench  ... BENCH FAIL clock gate u_partition0.u_interpolator.g_stage_gate[11].u_gate:
                    enable 1 where its rule gives 0 (test core_reset, seed 1, core cycle 77, ...)

   return_buffer.sv, skid gate enable tied high (.enable (1'b1)):
   FAIL  bench  ... BENCH FAIL clock gate u_return_buffer.u_skid_gate:
                    enable 1 where its rule gives 0 (test core_reset, seed 1, core cycle 77, ...)

The snapshot window check was seen failing on the top's mutant 15 itself:

.. code-block:: text

   BENCH FAIL clock gate u_ring_unit.u_stall_counters.u_hold_gate: open in 23 core cycles for one
   snapshot, where its rule gives 1 (test accuracy, seed 1, core cycle 1111, ring cycle 253, 1011000 ps)

The other gates' checks were not each shown failing on a bad input of their
own.

Sign-off runs
-------------

.. code-block:: text

   filter_partition  --only bench,gatesim,mutants
   PASS  bench        15 of 15 items passed
   PASS  mutants      2 of 2 items passed, 160 s
         all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
         control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   PASS  gatesim      24 of 24 items passed, 164 s

   texture_filter  --only bench,mutants, then --only gatesim
   PASS  bench        16 of 16 items passed, 63 s
   PASS  mutants      2 of 2 items passed, 187 s
         all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
         control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
   PASS  gatesim      24 of 24 items passed, 104 s

.. list-table::
   :header-rows: 1

   * - Level
     - Mutants caught before
     - Mutants caught after
     - Caught by
   * - Partition
     - 29 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - mutant 9: the blue channel's stage 11 gate rule (test accuracy)
   * - Top
     - 29 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - mutant 15: the snapshot hold gate window (test accuracy)

Core reset at the second edge
-----------------------------

The testbench's reset rule allows the ports to fall at the second or the
third edge of a core reset (edge 1 is the first that samples ``core_rst_n``
low), and only the third was ever seen. The second cannot be reached with
this RTL in functional mode. The port registers are cleared synchronously by
the output of the second synchronizer stage, which first reads low after
edge 2, so they fall at edge 3 at the earliest however the pulse is placed.
Only ``scan_mode``, which bypasses the synchronizer, would clear them sooner.
The branch therefore stays unexercised, and the interface note's "second or
third edge" allows a case that the design does not produce.

Limits
------

* The probe binds to ``ICGx2_ASAP7_75t_R`` by name. The RTL places only that
  cell; the final netlists' resized gates are never probed, since the
  gate-level runs write cells inline in any case.
* The ring counter gate's rule also holds in every cycle of the ring logic
  reset; that part is not checked, as no rule runs inside a reset.
* The top's bench runs take 41 s together, over the 40 s that the sign-off
  command names as the point where gate-level and mutant runs get slow.
