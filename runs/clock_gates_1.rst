Clock gate rules in the testbench
=================================

The mutant draws leave one survivor at each level:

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

The rule and the check
----------------------

The specification now states when each of the 58 gates (48 in a partition, 10
in the top) is open (Scan and clock gating, Clock gate enables), and the
testbench checks every gate against that rule at every core edge outside
reset and shift:

* A probe bound into the kit clock gate cell (``ICGx2_ASAP7_75t_R``, the cell
  that ``rtl/common/clock_gate.sv`` places) records the enable at its pin.
* The testbench follows each pixel through the crossbar, interpolator and
  channel gates of its partition and the return staging gates, and checks
  the request and fill gates against its own handshakes.
* The queue, fill buffer, crossbar slot, return output, skid, hold and ring
  counter gates are checked by small checkers bound into their modules.
* The snapshot hold gate is also counted from its pin against the ring
  traffic: one open cycle for each snapshot between the command and the
  status read that sees ``snapshot_ready``, and none from that read to the
  next command. Windows with a reset inside, or with a command that came
  while a copy was under way, are not judged.

Each run prints how many gates it probed and checked and how many snapshot
windows it judged, and fails when a gate of the testbench's rules or a probed
gate was never checked, or no window was judged.

Why it is a check of its own
----------------------------

The first version bound the probes and checkers from the sign-off bench.
Its first gate-level runs failed (below); once mended, its bench, gate-level
and mutant runs passed, and the mutant draws caught both faults (30 of 30 at
both levels). The whole partition run with the release bars then failed the
design check:

.. code-block:: text

   FAIL  design  13 of 14 items passed
         fail bench/inside: 7 places where the bench reaches inside the design:
              tb/tfu_tb.sv:2677 bind ICGx2_ASAP7_75t_R, tb/tfu_tb.sv:2678 bind pixel_queue, ...

The sign-off bench may not reach inside the design. The probes, the checkers
and their ``bind`` lines moved to ``tb/clock_gate_probes.sv``, which the
sign-off bench does not list, and ``make clock-gate-check`` builds the
testbench with it (in the simulator's Verilator mode, with the sign-off
bench's options and the project's own clock gate model) and runs every run
of the bench's list on the RTL. The sign-off bench keeps the rule code, binds
no probe, and prints that it checked no gate. The sign-off mutant runs use
the sign-off bench, so both mutants survive there again, as the runs below
show; they are caught by the white-box check, not by sign-off.

The first version's gate-level runs had shown that the sign-off gate-level
simulator writes every cell of a netlist inline, so a probe cannot bind to a
gate in a netlist at all: a rule that followed an unprobed gate read it as 0
and flagged the return staging gate in all 24 gate-level runs of the
partition. Rules are now set only where the gate they follow was probed.

Runs
----

``make clock-gate-check``, all twelve runs of the bench's list:

.. code-block:: text

   clock_gate_check: pass +test=workload +seed=1: clock gates: 202 probed, 202 checked against their rule, 1 windows of the snapshot hold gate judged
   clock_gate_check: pass +test=conflict +seed=1: clock gates: 202 probed, 202 checked against their rule, 3 windows of the snapshot hold gate judged
   clock_gate_check: pass +test=core_reset +seed=1: clock gates: 202 probed, 202 checked against their rule, 9 windows of the snapshot hold gate judged
   clock_gate_check: pass +test=ring_config +seed=1: clock gates: 202 probed, 202 checked against their rule, 5 windows of the snapshot hold gate judged
   (and eight more, each 202 of 202)

``make clock-gate-check-cases``, three patches of ``tests/cases/`` on a copy
of the RTL. Each names in an ``Expect`` line the rule that must fire, and the
case passes only when the first clock gate failure of the run is that rule:

.. code-block:: text

   clock_gate_check refused clock_gate_blue_stage11_open: BENCH FAIL clock gate
     u_partition0.u_interpolator.u_channel_blue.g_stage_gate[11].u_gate: enable 1 where its rule gives 0
     (test workload, seed 1, core cycle 77, ring cycle 17, 70070 ps)
   clock_gate_check refused clock_gate_stage11_open: BENCH FAIL clock gate
     u_partition0.u_interpolator.g_stage_gate[11].u_gate: enable 1 where its rule gives 0
     (test workload, seed 1, core cycle 77, ring cycle 17, 70070 ps)
   clock_gate_check refused snapshot_ack_falls_back: BENCH FAIL clock gate
     u_ring_unit.u_stall_counters.u_hold_gate: open in 23 core cycles for one snapshot, where
     its rule gives 1 (test workload, seed 1, core cycle 4465, ring cycle 1016, 4063300 ps)

The blue channel patch holds the enable of the partition's survivor open, and
the acknowledge patch is the top's survivor written as RTL; the interpolator
patch shows the stage chain rule. The other gates' checks were not each
shown failing on a bad input of their own; with the bound version, a skid
gate enable tied high also failed (``u_return_buffer.u_skid_gate: enable 1
where its rule gives 0``).

Sign-off runs of the final bench
--------------------------------

``signoff run signoff/filter_partition.toml --only design,bench,gatesim,mutants``
and the same for ``texture_filter``:

.. code-block:: text

   filter_partition
   PASS  design       14 of 14 items passed
   PASS  bench        15 of 15 items passed
   PASS  mutants      2 of 2 items passed
         all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
         control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
         note: survivor 9 (all): rtl/common/clock_gate.sv:9: u_interpolator.stage_valid[10] stuck at 1 at pin ENA of
               u_interpolator.u_channel_blue.g_stage_gate[11].u_gate.u_icg
   PASS  gatesim      24 of 24 items passed

   texture_filter
   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
         all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
         control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
         note: survivor 15 (all): rtl/top/stall_counters.sv:111: u_ring_unit.u_stall_counters.snapshot_ack stuck at 0 ...

Each sign-off bench run prints ``clock gates: no probe bound (sign-off bench,
ports only); the rules run in make clock-gate-check``. The mutant result is
kept as it came out: 29 of 30 and 20 of 20 at each level, within the bars of
26 and 14.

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

* The clock gate rules run on the RTL only. Gate-level runs cannot probe a
  gate, and the sign-off bench and its mutant runs do not hold the probes.
* The module checkers rebuild their rules from the same signals that drive
  the enables (``answer``, ``snapshot_land``, the return buffer's
  ``output_free``, ``read_pending`` and ``skid_valid``, the queue and fill
  buffer state), so a fault in those signals moves the rule with the enable.
  The hold gate's checker compares ``answer`` with itself and cannot fail;
  its real check is the snapshot window count from the ring traffic.
* The interpolator and channel gates follow other gates, so the stage chain
  rests on the crossbar gate's checker in ``bank_arbiter``.
* No gate is checked in the first 16 core edges after ``core_rst_n`` rises,
  though the logic reset ends 4 to 10 edges after it.
* The ring counter gate's rule and enable are written at the ring clock's
  rising edge and judged at the core clock's falling edge. Where the two
  edges fall at the same time, the order of the two is the simulator's, which
  could give a false failure, not a false pass; none was seen.
* The probe binds to ``ICGx2_ASAP7_75t_R`` by name, the only clock gate cell
  that the RTL places.
* The ring counter gate's rule also holds in every cycle of the ring logic
  reset; that part is not checked, as no rule runs inside a reset.
