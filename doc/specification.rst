Texture filter pipe specification
=================================

The texture filter pipe sits in each texture unit between the texture address
unit and the shader core. It takes one pixel quad per core clock, reads the
four texels of each pixel's bilinear footprint from its own texel store,
filters red, green and blue in a block-floating-point datapath and returns one
FP16 RGBA quad per core clock. Texels arrive from the L2 return as packed
RGB9E5 or R11G11B10 sectors and are unpacked once, on their way into the
store. We build it in ASAP7 at 1.1 GHz as four identical hardened filter
partitions under a top that owns the ports, the fill unpack, the return
buffer and the configuration ring.

What is seen at the ports and at the ring registers is given in the
*Texture filter pipe interface* note, which this specification does not
repeat. Where the two differ, the interface note is binding and this note is
wrong.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module and sign-off name
     - Own cells (estimate)
     - Macros
   * - Top
     - ``texture_filter``
     - 16,000
     - 4 ``fakeregfile_64x64``, 4 ``filter_partition``
   * - Partition
     - ``filter_partition``
     - 25,000
     - 8 ``fakeram7_128x64``

The plan counted about 116,000 placed cells and 36 SRAM macros. The built
block places more (Cell budget, Known limits).

* The partitions are ``u_partition0`` to ``u_partition3``. One hard macro is
  placed four times, every instance in R0. Partition ``p`` filters pixel ``p``
  of every quad from its own copy of the texels, so the steering in the top is
  a fixed route from pixel lane to partition.
* The sizing parameter is ``TEXEL_LANES``, the texel products that each
  channel forms per cycle. We build it at 4. The throughput target of four
  samples per cycle needs four lanes, because at 2 a pixel takes two passes
  through the multipliers and the rate halves. The RTL is built for four
  lanes only: the interpolator stops elaboration at any other value.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - func
     - shift
     - Drives
   * - ``core_clk``
     - ``core_clk`` (north)
     - 0.909 ns
     - 10 ns
     - Everything but the ring side, including the core copy of the
       configuration and the four stall counters.
   * - ``ring_clk``
     - ``ring_clk`` (east)
     - 4.0 ns
     - 10 ns
     - Ring node, ring registers, counter snapshot registers.

* The two clocks are asynchronous. Uncertainty is 27 ps for setup and 8 ps for
  hold. Setup is timed at SS (0.63 V, 100 C), hold at SS and at FF, with 5%
  OCV.
* The modes are ``func`` and ``shift``. In ``shift`` both ``scan_en`` and
  ``scan_mode`` are 1 and both clocks run at 100 MHz. No scan chain mixes the
  two clocks.
* Every crossing between the clocks carries either a single synchronized bit
  or a bus that is held stable while a synchronized toggle announces it. The
  crossings are the ``control`` update from ring to core, the configuration
  request from core to ring after a core reset, and the counter snapshot from
  core to ring. Synchronizers sit behind the ``sync_2ff`` wrapper.

Resets
~~~~~~

``core_rst_n`` and ``ring_rst_n`` are asynchronous and active low. Each goes
through its own two-stage synchronizer in the top, for assertion as well as
release. ASAP7 scan flops have no reset pin, so every control register uses
the synchronized reset synchronously, and datapath registers are not reset.

* The ready and valid port registers of a domain (``req_ready``,
  ``fill_ready`` and ``ret_valid`` in the core domain, ``ring_out_valid`` in
  the ring domain) are cleared by the synchronizer output. The logic behind
  them is reset one clock later from a second register stage.
* There is no asynchronous gate at any pin. Ready and valid outputs therefore
  change only just after an edge of their own clock, never inside the setup
  window of the neighbouring blocks.
* A transfer that completes before the ready or valid output falls is taken
  as usual. A quad or fill taken that way is dropped with the rest of the
  work in flight, and a quad returned that way is correct.
* A reset is seen only if its pin is low at a rising edge of its own clock.
  A pulse that is seen resets the top's logic for at least four core
  cycles.
* Each partition takes the logic reset from a register of its own beside its
  pin, because the top's reset tree alone arrives later than the partition's
  input budget, and registers it again at its pin like every other input.
  The partitions therefore enter and leave reset two edges after the top's
  logic. Their last credits and results fall while the top is still in
  reset, and the top sends them nothing until they are out of it.
* In ``scan_mode`` the synchronizers are bypassed, so that the resets are
  controlled from the pins during test.

A core reset alone drops every quad and fill in flight, returns no quad for
them, clears the stall counters and leaves every texel slot undefined,
including the slots of a fill that was partly written when the reset came.
The texture address unit must invalidate all its tags on a core reset. The
ring registers keep their values, except that ``config_pending`` is set
while the core has no copy of the configuration. After the reset, ``fill_ready`` rises
within 8 core cycles. The core asks the ring side for the configuration, and
``req_ready`` rises only when that copy has landed.

A ring reset alone returns the ring registers to their reset values and holds
``ring_out_valid`` low. The core takes the reset ``control`` value as it
would a written one and keeps filtering. After the reset the node passes
nothing on until it has sampled ``ring_in_valid`` low at an edge after its
own logic has left reset, the fourth ``ring_clk`` edge after the rise or the
fifth, which drops the rest of any message that the reset cut.

The cycle counts of both cases are in the interface note under Resets.

Ports and budgets
-----------------

The top's ports and bit maps are in the interface note (Request port, Fill
port, Return port, Configuration ring, Test ports). Their budgets are the
specification's limits.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Budget in ``func``
   * - Request
     - north
     - 320 ps in and out
   * - Fill
     - west, in the north band
     - 480 ps in and out
   * - Return
     - south
     - 410 ps in and out
   * - Ring
     - east
     - 40% of 4.0 ns in and out
   * - Scan
     - east
     - 40% of 10 ns in ``shift``

A budget is counted from the mean clock arrival at the port registers. Every
input is driven by ``BUFx4_ASAP7_75t_R`` and every output loaded with 5 fF.
Every data port is registered next to its pins, and every ready and valid
output comes straight from a register.

Partition ports
~~~~~~~~~~~~~~~

The partition ports are listed in the interface note under Partition ports.
Every one is registered inside the partition next to its pin.

Up to release 1.2 the budget at 1.1 GHz was 0.50 ns of input delay and 0.50
ns of output delay on every port, from the longest top wire, about 115 um of
unbuffered M7 from the north band over an upper partition to a lower
partition's north pins. The top of release 1.1 delivered the fill data pins
703.7 ps after the partition's mean at SS, so the partition's views were no
true contract and only flat timing held the sum. From release 1.3 each
group's budget comes from what the top delivers, as for the 1.2 GHz grade
(Partition budgets), measured by ``scripts/boundary_report.tcl`` on the
top's routed layout from the mean clock arrival at the partition's
registers:

* at SS, the latest arrival at each input group, and for each output group
  the output delay that the top's required times ask of the pins;
* at FF, the earliest arrival at each input group, and for each output group
  the latest time until which the top's hold checks need the pins to stay.

The mean is counted from the partition's clock pin, which the top's tree
drives, so the clock report that the boundary report reads times the
partition without the driving cell of its constraints. With that cell the
mean came out 22.6 ps later at SS and 8.6 ps at FF, which made the top's
input arrivals look that much earlier than they are.

Each maximum delay is the figure of the release 1.1 layout plus one margin
of 20 ps, rounded up to 10 ps. The grade took 60 ps where the partition
could meet it, but the fill data pins arrive 726.3 ps after the mean and
their registers sit 0.909 ns from the next edge, so 20 ps is what the
partition can keep on every group.

Since release 1.5 each minimum comes from what the other level gives, so
that neither level pays for a budget that the other does not use:

* Each minimum input delay is the earliest arrival that the top of release
  1.4 delivers at FF less 15 ps: the boundary report's 10 ps and 5 ps for a
  new top layout. A new top layout moved arrivals by up to 28 ps (design
  review, row 75); the top's flow times the partition by these budgets, so
  a top that brings a group earlier pays for it with its own hold buffers.
* Each minimum output delay holds the pins until 20 ps before the
  partition's own earliest output at FF: its 15 ps hold margin, and 5 ps
  by which the register that stands for the mean comes ahead of it (with
  15 ps the partition kept only 0.1 to 0.5 ps of its margin, design review,
  row 76). The top's flow then sees the outputs held about as long as the
  partition really holds them.

Up to release 1.4 the results took -30 ps (held 38 ps), the credits 0 and
the status -15 ps, while the partition held its results 63.1 ps after the
mean at 1.1 GHz and 57.2 ps at 1.2 GHz: the top's flow, timing the
partition by the budgets, took 887 hold buffers (623 at 1.2 GHz) on paths
to and from the partition pins. The top's flow is
repaired against these budgets (Budget views), so a new top layout keeps
them by construction, and the boundary report and flat timing prove them
on every build.

.. list-table:: Partition budgets at 1.1 GHz against the release 1.1 layout (ps, from the partition's mean clock arrival counted from its pin)
   :header-rows: 1

   * - Group
     - At SS, latest
     - Maximum delay
     - At FF, earliest
     - Minimum delay
   * - Pixel in (``pix_valid``, ``pix_data``)
     - 535.7
     - 560
     - 58.7
     - 37 (30 up to release 1.4)
   * - Fill data in (``fill_row``, ``fill_texel``)
     - 726.3
     - 750
     - 65.3
     - 53 (50)
   * - Fill valid in
     - 483.8
     - 510
     - 48.2
     - 55 (30)
   * - Configuration in (``cfg_*``)
     - 614.6
     - 640
     - 74.5
     - 87 (45)
   * - Reset in
     - 335.3
     - 360
     - 37.6
     - 34 (0)
   * - Result out, asked; held until
     - 397.0
     - 420
     - 12.5
     - -35 (-30, which held 38.0)
   * - Credits out, asked; held until
     - 662.9
     - 690
     - -6.4
     - -16 (0, which held 8.0)
   * - Status out, asked; held until
     - 614.6
     - 640
     - -57.4
     - -26 (-15, which held 23.0)
   * - Scan ports
     - setup false at the top
     - 40% of the period
     - ``scan_in`` 21.0
     - ``scan_in`` 11 (0); ``scan_out`` 0

On the layouts of this release (``project_checks_9``) the top keeps every
group inside its budget: the inputs 74.5 to 163.6 ps inside their maximums
at SS and the credits 37.8 ps, and at FF the fill data pins 18.8 ps above
their minimum, the tightest group. The fill data arrive 675.5 ps after the
mean at SS, 50.8 ps earlier than in release 1.1, since the top is now
repaired against the budget.

The minimums of release 1.5 come from the top of release 1.4 at FF, not
from the release 1.1 figures in the table, which give the maximums. The same input minimums hold in ``shift``, where the same registers
drive the pins on the same tree. The grade's output minimums follow the same
rule since release 1.3.

The top drives every partition input from a register of its own, through
buffers and inverters only, on the same clock tree, and the capture of every
output is a register of the top. The fill data registers of the top come
two buffer stages behind the rest of its tree (Clock arrival plan), which is
what lifts their pins at FF and also delays them at SS. The fill pin
registers of the partition took 300 hold buffers in each copy with a
minimum of 40 ps (``scripts/cell_budget.py``), and their setup paths set the
partition's worst slack at the 750 ps maximum.

Hold across the boundary is decided by flat timing over both levels at SS
and FF in both modes (project checks), not by the partition alone. The
partition keeps its 15 ps hold margin inside. The fill pin registers took
1,105 hold buffers in each copy with a minimum of 0 (``partition_signoff_4``),
731 with 10 ps (release 1.0) and take 43 with 44 ps, counted by
``scripts/cell_budget.py`` on the final netlists.

Budget views
~~~~~~~~~~~~

The top's flow does not time the partition by the views of its layout but by
budget views, one for SS and one for FF, written beside them in the same
session (``flow/budget_view.py``). A budget view is the partition's own view
with the port arcs replaced by the budgets, counted from the mean clock
arrival at the partition's registers on that corner (mean *L*, period *T*,
uncertainties *u*, delays *D*):

.. list-table::
   :header-rows: 1

   * - Arc
     - Value
   * - Setup at an input
     - *T* - *u* setup - *L* - *D* max, plus the setup margin
   * - Hold at an input
     - *L* + *D* min - *u* hold, plus the hold margin
   * - Clock to output, late
     - *L* + *T* - *u* setup - *D* max, plus the setup margin
   * - Clock to output, early
     - *L* + *u* hold - *D* min, less the hold margin

Every table keeps its slope in slew and load and is moved so that it gives
the budget at a slew of 20 ps and, for outputs, the 5 fF load that the
partition's budgets assume, so a slow edge at a pin still costs what it
costs the partition. The top derates every cell's delays by 5%, the
partition's arcs too, so the output arcs are written divided by those
derates and give the budget once derated.
The clock tree arcs stay as the layout gives them, so the top's tree still
balances its registers against the partition's real insertion delay. The
scan ports take their budgets too. Their maximum in ``func`` only holds the
share of the period that ``shift`` gives them, but the top makes setup from
and to its core scan ports false, so only their minimums bind. With the
scan arcs left as the layout gave them, a 1.1 GHz top brought a ``scan_in``
pin 5.8 ps after the mean at FF, and the boundary report refused it against
the minimum of 0 and its 10 ps margin.

With these views the top's placement, tree, repair on global routes and ECO
all see a path to or from a partition pin as meeting its budget or not, so a
top layout that closes its own timing keeps the budgets by construction. The
views carry the boundary report's margin of 10 ps, less what the top's own
repair margins already keep: setup 20 ps (10 ps of margin and 15 ps for
sign-off's extraction, which reads the top's long nets up to 15 ps slower,
less the flow's 5 ps), and 5 ps of hold for the flow's optimism at the
partition pins, where the flow read hold up to 5.3 ps better than sign-off
on the pins with under 80 ps of slack (design review, row 77); the top's
own repair keeps 10 ps of hold at both grades. The mean *L* is the flow's own, on its own
extraction of the partition, counted from the clock pin as the boundary
report counts it (Partition ports). Sign-off, the boundary report and flat
timing still read the partition's real views and netlist. The script prints
every arc of the layout that falls outside its budget at the nominal point,
margins left out, which would be a partition that misses its own
constraints.

Pipeline and latency
--------------------

Edges are counted from the edge at which ``req_valid`` and ``req_ready`` are
both sampled high.

.. list-table::
   :header-rows: 1

   * - Edge
     - Level
     - Stage
   * - 0
     - top
     - Request input register.
   * - 1
     - top
     - Quad slot allocated, pixel drive registers.
   * - 2
     - partition
     - Pixel queue input (bypassed when the queue is empty).
   * - 3
     - partition
     - Arbiter grant. The SRAMs sample the bank address.
   * - 4
     - partition
     - Bank read and 8-to-4 crossbar into the texel register.
   * - 5
     - partition
     - Classes, zero-weight mask, largest exponent per channel.
   * - 6
     - partition
     - Alignment.
   * - 7, 8
     - partition
     - Multiply.
   * - 9
     - partition
     - Four-term sum.
   * - 10
     - partition
     - Normalize.
   * - 11
     - partition
     - Round to FP16, special values, result register.
   * - 12
     - top
     - Return staging register.
   * - 13
     - top
     - Return SRAM write, completion flag set.
   * - 14
     - top
     - Head quad complete, return SRAM read.
   * - 15
     - top
     - Output register, ``ret_valid`` high.

The shader takes the quad at edge 16. The quiet latency is therefore 16 core
cycles against the limit of 17. The fill path has the same two top stages as
the request path (input register, then unpack into the broadcast register), so
a partition sees fills and pixels in the order of their acceptance at the top.

The bank read and the crossbar share edge 4, as the latency budget demands. The
macro's clock to data is 218 ps in its typical view, 240 ps with the 10%
derate, which leaves about 640 ps for a 3-level 8-to-1 selection per texel, the
wire from the bank columns to the middle of the partition, the flop setup and
the uncertainty.

Latency with fills
~~~~~~~~~~~~~~~~~~

A fill costs no read cycle while the footprints move across the bank
columns, so in ordinary traffic the table above holds while fills run. A
forced fill cycle (Bank arbiter) grants no pixel in its partition, and
``req_ready`` waits for the slowest partition. Under a sustained request
stream the lost cycle is never made up, and the pixels behind it wait in
the pixel queue until its credits run out.

The queue and credit sizes bound that wait. We take a pixel accepted at
edge *t*, with ``ret_ready`` high, footprints without bank conflicts, and no
fill that waits for an older pixel of its own bank and row:

* At most 11 older pixels of its partition hold credits at *t*, since the
  top holds 12 and the pixel takes one. A pixel granted at edge *g* frees
  its credit for an acceptance at *g* + 2 (Queue depths from the credit
  loops).
* The pixel's first grant edge is *t* + 3. Each of the edges *t* - 1 to
  *t* + 2 either grants one of those older pixels or is forced, so at most
  7 of them are left at *t* + 3, plus one for each of those edges that was
  forced. Where the queue ran empty at one of these edges, fewer are left.
* From *t* + 3 on, every edge grants an older pixel or is forced, until
  the pixel's own grant.
* Without a wait for an older pixel, a forced fill writes all its banks
  and frees its entry. A new fill in that entry is forced 22 edges later
  at the earliest (2 for the credit, 2 to the pin register, 1 to the
  buffer and 17 in it), so each of the 4 entries is forced at most once
  between *t* - 1 and the grant.

The pixel is therefore granted at most 7 + 4 = 11 edges late, and the quad
is taken at most **27 cycles** after its acceptance. The return buffer adds
nothing, because the last grants of successive quads fall on increasing
edges. Outside these conditions the bound grows: a bank conflict adds its
extra read cycles, a fill that waits for an older pixel of its bank and row
can be forced once more after that pixel leaves, and a stalled return adds
its stall.

The bound is reached. The testbench's ``forced_fills`` run, in which every
fill is forced, gives 27 at seeds 1 to 5, and the cycle model gives 27 and
no more over seeds 1 to 5 (run ``forced_fills_1``):

.. list-table:: Largest latency, acceptance to the edge at which the quad is taken
   :header-rows: 1

   * - Traffic, one fill offered every 4 cycles
     - Testbench (RTL)
     - Cycle model, seeds 1 to 5
   * - No fills
     - 16 (``test=workload``)
     - 16 (seed 1)
   * - Fills to random partitions, footprints on new bank columns every quad
     - 16 (``test=workload``)
     - no such traffic
   * - Fills to random partitions, a random bank column for every pixel
     - no such run
     - 18
   * - All fills on one partition, a random bank column for every pixel
     - no such run
     - 24
   * - Fills on one, two, three or any partition, every fill forced
     - 27 (``test=forced_fills``)
     - 25 to 27

The 17-cycle limit is met without fills, and with fills while the
footprints move. With forced fill cycles it is not met: they are conflicts
between a fill and the pixels for a bank, and we list the latency up to 27
as a known limit. The address unit's slot FIFO and the shader's return
credits, sized for 17 quads, then hold the rate below 3.7 (Throughput).

Units
-----

Top:

* Request input. Input register, an in-order ring of 64 quad slots, one
  pixel credit counter per partition that starts at 12, and ``req_ready``
  registered from the reset state, the configuration in force, a free quad
  slot and a credit in every partition.
* Fill input. Input register, eight unpack lanes and the broadcast register.
  Each lane splits one packed texel into three channels of class, exponent
  and explicit significand. ``fill_ready`` is registered and high only while
  every partition has a free fill buffer entry (one credit counter per
  partition, starting at 4).
* Return buffer. Staging registers, four ``fakeregfile_64x64`` return SRAMs
  (one per partition, indexed by quad slot), 64 x 4 completion flags, an
  in-order read pointer, and an output register with one skid entry so that
  ``ret_ready`` can fall without losing a read.
* Ring node. Ring registers, the core copy of ``control``, the four 32-bit
  saturating stall counters and the snapshot handshake.
* Test control. Reset synchronizer bypass in ``scan_mode``, and the clock gate
  test enable.

Partition:

* Pixel queue (12 entries) and fill buffer (4 entries), each returning a
  credit pulse.
* Bank arbiter, eight ``fakeram7_128x64`` banks behind the ``texel_bank``
  wrapper, and the 8-to-4 crossbar in the bank-read cycle.
* Weight unit: ``w0 = (256-u)(256-v)``, ``w1 = u(256-v)``,
  ``w2 = (256-u)v``, ``w3 = uv``, 17 bits each and summing to 65536.
* Interpolator. Red, green and blue channels, each with ``TEXEL_LANES`` lanes
  of alignment and multiply, then sum, normalize and round.

Ordering and hazards
--------------------

The rules that are seen at the ports are in the interface note under Ordering
and hazards. Inside a partition they come down to these:

* A pixel and a fill that reach the partition in the same cycle are ordered
  pixel first. Since both paths have the same top stages, this keeps the
  port rule that a request does not see a fill accepted at the same edge.
* A fill never writes a bank and row that an older queued pixel still has to
  read. A younger pixel that reads a bank and row of a pending fill takes the
  texel from the fill buffer, from the youngest pending fill that is older
  than the pixel.
* A forced fill goes ahead of pixels younger than itself only. Pixels older
  than a fill never wait for it, so the arbiter cannot deadlock.
* A footprint whose slots name one bank in different rows is read over as
  many cycles as that bank needs, and each extra cycle is one pulse on
  ``stat_conflict``. Slots that name the same bank and row are read once.
* A new configuration is applied only while the pipe is empty. The top holds
  ``req_ready`` low until every accepted quad has returned (has been taken
  at the return port), then applies it.
  The partitions see ``cfg_format_enable`` and ``cfg_nan_policy`` change only
  while they are empty.
* An inactive pixel, and an active pixel whose format is disabled, passes its
  partition without a bank read and returns all 64 bits zero, alpha included.
* A texel with zero weight never contributes to its pixel, even as infinity
  or NaN.

Arithmetic
----------

Each channel is filtered with the block-floating-point scheme of *BE-HB: A
Hybrid Bit-Width Convolution Processing Unit Based on Block Floating Point*
(Journal of Computer Research and Development, 2026), sections 2 and 4.1: a
shared block exponent, fixed-point significand products and one shift of the
sum. The FPGA multiplier packing of that paper does not apply here. The
operation is defined bit for bit in the interface note under Filtering. In
short:

* An unpacked channel has the value ``s * 2^(e-24)`` with a 10-bit explicit
  significand and a 5-bit exponent, for both formats.
* The block exponent ``E`` is the largest ``e`` over the channels that have a
  nonzero weight and are finite and nonzero. A zero channel, and a NaN read
  as zero, never sets it.
* Each such channel is aligned to ``a = floor(s * 2^F / 2^(E-e))``, multiplied
  by its 17-bit weight, and the four products are summed.
* The sum is shifted once and rounded once to FP16, to nearest with ties to
  even, with subnormals.

Widths
~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Bits
     - Reason
   * - Aligned significand ``a``
     - 37
     - 10 integer bits (``s`` is at most 1016) and ``F = 27`` fraction bits.
   * - Weight
     - 17
     - 65536 when ``u = v = 0``.
   * - Product and four-term sum
     - 53
     - ``a < 2^37`` and the weights sum to at most ``2^16``, so the sum is
       below ``2^53`` and never carries out.
   * - Shift into the rounding point
     - 12 to 43
     - ``msb - 10`` for a normal result (the leading one is at bit 27 or
       above), ``43 - E`` for a subnormal one.

The result never exceeds 65408 (RGB9E5 mantissa 511 at exponent 31), so it
cannot overflow.

Fraction width from the one-ulp bound
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We measure the error against the exact weighted sum
``x = sum(w_t * s_t * 2^(e_t-24)) / 65536`` over the contributing finite
channels. The FP16 ulp of ``x`` is ``2^(max(floor(log2 x), -14) - 10)``, and
a result ``r`` is within one ulp when ``|r - x|`` is at most that value. This
is the rule that the testbench applies.

The bound on ``F`` follows from three facts:

* Only channels with ``E - e > F`` lose bits in the alignment, and each loses
  less than one unit of ``2^(E-24-F)``. Weighted, the loss of the whole sum is
  below ``2^(E-24-F)``.
* The channel that sets ``E`` has ``s >= 1`` and a weight of at least 1, so
  ``x >= 2^(E-40)`` and the ulp of ``x`` is at least ``2^(E-50)`` whenever
  the alignment loses anything (``E > F`` makes ``x`` a normal number).
* Rounding the truncated sum adds at most half an ulp.

The error is therefore below ``1/2 + 2^(26-F)`` ulp, which is 1.5 ulp at
``F = 26`` and exactly 1 ulp at ``F = 27``. ``F = 27`` is the smallest width
that meets the bound, and the search below shows that the bound is nearly
reached, so that ``F = 26`` fails on real inputs.

``scripts/accuracy_bound.py`` (seed 1) searches the channel values that the
unpack can produce, at ``F`` from 25 to 29. The families are the
largest-exponent texel (``E`` from 28 to 31, ``s`` from 1 to 3) on a weight of
1 to 6 beside dark texels, an exhaustive sweep of the heavy dark texel under a
bright texel of weight 1, a zero or NaN-read-as-zero channel whose packed
exponent is 28 to 31, footprints whose result is below ``2^-13`` (most of
them subnormal), random footprints, and a local search from the worst cases of each family. The
worst footprint of each width is then run at every ``(u, v)``. It printed:

.. list-table:: Largest error by fraction width (``scripts/accuracy_bound.py``, seed 1)
   :header-rows: 1

   * - ``F``
     - Evaluated
     - Largest error (ulp)
     - Over one ulp
     - Over one ulp, every ``(u, v)`` of the worst footprint
     - Bound (ulp)
   * - 25
     - 481,832
     - 2.4655
     - 14,858
     - 4
     - 2.5
   * - 26
     - 481,832
     - 1.4610
     - 1,018
     - 1
     - 1.5
   * - 27
     - 481,832
     - 0.9685
     - 0
     - 0
     - 1.0
   * - 28
     - 481,832
     - 0.7185
     - 0
     - 0
     - 0.75
   * - 29
     - 481,832
     - 0.5935
     - 0
     - 0
     - 0.625

The worst case at ``F = 27`` is ``u = v = 1`` with texel 3 at ``s = 1,
e = 31`` (weight 1) and texels 0 to 2 at ``s = 511, e = 0`` (weights 65025,
255 and 255). Each dark texel is shifted right by 31 and keeps only
``floor(511 / 16)``. At ``F = 27`` the families gave these largest errors:

.. list-table:: Families at ``F = 27`` (``scripts/accuracy_bound.py``, seed 1)
   :header-rows: 1

   * - Family
     - Evaluated
     - Largest error (ulp)
   * - Bright texel at a small weight beside dark texels
     - 139,200
     - 0.9681
   * - Heavy dark texel, exhaustive
     - 64,632
     - 0.9685
   * - Zero or NaN-as-zero channel at packed exponent 28 to 31
     - 40,000
     - 0.5000
   * - Results below ``2^-13``
     - 64,000
     - 0.5000
   * - Random footprints
     - 174,000
     - 0.5000

Random footprints alone never showed an alignment loss, so the directed cases
of the testbench carry the accuracy check.

The same script also runs the rule that an earlier draft used, in which every
contributing channel took part in the block exponent at its packed exponent.
A zero channel of an RGB9E5 texel whose shared exponent is high then shifts
the dark texels out:

.. list-table:: Zero or NaN-as-zero channel beside dark texels, ``F = 27`` (``scripts/accuracy_bound.py``, seed 1)
   :header-rows: 1

   * - Packed exponent
     - Rejected rule, largest error (ulp)
     - Rejected rule, over one ulp (of 4,000)
     - Adopted rule, largest error (ulp)
   * - 28
     - 1.46
     - 31
     - 0.50
   * - 29
     - 3.29
     - 706
     - 0.50
   * - 30
     - 7.42
     - 2,096
     - 0.50
   * - 31
     - 14.08
     - 3,289
     - 0.50

The script exits 1 when the width given by ``--check`` (27 by default) leaves
any case outside one ulp. Run with ``--check 26`` it fails, as it should.

Reference model
~~~~~~~~~~~~~~~

``tfu_model_pkg`` in ``tb/`` is the bit-exact model. It is written with plain
integer arithmetic and shares no code with the RTL. It provides
``unpack_texel``, ``weight``, ``filter_channel``, ``filter_pixel`` and
``within_one_ulp``. The last one checks a result against the special-value
rules and against the exact sum, which it forms in integers as
``sum(w * s * 2^e)`` (the exact sum scaled by ``2^40``, below ``2^57``). The
testbench compares every returned channel with the model bit for bit and with
``within_one_ulp``.

``scripts/accuracy_bound.py --vectors FILE`` writes footprints with their
expected FP16 result, rounded through Python fractions apart from the
integer rounding of the search, for a bit-exact cross-check of the model.

Bank arbiter
------------

The eight banks of a partition are interleaved 4 x 2 over the texture, so a
bilinear footprint reads two adjacent bank columns, four distinct banks of
the eight. A fill writes one row in all eight banks. The
arbiter works bank by bank:

* Each cycle the oldest pixel in the queue is granted unless a forced fill
  needs one of its banks.
* Each bank that the granted pixel does not read is written by the oldest
  pending fill that still needs it.
* A fill that has waited 16 cycles in the fill buffer takes its remaining
  banks ahead of the younger pixels, which costs one read cycle.
* A fill entry is freed, and its credit returned, when all eight banks are
  written.

In ordinary traffic the footprints move across the bank columns, and a fill
is written within a few cycles at no cost to the pixels. Only footprints that
keep reading one of its banks for 16 cycles force a fill cycle.

Queue depths from the credit loops
----------------------------------

Both partition queues return credits to counters in the top. A pixel credit
leaves the counter at the acceptance edge ``t``. The pixel is in the queue
register at ``t + 2`` and is granted at ``t + 3`` at the earliest. The credit
pulse is registered at the grant, and the top's counter and its registered
``req_ready`` use it at once, for an acceptance at ``t + 5``. An entry freed
at a grant is therefore refilled 4 edges later at the earliest, and one
credit needs 5 edges for its round trip. Five entries are the least that
sustain one pixel per cycle. The other seven absorb the drift between
partitions that forced fill cycles cause, since ``req_ready`` waits for the
slowest partition.

The fill buffer has the same loop, plus one edge from the fill's pin
register into the buffer and the cycles that the fill waits for its banks.
In the cycle model below, a fill among footprints that move keeps its
credit away for 8.7 to 9.1 edges on average (2 to reach the pin register,
1 into the buffer, about 4 in it, 2 for the credit), so one fill every 4
cycles to one partition holds about 2.3 entries on average. Three entries
are the least that carry the full fill rate, and we keep 4 for margin. A
fill that is forced keeps its credit away for about 22 edges, which would
need 6 entries at that rate. Four cover every case in which fills do not
recur on held columns.

Throughput
----------

``scripts/throughput_model.py`` is a cycle model of the request port, the
credit loops, the bank arbiter above, the fill port and the in-order
return, with the RTL's edges, ``ret_ready`` always high and requests always
offered. One fill is offered every 4 cycles, to a random partition, to one
partition, or to two or three partitions in turn. Footprints pick a bank
column at random per pixel, hold one column per partition for 64 quads, or
never change. The model does not apply the rule that a fill waits for older
pixels of its own bank and row, which rows chosen at random almost never
meet. It printed (run ``forced_fills_1``: seed 1, the first tenth of each
run dropped):

.. list-table:: Samples per cycle, pixel queue 12, fill buffer 4 (``scripts/throughput_model.py``, seed 1, 100,000 cycles)
   :header-rows: 1

   * - Fill targets and footprints
     - Samples per cycle
     - Fills per cycle
     - Edges a fill credit is away (mean)
     - Forced fill cycles
   * - No fills
     - 4.000
     - 0
     - none
     - 0
   * - Random partitions
     - 4.000
     - 0.250
     - 8.7
     - 3
   * - Random partitions, columns held 64 quads
     - 3.735
     - 0.250
     - 20.4
     - 20,454
   * - Random partitions, columns never change
     - 3.720
     - 0.250
     - 20.7
     - 21,456
   * - One partition
     - 3.999
     - 0.250
     - 9.1
     - 11
   * - One partition, columns held 64 quads
     - 3.299
     - 0.185
     - 21.6
     - 17,493
   * - One partition, columns never change
     - 3.272
     - 0.182
     - 22.0
     - 18,179
   * - Two partitions in turn, columns held 64 quads
     - 3.539
     - 0.250
     - 20.4
     - 21,254
   * - Two partitions in turn, columns never change
     - 3.500
     - 0.250
     - 22.0
     - 24,995
   * - Three partitions in turn, columns held 64 quads
     - 3.691
     - 0.250
     - 20.7
     - 21,225
   * - Three partitions in turn, columns never change
     - 3.666
     - 0.250
     - 22.0
     - 24,995

Where the footprints move, a fill costs no read cycle and the rate stays at
4.0 whatever the fill targets. Where they keep their bank columns, every
fill is forced and costs its partition one read cycle. A partition that
takes a share *s* of one fill every 4 cycles then loses *s* / 4 of its
cycles, and since ``req_ready`` waits for the slowest partition the block
gives about 4 - *s* samples per cycle for the largest share *s*. The rate
with forced fills therefore holds 3.7 only while no partition takes more
than 30% of the fills:

* Fills to random partitions, a share of 25% on average: 3.720 to 3.735 in
  the model and 3.703 to 3.731 on the RTL, at or above 3.7.
* Three partitions in turn, 33%: 3.668, below 3.7.
* Two partitions in turn, 50%: 3.500, below 3.7. No arbiter of single-port
  banks does better while the footprints keep their columns, since every
  forced fill needs a cycle in which the pixels read none of its banks.
* One partition: its fill buffer fills up and ``fill_ready`` falls, so the
  fill port carries 0.182 fills per cycle and the rate is 3.274, below 3.7.

The testbench measures these rates on the RTL. Its ``workload`` run moves
the footprints to new bank columns every quad, forces no fill, and gives
4.000 samples per cycle with fills to random partitions. Its
``forced_fills`` run holds every footprint on bank columns 1 and 2 while
its rows move, so that every fill is forced:

.. list-table:: Rates with every fill forced, testbench ``test=forced_fills`` on the RTL
   :header-rows: 1

   * - Fill targets
     - Samples per cycle, seed 1
     - Fills per cycle, seed 1
     - Samples per cycle, seeds 1 to 5
   * - One partition
     - 3.274
     - 0.182
     - 3.274
   * - Two partitions in turn
     - 3.500
     - 0.250
     - 3.500
   * - Three partitions in turn
     - 3.668
     - 0.250
     - 3.668
   * - Any partition, at random
     - 3.729
     - 0.247
     - 3.703 to 3.731

The model gives the same rates within 0.02. The three spreads below 3.7
are known limits.

The model offers requests as fast as the block takes them, which lets up to
27 quads be out while fills are forced. The address unit's slot FIFO and the
shader's return credits are sized for 17, so in the cluster at most 17
quads are accepted and not yet taken. With that limit (a quad offered only
while fewer than 17 are out, a place freed at the edge at which its quad is
taken) the model gives:

.. list-table:: At most 17 quads out (``scripts/throughput_model.py``, seed 1, 100,000 cycles)
   :header-rows: 1

   * - Fill targets and footprints
     - Samples per cycle
     - Largest latency
   * - No fills
     - 4.000
     - 16
   * - Random partitions
     - 4.000
     - 18
   * - Random partitions, columns held 64 quads
     - 3.697
     - 21
   * - Random partitions, columns never change
     - 3.685
     - 21

With forced fills to random partitions the rate then falls to 3.685 and
3.697, below 3.7, which is a known limit as well. The testbench cannot run
this case, because its request driver does not see the take at the coming
edge.

.. list-table:: Pixel queue depth, fills to random partitions (``scripts/throughput_model.py``, seed 1, 40,000 cycles)
   :header-rows: 1

   * - Depth
     - No fills
     - Columns held 64 quads
     - Columns never change
   * - 4
     - 3.199
     - 3.200
     - 3.200
   * - 5
     - 3.999
     - 3.643
     - 3.629
   * - 6
     - 3.999
     - 3.677
     - 3.665
   * - 8
     - 3.999
     - 3.712
     - 3.698
   * - 10
     - 3.999
     - 3.728
     - 3.713
   * - 12
     - 3.999
     - 3.735
     - 3.720
   * - 16
     - 3.999
     - 3.741
     - 3.728

.. list-table:: Fill buffer depth, one fill offered every 4 cycles (``scripts/throughput_model.py``, seed 1, 40,000 cycles)
   :header-rows: 1

   * - Depth
     - Random partitions, columns held: fills, samples
     - One partition: fills, samples
     - One partition, columns fixed: fills
   * - 2
     - 0.147, 3.846
     - 0.219, 3.999
     - 0.091
   * - 3
     - 0.250, 3.737
     - 0.250, 3.999
     - 0.136
   * - 4
     - 0.250, 3.735
     - 0.250, 3.999
     - 0.182
   * - 6
     - 0.250, 3.735
     - 0.250, 3.999
     - 0.250

For comparison, an arbiter in which a fill takes all eight banks for one cycle
gives 3.718 samples per cycle with fills to random partitions and 2.999 with
all fills on one partition, with the same queues. The script exits 1 when
the rate without fills is below 4.0, a rate with fills to random partitions
is below 3.7, or a latency exceeds the bound of 27 cycles (Latency with
fills). It does so with a pixel queue of 6, whose rates fall to 3.666 and
3.678, and with a pixel queue of 16, whose latency reaches 30.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Size (um)
     - Typical timing
     - Power for IR
   * - Texel banks
     - ``fakeram7_128x64``, single port
     - 32
     - 16.72 x 21.6
     - clock to data 218 ps, setup and hold 50 ps
     - 1.5 mW each
   * - Return buffer
     - ``fakeregfile_64x64``, one read and one write port
     - 4
     - 8.36 x 28.0
     - the same
     - 1.0 mW each

Each bank word holds one 51-bit unpacked texel in its 64 bits. Both macros sit
behind wrappers (``texel_bank``, ``return_ram``) with our own simulation
models. Their views are typical only, so we time them with a 10% derate, and
every figure that depends on them (the bank-read cycle, macro pin timing and
the IR drop) is an estimate.

Floorplan
---------

Partition
~~~~~~~~~

The partition outline is derived from its placed area at 52% utilization.

.. list-table:: Partition area (estimate)
   :header-rows: 1

   * - Content
     - Count
     - Area each (um2)
     - Area (um2)
   * - Banks
     - 8
     - 361.2
     - 2,889
   * - Scan flops (``SDFHx1``)
     - 6,200
     - 0.365
     - 2,263
   * - Other standard cells
     - 18,800
     - 0.12
     - 2,256
   * - Placed total
     -
     -
     - 7,408
   * - Outline at 52%
     -
     -
     - 14,246

At 1.4 : 1 the outline comes to about 141 x 101 um, and we plan on 140 x 100
um. The flop count comes from the register estimate under Scan below, and the
mean area of the other cells is an estimate. The outline is fixed at RTL
freeze from the first full pass, so that the final partition, standard cells
with taps plus macros over the core area, sits at 52%.

The first full pass ended with 5,007.5 um2 of standard cells with taps and
2,889.2 um2 of banks (run ``partition_signoff_3``). At 52% that asks for
15,186 um2, or 145.8 x 104.2 um at 1.4 : 1. On the site and row grid, and with
the die on the top's 1.728 x 2.16 um placement steps, the core is 146.88 x
103.68 um and the die 148.608 x 108.0 um.

* The banks stand in two columns of four, along the west and east edges, with
  their pins facing the centre. The west column is mirrored (MY). Four banks
  are 86.4 um tall, which leaves 13.6 um of the 100 um height for the halos.
* Pixel and fill pins, the pixel queue, the fill buffer and the arbiter are
  at the north. The crossbar sits in the middle between the columns, the
  interpolator channels below it, and the result pins on the south edge.
* The north edge carries about 510 pins (the fill broadcast of 416 bits, the
  pixel of 65 bits, configuration, credits, reset and scan) on M5. Between the
  bank columns about 100 um of the edge is free, and the pins need about 49
  um at one pin per two tracks.
* The partition routes M1 to M6 and blocks them for the top.

Top
~~~

.. code-block:: text

     north: req pins, core_clk, core_rst_n
    +----------------------------------------------------+
    | north band: request regs, fill unpack, broadcast   |  fill pins on the west
    +-----------------------+----+-----------------------+  edge of the north band
    | P0                    | ch | P1                    |
    +-----------------------+----+-----------------------+
    |           12 um channel between the rows           |
    +-----------------------+----+-----------------------+
    | P2                    | ch | P3                    |  ring, ring_clk,
    +-----------------------+----+-----------------------+  ring_rst_n and scan
    | south band: staging, return SRAMs, output, ring    |  on the east edge
    +----------------------------------------------------+
     south: ret pins

.. list-table:: Top outline (estimate)
   :header-rows: 1

   * - Part
     - Size (um)
     - Reason
   * - Partitions
     - 2 x 2 of 140 x 100
     - From the partition area above.
   * - Channels
     - 12
     - The specification's limit. They hold only clock buffers and repeaters.
   * - North band
     - 24 tall
     - 268 fill pins on the west edge on M4 and M6 need about 17 um, and the
       band holds about 1,250 flops.
   * - South band
     - 36 tall
     - The return SRAMs are 28 um tall, plus their halos.
   * - Side margins
     - 4 each
     - Pin access and the edge of the grid.
   * - Die
     - 300 x 272
     - Sum of the above.

The built top is 311.04 x 291.6 um: partitions of 148.608 x 108.0 um, a
vertical channel of 10.368 um, a horizontal channel of 10.8 um, a north band
of 21.6 um, a south band of 38.88 um, and margins of 1.728 um at the sides
and 2.16 um at the top and bottom.

* The core clock trunk runs down the vertical channel, with branches to each
  partition's clock pin and to the bands. The top's registers are balanced
  against the partition clock pins plus their insertion delay from the
  partition Liberty.
* The ring node sits at the east end of the south band, next to the ring
  pins.

Top clock tree
~~~~~~~~~~~~~~

The tree builder balances the top's registers against each partition clock
pin plus the partition's insertion delay from its timing view, within a skew
bound of 30 ps. The partition clock pins get the shortest branches, since
the partition's own tree adds about 180 ps at SS. The return SRAMs and the
fill broadcast registers are then moved off that balance on purpose (Clock
arrival plan).

The tree can only balance what placement keeps together. Placement had put
36 pixel drive registers of the lower partitions into the south band, next
to the far edge of their own partitions, so the branch of the drive
registers' clock gate spanned the die and came 110 ps after the rest at SS.
The registers of the request and fill inputs now stay in the north band and
those of the return buffer in the south band: after global placement any
that lie outside their band move to its nearer edge, each with the gates
that only its output drives.

.. list-table:: Core clock at the top's registers, SS unless noted, sign-off parasitics (``project_checks_2``, ``project_checks_3``)
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Insertion delay, top's registers
     - 382.4 to 543.4 ps
     - 306.0 to 340.8 ps (mean 321.9)
   * - Spread
     - 161.0 ps
     - 34.8 ps
   * - Insertion delay and spread at FF
     - 251.9 to 373.2 ps, 121.3 ps
     - 189.3 to 214.4 ps, 25.1 ps
   * - Partition clock pins
     - 221.8 to 244.4 ps
     - 156.7 to 176.4 ps
   * - Partition registers, mean (pin plus the partition's own mean)
     - 398 to 421 ps
     - 332 to 352 ps

Clock arrival plan
~~~~~~~~~~~~~~~~~~

The tree builder clocks every sink of a level within its skew bound. Four
groups of sinks are clocked away from that balance on purpose, so that a
hold requirement is met by the clock rather than by buffers. Figures are at
FF unless noted, on sign-off's extraction of the final layouts
(``partition_signoff_14``, ``top_signoff_9``), and clock figures from the
clock report of ``project_checks_5``, which takes each arrival midway
between its early and late value.

*Texel banks.* A bank input must hold for 50 ps after the bank's clock (its
typical view), plus the 8 ps hold uncertainty and the partition's 15 ps
hold margin, less about 4 ps of common clock path: 69 ps. The shortest write
data path starts at a fill buffer entry, whose clock gate puts it about
20 ps ahead of the mean, and takes 76 ps (clock-to-output 41 ps, the
selecting AND-OR 20 ps, an inverter 15 ps). Taken at late arrivals on both
sides, the bank must be clocked no later than 7 ps after such an entry, or
about 13 ps ahead of the mean. Hold compares the entry's early arrival and
the path's early delay with the bank's late arrival, and the 5% derates on
the entry's clock and on the path ask about 8 ps more, so the bank must come
about 20 ps ahead of the mean. The tree builder put the banks a few ps after
the mean, and every input took a hold buffer or two (768 in each copy). Each bank clock now
takes a ``BUFx12f`` of its own, driven from the net three tree levels above
its leaf and placed beside the bank's pins. The tree builder gives each bank
clock a leaf of its own, so that leaf, and any tree buffer above it that
then feeds nothing else, is removed once the pin has moved.

.. list-table:: Bank clock and the bank's paths, partition (``partition_signoff_14``; clock figures from the clock report of ``project_checks_5``)
   :header-rows: 1

   * - Figure
     - Release 1.1
   * - Bank clock, SS, against the registers' mean
     - 141.9 ps against 180.9 ps, 39.0 ps ahead
   * - Bank clock, FF, against the registers' mean
     - 84.7 ps against 103.9 ps, 19.2 ps ahead
   * - Setup at SS, bank address
     - +34.1 ps
   * - Setup at SS, bank write data
     - +45.0 ps
   * - Setup at SS, bank write and chip enables
     - +86.0 ps, +82.7 ps
   * - Setup at SS, texel registers at the end of the bank read and crossbar cycle
     - +144.6 ps (its worst path starts at the arbiter)
   * - Hold at FF, bank inputs
     - +19.0 ps
   * - Hold buffers on bank inputs, each copy
     - 2 (768 in release 1.0)

The address pays for the lead, since the arbiter's grant logic comes before
it, and the bank read and crossbar cycle gains the same time. The address
also lost slack beyond the lead to the power recovery stage, which spends
slack on every path down to its floor of 20 ps (Approved cells). The bank's
setup and hold come from a typical view, which the constraints derate on its
delays but not on its checks.

*Return SRAMs.* The same holds for the return SRAMs against the staging
registers that write them. Each SRAM clock pin takes its own buffer from the
net three levels above its leaf, and the SRAMs come at 338.2 ps at SS
against the top's registers' mean of 384.7 ps (207.9 against 238.2
ps at FF). Setup at SS on their write inputs is +465.3 ps, and on the output
registers that their read feeds +237.9 ps. Their inputs took 832 hold
buffers in release 1.0 and take 115.

*Fill data registers.* The fill broadcast feeds 1,660 data pins of the
partitions from 415 registers of the top, so the hold margin of those pins
is cheapest to add once, at the top, before the broadcast fans out to four
copies. Each leaf buffer of the top's fill data registers
(``broadcast_texel``, ``broadcast_row``) drives a chain of two more buffers
of its own size, and the registers hang at its end. The fill data pins then
switch at least 56.7 ps after the partition's mean at FF (Partition
ports), against 31.6 ps in release 1.0, and their minimum input delay is
40 ps. With one stage they switched 38.5 ps after the mean, under a minimum
of 44 ps and the boundary report's margin. Setup at SS from those registers
to the farthest fill data pin is +47.4 ps, and the unpack paths into them
take 295 hold buffers. The three places compare as follows.

.. list-table:: Where the fill data pins' hold is held
   :header-rows: 1

   * - Place
     - Cells
     - Measured in
   * - Each partition, per pin (release 1.0)
     - 731 hold buffers a copy, 2,924 in the block
     - ``partition_signoff_5``
   * - The top, by hold buffers after each register
     - at least one cell on each of 415 nets
     - not built
   * - The top, by the registers' clock (now)
     - 38 clock buffers and 295 hold buffers at the top, 108 hold buffers in each copy
     - ``top_signoff_9``, ``partition_signoff_14``

The four ``broadcast_valid`` registers stay on the tree: a register that
ends a scan chain is a port register, as one of them was in
``top_signoff_7``, and with a stage it came to 39.1 ps of the 45.45 ps port
register skew limit. Their pins keep the pixel
pins' minimum of 15 ps. The output registers come one stage late too, since
the late fill data registers move the mean clock arrival and the register
that stands for it later, which cost the outputs hold.

*Input port registers.* The input ports keep their hold buffers (Known
limits).
The port data arrives at the early arrival of the register that stands for
the mean, and a port register captures at its own late arrival, about 20 ps
later at FF through the derates alone, so an input at its minimum delay of
0 needs that much delay unless its register comes well ahead of the mean.
Three such plans were built and none was kept (``runs/clock_plan_1.rst``).
The request input registers drive the pixel drive registers directly, so
the time that the input registers gain is lost on the drive registers, and
through them on the partitions' pixel pins. At best the ports took 1,015
hold buffers and the drive registers 876, with the pixel pins switching
18.6 ps after the partition's mean, below their minimum and its margin. With
the hold buffers on the inputs, setup at SS is +66.3 ps on the request
port's ``input_valid`` and +93.3 ps on the fill data.

*Return staging gates.* Since release 1.5 the return buffer's staging clock
gates take their clock two tree levels up, as its SRAMs take theirs three
levels up, so the staging registers behind them launch early enough for
the partition result paths and the SRAM writes that they feed; 219 hold
buffers left the staging colour paths (run record *Hold buffer recovery*).

*One port reference.* Flat timing, the top's sign-off and the hand-off
constraints count the block's ports from the same register: the one that
the top's own sign-off picks for the mean clock arrival over the top's
registers, which the hand-off SDC names at each corner. Before release
1.5 flat timing counted them from the mean over every register of both
levels, which came up to 82 ps earlier at SS than the fill input
registers' clock and which no cluster would use, and the top kept 15 ps of
hold margin for it. The paths decided it: every input port feeds a
register of the top, so the top's reference is the one the cluster times
the ports with. The top's hold margin is now 10 ps, from the measured
difference between the flow's hold at FF and sign-off's (at most 9.6 ps on
the top, ``make hold-correlation``).

*Output port registers.* The flow now picks the register that stands for the
mean on the stage's wires, as sign-off picks it on its extraction, so it
pads the outputs for what sign-off asks: 402 hold buffers, against 458 in
release 1.0, whose pick padded them for more.

M7 budget
~~~~~~~~~

The top routes M1 to M7, and every third M7 track is reserved for chip routes
over the block. M7 is vertical, so the top's traffic over a partition runs
north to south, and M8 and M9 carry only power.

.. list-table:: Wires over each upper partition
   :header-rows: 1

   * - Signals for the lower partition
     - Wires
   * - Fill broadcast (``fill_texel``, ``fill_row``, ``fill_valid``)
     - 416
   * - Pixel (``pix_valid``, ``pix_data``)
     - 65
   * - Credits and ``stat_conflict``
     - 3
   * - Configuration
     - 3
   * - Reset, ``scan_en``, ``scan_mode``, ``scan_in``
     - 19
   * - Total
     - 506

An upper partition is 140 um wide, which is 2,187 M7 tracks at the 0.064 um
pitch, and 1,458 of them are usable. The 506 wires take 35% of those. Only the
results and ``scan_out`` of the partition above (87 wires) run over a lower
partition. These wires are about 115 um long and stay unbuffered, since
nothing can be placed over a partition.

The power grid takes some of the usable tracks too (see Power grid and IR
drop below). Over the 148.6 um of a built partition there are 1,549 usable
tracks, and the supply straps take 180 of them (62 in the spine), so the
signals still find 1,369, of which the 506 wires take 37%.

Power grid and IR drop
----------------------

* Partition: rails on M1 and M2, straps on M5 and M6, supply pins on the M6
  straps.
* Top: the same grid in the bands and channels, and an M8 and M9 mesh over
  the whole die. The top is fed at M9 points that stand for the chip's bumps,
  50 um apart on each rail. A bump lands on a pad about 10 um across over the
  M9 strap of its rail, so each bump feeds that strap at five points 2 um
  apart.

The top's grid is built so that the partitions' current reaches their M6
straps with little lateral wire on the thin layers:

* M9 straps are 3 um wide and 10 um apart on each net, so that every bump lies
  on one.
* M6 straps have a pitch of 5.4 um at both levels, with the two nets half a
  pitch apart. The two partition rows stand 118.8 um apart (a 108 um
  partition and the 10.8 um channel), which is 22 pitches, so the M6 straps
  of the bands and of all four partitions lie on one grid. A 1.7 um M8 strap
  lies over every M6 strap, of the same net. M8 carries the current sideways
  from the bump columns, so its width matters most: 1.7 um is the widest
  that keeps the 1 um spacing of wide straps at this pitch.
* M7 carries only minimum-width straps, because a wider strap could not keep
  the reserved tracks free. They stand on the first free track after a
  reserved one, on every sixth such track across the die and on every one
  within 6 um of a partition's middle. Where an M7 strap crosses an M8 strap,
  the V7 and V6 cuts stack onto the M6 strap below.
* The spine over a partition's middle is there because the partition draws
  its current at the middle of its M6 supply straps in the top's analysis,
  which is how the drop tool treats a block's pins.

In scratch runs on a routed top, with the grid rebuilt and sign-off's drop
check alone (237 to 239 mW), the steps gave the figures below. The first six
rows ran on the layout of the first full pass, the last three on the layout
of run ``top_signoff_3`` (partition outline applied, M6 pitch 5.4 um).

.. list-table:: Top drop by grid (scratch, first full pass layout)
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - M7 straps under each M9 strap only, 1.6 um M8 and M9, one point a bump
     - 17.3%
     - 14.2%
   * - M7 straps on every sixth track, M8 over M6, one point a bump
     - 2.70%
     - 2.93%
   * - The same with M8 half a pitch off the M6 straps
     - 3.45%
     - not run
   * - Every sixth track, pads of five points
     - 2.16%
     - not run
   * - Every third track, 3 um M9, pads
     - 1.66%
     - 1.88%
   * - Every sixth track and the spines, 3 um M9, pads
     - 1.37%
     - 1.72%
   * - The same on the new outline, 2 um M8 over every second M6 pair
       (sign-off of ``top_signoff_3``)
     - 1.84%
     - 2.18%
   * - The same with wider spines, 4 um M9 or every fourth track, each alone
       or together
     - 1.77 to 1.84%
     - 2.16 to 2.18%
   * - 1.7 um M8 over every M6 strap of one net (chosen, VSS aligned here)
     - 1.54%
     - 1.43%

The spines and M9 changed little. The drop is set by the M8 path from the
bump columns to the middle of each partition, up to 25 um sideways, and only
more M8 metal lowered it. Sign-off of the built top, with the VDD straps
aligned too, read 1.25% on VDD and 1.43% on VSS at 240.3 mW (run
``top_signoff_5``), and the same at 239.1 mW after the tree and hold round
(run ``top_signoff_6``).

The drops of the two levels add, because the partition's drop is measured
from its supply pins and the top's drop ends at those pins. We therefore
split the 3% limit into 1.0% inside a partition and 2.0% in the top, which
are the specification's limits at each level. The macros are taken at 1.5 mW
per bank and 1.0 mW per return SRAM, so each partition carries 12 mW of
macro power. The IR figures rest on those assumed values and the typical
macro views, so they are estimates.

Decap
-----

Every level places decap cells before detailed routing. We size them from
the charge that each level draws per cycle at TT (0.7 V) on the bench's
workload, *Q* = *P* / (*V* *f*), with the power by class of sign-off's power
check (release 1.1 runs ``partition_signoff_14`` and ``top_signoff_9``,
grade runs ``partition_1200mhz_signoff_4`` and ``top_1200mhz_signoff_4``;
the top's SRAMs and partitions left out).

.. list-table:: Charge per cycle at TT (pC)
   :header-rows: 1

   * - Level and grade
     - Clock network
     - Registers
     - Logic
     - Decap target
   * - Partition, 1.1 GHz
     - 3.00 (2.31 mW)
     - 6.94 (5.34 mW)
     - 6.61 (5.09 mW)
     - 71 pF
   * - Partition, 1.2 GHz
     - 3.20 (2.69 mW)
     - 6.96 (5.85 mW)
     - 7.25 (6.09 mW)
     - 73 pF
   * - Top, 1.1 GHz
     - 2.68 (2.06 mW)
     - 4.57 (3.52 mW)
     - 5.01 (3.86 mW)
     - 52 pF
   * - Top, 1.2 GHz
     - 2.46 (2.07 mW)
     - 4.53 (3.81 mW)
     - 5.40 (4.54 mW)
     - 50 pF

The clock network and the registers draw their charge within about 100 ps
of the clock edge, before the bumps and the package can supply it, while
the logic's charge spreads over the cycle. We let the explicit decap hold
half of that edge charge at a droop of 10% of the supply (70 mV), so the
target is 0.5 *Q* edge / 70 mV. The other half is taken as held by the
capacitance of the idle cells and the grid. That share is an assumption,
not a computed figure.

A decap cell's capacitance is taken from its fins. INVx1 has 6 fins and an
input capacitance of 0.62 fF at TT in the kit's Liberty, 0.103 fF a fin, and
a decap cell is one gate over the channel of each device, so DECAPx10 (60
fins) gives 6.2 fF, DECAPx6 3.7, DECAPx4 2.47, DECAPx2 1.24 and DECAPx1
0.62 fF. These are estimates. The kit's Liberty has no view of the decap
cells, so their leakage is in no power figure.

``insert_decaps`` (``flow/common.tcl``) runs in the route stage, after the
repair on global routes and before detailed routing:

* The level's target is split over regions by the charge of the clock
  buffers and registers in each: the partition's core in three stripes
  from north to south (queues and arbiter, crossbar, interpolator), the
  top's two bands. The channels take none.
* The core is cut into 5 um bins, ranked by their distance to the nearest
  clock buffer, clock gate (the drivers of the register banks) or SRAM pin.
  The nearest bins are filled first, largest cells first.
* No bin gives more than half of its free sites, so every region keeps free
  sites for later ECO cells, and no decap enters a blockage (the partition's
  strips in front of the bank pins, the top's channels).
* A decap takes the threshold voltage flavor of the cell it abuts, never
  SLVT, and is FIRM, so that the ECO's legalization leaves it under the
  routed wires.

.. list-table:: Decap placed (build of this release)
   :header-rows: 1

   * - Level
     - Cells
     - Capacitance
     - Target
   * - Partition, 1.1 GHz
     - 15,304
     - 59.1 pF (north 22.3, middle 18.8, south 18.0)
     - 71 pF
   * - Partition, 1.2 GHz
     - 15,089
     - 57.1 pF (north 21.2, middle 18.5, south 17.4)
     - 73 pF
   * - Top, 1.1 GHz
     - 11,695
     - 52.0 pF
     - 52 pF
   * - Top, 1.2 GHz
     - 11,240
     - 50.0 pF
     - 50 pF

The partition falls short of its target by about 20%, in its north and
middle stripes, where half of the free sites is less than the target asks.
We keep the free half there rather than meet the target. The targets leave
out the SRAMs' own charge, 15.6 pC a cycle for a partition's banks at the
1.5 mW a bank that the IR analysis assumes and 5.2 pC for the top's return
SRAMs, because their power is assumed and their views are typical only.
With it the partition would ask for 182 pF, so the targets are a floor. The
dynamic drop is not analyzed, by the flow or by sign-off, so neither the
target nor the shortfall is checked against a drop limit. Static IR drop is signed off as
before (Power grid and IR drop).

Spare cells
-----------

Every level holds islands of spare cells for metal-only changes. The mix
follows the final netlists of release 1.1. The partition is 19% inverters,
17% flops, 6% buffers and about 35% AND-OR and OR-AND gates (AO22, AO21,
OA222 and their kin), which NAND2, NOR2, AOI and OAI cells and inverters
rebuild, and 8% XOR, XNOR and adder cells of the interpolator. The top is
43% buffers, 24% inverters and 15% flops. Each island holds the same 22
cells, all RVT, and a tie cell:

.. list-table:: Island mix
   :header-rows: 1

   * - Kind
     - Cell
     - Count
   * - Inverter
     - INVx2_ASAP7_75t_R
     - 4
   * - Buffer
     - BUFx2_ASAP7_75t_R
     - 2
   * - NAND2, NOR2
     - NAND2x1_ASAP7_75t_R, NOR2x1_ASAP7_75t_R
     - 3, 2
   * - AOI21, OAI21, AOI22, OAI22
     - the x1 cells
     - 1 each
   * - Multiplexer
     - AO22x1_ASAP7_75t_R (the kit has no 2:1 multiplexer, so an AO22 and
       one of the island's inverters stand in for one)
     - 2
   * - XOR2
     - XOR2x1_ASAP7_75t_R (with an inverter, an XNOR)
     - 1
   * - Flop
     - SDFHx1_ASAP7_75t_R, a scan flop, so that a change can stitch it into
       a chain
     - 2
   * - Tie high, tie low
     - TIEHIx1_ASAP7_75t_R, TIELOx1_ASAP7_75t_R
     - 1, 1

``place_spare_islands`` (``flow/common.tcl``) adds them at the start of
detailed placement, after global placement and after the chains are
stitched, so no spare is in a chain. Every island cell is named
``spare_<island>_<kind>_<n>`` and found by query (``get_cells
spare_*_nand2_*``, or ``spare_07_*`` for one island). Every input is tied
low by the island's own ``spare_<island>_tie`` on the net
``spare_<island>_inputs``, the flops' scan enable and scan input too, and
every output is open. The island cells and
their tie nets are dont_touch, so repair, power recovery and the threshold
plan leave them as they are. The flops are left free, since the tree
builder must hang them on the core clock: their clock pins join the clock
net before the tree is built, so a metal-only change finds them clocked.

* The partition has 20 islands on a 5 by 4 grid over the logic between the
  bank columns, 22.7 um by 25.9 um apart, 440 spares. A cell inside the
  grid is at most 24.3 um from an island. The corners above the bank
  columns lie further out, and the worst cell so far stood 28.2 um away,
  so the check holds 32 um.
* The top has 16 islands, eight along the middle of the north band and
  eight in the rows over the return SRAMs, 38.4 um apart, none within 10 um
  of the vertical channel, 352 spares. The bands' cells lie within 51 um,
  and the check holds 60 um. The channels hold no island, since they are
  kept for clock buffers and repeaters, and the cells placed there lie far
  from a spare (Known limits).

``scripts/spare_check.py`` (``make check-spares``, in the project checks)
reads the final netlist and DEF of each level and fails unless every island
holds the mix, every island cell stands within 4 um of its island's middle
and outside the top's channel mouths, every input is on a tie cell, every
output is open, every flop is clocked, and every logic cell has a spare of
each kind within 32 um at the partition and 60 um in the top's bands. The
top's cells in the channels are measured but not held to a distance. It
refuses a broken copy with a loaded output, an open input and a missing
spare (``make check-spares-cases``). Its figures for this release are in
``runs/release_4.rst``, the record of this release.

A metal-only change reaches a spare by cutting the spare's inputs off its
island's tie net and its output net, and wiring them to the logic on the
routing layers. The base layers, the spare's place and the decap stay.

Scan and clock gating
---------------------

The design is full scan. The scan ports are in the RTL, and ``scan_out`` is
tied low there. Flops are swapped to ``SDFH`` scan flops after the floorplan
and stitched by location after global placement. Once the clock tree is
built, each chain is stitched again with the same flops and the same two
ends, leaf buffer by leaf buffer. A scan input fed from a flop on another
leaf sees the 5% derates on both clock branches below their common point,
about 10 ps at FF, and with the partition's 15 ps hold margin a third of all
scan inputs took a hold buffer. Leaf changes along the chains fell from 3,107
to 620 in the partition and from 951 to 276 in the top, and the scan inputs'
hold buffers from 1,806 to 151 in each partition in release 1.0 (201 in
release 1.1, Cell budget).

.. list-table:: Scan chains, planned and built (built: the chain files of the final layouts of ``partition_signoff_14`` and ``top_signoff_9``)
   :header-rows: 1

   * - Level
     - Flops planned
     - Flops built
     - Chains
     - Flops per chain, built
   * - Partition
     - 6,200
     - 5,348
     - 16
     - 334 to 335
   * - Top, core clock
     - 2,800
     - 2,537
     - 11
     - 230 to 231
   * - Top, ring clock
     - 250
     - 210
     - 1
     - 210

No chain may exceed 500 flops, so a partition can hold up to 8,000 flops and
the top's core side up to 5,500. The partition estimate is dominated by the
fill buffer and its port register (about 2,100 flops), the pixel queue (about
830), and the aligned and multiplied operands of the interpolator (about
1,700).

Clock gates are kit integrated clock gates behind the ``clock_gate`` wrapper.
Each pipeline stage is gated by its own valid bit, and the queue and buffer
entries by their write enables. ``scan_en`` is the test enable of every gate,
so that every gate is open during shift.

Clock gate enables
~~~~~~~~~~~~~~~~~~

Outside reset and shift, every gate is open in a cycle exactly when its
registers must take a new value at the next edge, and closed in every other
cycle. The table gives the rule for each gate in terms of the register state
at the start of the cycle. An open gate where the rule says closed changes no
port, because the registers reload values that nothing reads, so the
testbench compares every gate's enable at the cell pin with its rule at every
edge.

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Open when
   * - ``u_interpolator.g_stage_gate[5]`` and
       ``u_interpolator.u_channel_*.g_stage_gate[5]``
     - Edge 5 of the interpolator and of each channel
     - The texel register holds a pixel (``in_valid``).
   * - ``u_interpolator.g_stage_gate[n]`` and
       ``u_interpolator.u_channel_*.g_stage_gate[n]``, n = 6 to 11
     - Edge ``n`` of the interpolator and of each channel
     - Stage ``n-1`` holds a pixel (``stage_valid[n-1]``).
   * - ``u_texel_crossbar.u_clock_gate``
     - Pixel fields of the texel register
     - The head pixel left the queue at the last edge (``select_valid``,
       equal to ``pix_credit``).
   * - ``u_texel_crossbar.g_slot[s].u_clock_gate``
     - Texel of slot ``s``
     - The head pixel was granted its read of slot ``s`` at the last edge
       (``select_load[s]``).
   * - ``u_pixel_queue.g_entry[i].u_clock_gate``
     - Queue entry ``i`` (0 is the head)
     - The head leaves and entry ``i+1`` is valid, or the pin pixel goes to
       entry ``i`` as the first free entry after the head leaves. Entry 0
       also loads a pin pixel that bypasses the empty queue.
   * - ``u_fill_buffer.g_entry[f].u_clock_gate``
     - Row and texels of fill entry ``f``
     - A fill is in the pin register and ``f`` is the lowest free entry.
   * - ``u_request_input.u_drive_gate``
     - Pixel drive registers
     - The request input register holds a quad (``input_valid``).
   * - ``u_fill_input.u_broadcast_gate``
     - Fill broadcast register
     - The fill input register holds a fill (``input_valid``).
   * - ``u_return_buffer.g_stage[p].u_stage_gate``
     - Return staging register of partition ``p``
     - Partition ``p`` drives a result (``res_valid``).
   * - ``u_return_buffer.u_output_gate``
     - Output register
     - The output register is free (``ret_valid`` low or ``ret_ready``
       high) and the skid entry or a return SRAM read holds a quad.
   * - ``u_return_buffer.u_skid_gate``
     - Skid entry
     - A return SRAM read holds a quad and the output register is not free.
   * - ``u_ring_unit.u_stall_counters.u_hold_gate``
     - Counter snapshot
     - The counters answer a snapshot request (``answer``): one core cycle
       for each snapshot, between the snapshot command and the status read
       that sees ``snapshot_ready``, and no cycle from that read to the next
       command.
   * - ``u_ring_unit.u_ring_node.u_counter_gate`` (ring clock)
     - Counter registers of the ring node
     - A snapshot lands (``snapshot_land``), and in every cycle of the ring
       logic reset.

A partition has 48 gates and the top 10 of its own. The testbench holds
every gate to its rule at every core edge outside shift, from the 16th core
edge after ``core_rst_n`` rises (the logic reset ends 4 to 10 edges after
it, so the first edges after each reset go unchecked), reading each enable at
the clock gate cell's pins. Each interpolator stage gate follows the gate
before it at the last edge, each channel gate follows the interpolator gate
of its stage, and each return staging gate follows its partition's stage 11
gate; the request and fill gates are checked against the testbench's own
handshakes, and the snapshot hold gate's open cycles are counted against the
ring traffic. The crossbar, queue, fill buffer, crossbar slot, return output,
skid, hold and ring counter gates take their rules from checkers in the
modules that own them, which rebuild the rule from the module's signals.

The probes and checkers reach inside the design, which the sign-off bench
may not do, so they lie in a file of their own (``tb/clock_gate_probes.sv``)
that only ``make clock-gate-check`` builds in, running every run of the
bench's list on the RTL. The sign-off bench builds without it, checks no
gate and says so in each run, and the sign-off mutant runs therefore cannot
catch a fault that only a clock gate shows.

Approved cells
--------------

One script derives the approved cell list from the installed libraries at
build time. Synthesis, placement, clock tree, repair, hold fixing and ECOs all
use it. It removes:

* cells with a drive below x1 (the ``xp33``, ``xp5`` and ``xp67`` cells);
* AND-OR and OR-AND gates with a group of three inputs, in their inverting
  forms too (``AO33``, ``AOI31``, ``OA333`` and the like);
* SLVT flops and SLVT clock gates.

Tap, filler and decap cells are exempt. Flops, clock gates and clock tree
cells are RVT or LVT. SLVT goes only where repair needs it, and the flow holds
it to 25% of the instances against the 28% limit. An instance report per level
shows zero cells outside the list, clock tree and hold buffers included, and
the SLVT share.

After the ECO, a power recovery stage steps cells up in threshold voltage
(SLVT to LVT, LVT to RVT) wherever setup at SS stays at or above a floor,
20 ps in the partition and 40 ps at the top, and no endpoint falls below it
that was above it. Hold and the electrical limits may not get worse, and the
clock network, the cells on the partition's port paths and the macros
keep their cells. The three flavors of a cell share outline and pins, so the
routing stands. The partition's floor sits lower, since sign-off read its
setup 6 ps better than the flow's extraction, while at the top sign-off read
one path 29 ps worse (``runs/clock_plan_1.rst``).

Cell budget
-----------

The plan counted about 116,000 placed cells, from about 25,000 in each
partition and 16,000 in the top. The final netlists hold more, and
``scripts/cell_budget.py`` (``make cell-budget``) counts them by the stage
that placed them. Cells that a layout stage adds carry its prefix (``hold``,
``clkbuf``, ``rebuffer``, ``load_slew`` and so on), and every other cell
keeps its synthesis name. Fillers and decaps are not counted. Release 1.0
is the final netlists of ``partition_signoff_5`` and ``top_signoff_6``,
release 1.1 those of ``partition_signoff_14`` and ``top_signoff_9``.

.. list-table:: Placed cells by stage (``make cell-budget``), release 1.0 / release 1.1
   :header-rows: 1

   * - Row
     - Partition, one copy
     - Top
     - Whole block
   * - Logic from synthesis
     - 22,583 / 22,574
     - 5,036 / 4,924
     - 95,368 / 95,220
   * - Scan flops and clock gates
     - 5,396 / 5,396
     - 2,757 / 2,757
     - 24,341 / 24,341
   * - Clock tree
     - 282 / 282
     - 172 / 297
     - 1,300 / 1,425
   * - Hold buffers
     - 1,739 / 396
     - 3,319 / 3,837
     - 10,275 / 5,421
   * - Repair and port buffers
     - 1,931 / 1,948
     - 1,838 / 3,918
     - 9,562 / 11,710
   * - Repeaters (slew, load and length repair)
     - 19 / 15
     - 8,096 / 2,305
     - 8,172 / 2,365
   * - Taps
     - 1,585 / 1,585
     - 4,339 / 4,339
     - 10,679 / 10,679
   * - Placed, without taps
     - 31,950 / 30,611
     - 21,218 / 18,038
     - 149,018 / 140,482
   * - Placed, with taps
     - 33,535 / 32,196
     - 25,557 / 22,377
     - 159,697 / 151,161

Release 1.3 adds the spare islands, which the count gives a row of their
own, and decap, which it counts apart like the fillers. At 1.1 GHz:

.. list-table:: Placed cells by stage (``make cell-budget``), release 1.3 at 1.1 GHz (``project_checks_9``)
   :header-rows: 1

   * - Row
     - Partition, one copy
     - Top
     - Whole block
   * - Logic from synthesis
     - 22,344
     - 4,879
     - 94,255
   * - Scan flops and clock gates
     - 5,396
     - 2,757
     - 24,341
   * - Clock tree
     - 284
     - 233
     - 1,369
   * - Hold buffers
     - 534
     - 5,127
     - 7,263
   * - Repair and port buffers
     - 1,872
     - 4,161
     - 11,649
   * - Repeaters
     - 0
     - 1,955
     - 1,955
   * - Spare cells and island ties
     - 460
     - 368
     - 2,208
   * - Taps
     - 1,585
     - 4,339
     - 10,679
   * - Placed, without taps
     - 30,890
     - 19,480
     - 143,040

The partition also holds 15,304 decap cells and the top 11,695, and the
1.2 GHz grade 15,089 and 11,240.

Synthesis gives 28,106 cells for the partition and 7,960 for the top,
120,384 in all, so the logic and flop rows are what synthesis gave, less the
cells that repair rebuilt. The plan's 25,000 for a partition held 6,200 flops
and 18,800 other cells. The build has fewer flops (5,348 and 48 clock gates)
and more logic (about 22,600 cells). At the top the repeaters are the long
nets over the partitions, the fill broadcast to 1,664 pins and the four
result slices among them, and the taps are mostly the end caps of the short
rows in the vertical channel and between the return SRAMs. Neither level
pads or cuts function to meet the plan's figure.

Release 1.1 took the cells out at their causes (``runs/clock_plan_1.rst``):

* The router's crosstalk cures, which no limit asks for, buffered almost
  every net of the top at global route, and setup repair took most of the
  buffers out again. With them off the top keeps 2,305 repeaters, not 8,096.
  Its repair and port buffers rose from 1,838 to 3,918, a cause not traced
  further.
* The banks and the return SRAMs are clocked ahead of the registers that
  write them (Clock arrival plan): 768 hold buffers a partition and 832 at
  the top are gone.
* The fill data pins take their hold from the top's fill data registers,
  clocked two stages late: 731 hold buffers a partition fall to 108, and
  the unpack paths into those registers take 295 at the top.
* The flow picks the register that stands for the mean on the wires, as
  sign-off does, so the inputs and outputs are padded for what sign-off
  asks. The outputs, with their registers a stage late, take 402.

The hold buffers that remain have these causes (final netlists):

* The top's input ports take 2,266. Their minimum input delay of 0 counts
  from the register nearest the mean clock arrival, and at FF that
  register's early arrival and a port register's late one lie about 20 ps
  apart through the 5% derates, before the 8 ps uncertainty. Three plans to
  clock the input registers ahead were built and none was kept (Clock
  arrival plan).
* The pixel drive registers take 537, the return SRAM inputs 115 and the
  fill data pins 108 in each partition.
* The scan inputs take 201 in each partition and 92 at the top.

Verification
------------

The self-checking top-level testbench uses the reference model above and is
written apart from the RTL. Its runs are chosen by plusarg.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``test=workload``
     - Sustained traffic with fills, the peak rate, the rate with one fill
       every four cycles while the footprints move to new bank columns every
       quad (no fill is forced), the quiet latency and the largest latency
       with those fills. It also gives the activity for power.
   * - ``test=random``
     - Random requests, fills and back-pressure against the model.
   * - ``test=accuracy``
     - The directed worst cases of the arithmetic, bit-exact against the
       model and within one ulp of the exact sum.
   * - ``test=ordering``
     - A fill and a request on one slot at the same edge, one edge apart and
       queued, in both orders. Fills that meet a pixel behind a full pixel
       queue, and fills that must be forced while the pixels keep reading
       the same bank columns.
   * - ``test=conflict``
     - Bank conflicts and the ``bank_conflicts`` counter read over the ring.
   * - ``test=backpressure``
     - ``ret_ready`` falling and rising in any cycle.
   * - ``test=forced_fills``
     - One fill every four cycles with every footprint on bank columns 1
       and 2, so that every fill is forced: the rates and fills per cycle
       with fills on one, two, three and any partition, and the largest
       latency with forced fills.
   * - ``test=core_reset``
     - A core reset alone in mid-traffic, including during a partly written
       fill, and a request in the first cycle after it.
   * - ``test=ring_reset``
     - A ring reset alone in mid-message, the wait for a gap, and a message in
       the first cycle after it.
   * - ``test=ring_config``
     - Writes, reads and snapshots over the ring, and the switch of
       configuration at a quad boundary.
   * - ``test=inactive``
     - Inactive and format-disabled pixels returning all zero.

Every run also checks that an offered fill is taken within 64 cycles
outside a core reset. The bound follows from the arbiter: the oldest fill is
forced after 16 cycles once the older pixels on its bank and row have left,
which is at most twelve pixels of four read cycles each, and three edges
into the buffer and two for the credit make 53 cycles in all.

Sign-off holds the figures of these runs to the specification's limits:
at least 4.0 samples per cycle at peak, at least 3.7 with one fill every
four cycles in the workload run and with forced fills to any partition in
the ``forced_fills`` run, and a quiet latency of at most 17. The rates with
forced fills on one, two and three partitions, and the largest latency with
forced fills, are printed and not held to a limit, since they miss it
(Known limits).

1.2 GHz grade
-------------

The 1.2 GHz grade is the same block, from the same RTL and testbench, with
the same ports, latency in cycles, partition outline and floorplan, closed
at 0.833 ns at SS (0.63 V, 100 C) with hold at SS and FF. The 1.1 GHz build
stays the main one. ``make GRADE=1200mhz`` builds the grade into folders of
its own (``build/filter_partition_1200mhz``, ``build/texture_filter_1200mhz``)
from its own constraints (``constraints/*_1200mhz.*.sdc``), layout settings
(``flow/settings_*_1200mhz.tcl``, which read the main ones and add to them)
and sign-off configurations (``signoff/*_1200mhz.toml``). The top's port
budgets stay in ns as at 1.1 GHz (request 320 ps, fill 480 ps, return
410 ps), since the neighbours' delays do not scale with this block's clock.
The ring clock, scan shift, uncertainty, OCV and the IR split are unchanged.
The macros' power for IR scales with the clock to 1.64 mW a bank and
1.09 mW a return SRAM.

Where the time was missing
~~~~~~~~~~~~~~~~~~~~~~~~~~

A first build changed only the period (``runs/grade_1200mhz_1.rst``). The
partition met 0.833 ns with its flow unchanged: at global route setup was
+18.0 ps, and every class of paths kept at least the power recovery floor
of 20 ps. The top missed by 75 ps at global route and stopped before
detailed routing. Its worst paths by class, on the global routes:

.. list-table:: Worst setup slack at SS by path class, first build of the top, global routes
   :header-rows: 1

   * - Class
     - Worst (ps)
     - Failing endpoints
   * - Scan ports (``scan_in`` to the partitions' chains)
     - -81.7
     - 13
   * - Fill ports (``fill_*`` to the fill input registers)
     - -17.9
     - 6
   * - Fill broadcast (to the partitions' fill pins)
     - -6.9
     - 1
   * - Return port
     - +7.8
     - 0
   * - Request input logic
     - +21.8
     - 0
   * - Pixel drive (to the partitions' pixel pins)
     - +36.1
     - 0

The bank read and crossbar cycle, the interpolator and the partition's
datapath were not where the time was missing. The missing time lay at the
top's ports and at the boundary.

* *Scan ports.* At 40% of 0.833 ns the core ``scan_in`` ports on the east
  edge reach the west partitions' chains about 30 ps late, over 240 ps of
  wire, and the chain ends of the upper partitions leave the partition no
  share of the period that it can meet. These ports carry no data in
  ``func``: case analysis holds ``scan_en`` low, every scan flop takes its
  functional input, and the tester samples ``scan_out`` only while shifting.
  The grade's ``func`` constraints make setup from the core ``scan_in``
  ports and to the core ``scan_out`` ports false, and keep their hold
  checked and their 40% budgets. ``scripts/scan_port_check.py`` (``make
  check-scan-ports``) proves on both levels' final netlists that every
  ``scan_in`` port reaches only SI pins, that every ``scan_out`` port is
  driven only by a chain-end flop, and that every SE pin follows
  ``scan_en`` with an even number of inversions. Shift mode times these
  ports at 100 MHz as before.
* *Fill ports.* The unpack lanes drew the fill input registers up to 110 um
  east of their pins, and the port wire took most of the 326 ps that the
  480 ps budget leaves. Global placement now moves every register that
  takes a fill port through buffers alone to within 10 um of the west edge
  (``port_registers`` in the grade's top settings).
* *Fill broadcast, results, credits, status.* These are the boundary
  classes. They are held by the threshold plan and the partition budgets
  below.

Threshold plan
~~~~~~~~~~~~~~

The grade plans its SLVT cells by path class. Every repair, from placement
to the ECO, keeps to RVT and LVT (``slvt_by_plan`` in the grade's settings).
A scripted stage between the ECO and power recovery
(``flow/threshold_plan.tcl``) then steps the cells of each class's setup
paths under the class's target down one flavor a round (RVT to LVT, LVT to
SLVT), within the flow's 25% cap, without taking hold below the level's
margin or adding slew and load violations. A cell with less than twice the
hold margin of hold slack keeps its flavor, since a faster cell shortens
hold paths too, and registers take LVT at most, since the approved list has
no SLVT flop. The classes of each level together take every path, and the
stage stops on a class pattern that names no port or instance. Power
recovery keeps its floors (20 ps in the partition, 40 ps at the top), and
leaves the stepped cells as they are. At the grade's top it also leaves the
cells on the top's port paths and on the paths to and from the partition
pins, 32 cells deep, whose slack the partition budgets below count on.

The targets are slack at SS on the flow's extraction. The top's classes aim
at 30 ps, since sign-off reads the top up to 15 ps worse than the flow, and
the credit and status paths out of the partitions at 70 ps, since their
slack is what the partition's output budget for them must cover. The
partition's port classes aim at 30 ps and its inner classes at 25 ps.

.. list-table:: Threshold plan, worst slack of each class at SS before and after the stage, and cells stepped (``threshold_plan.rpt`` of the layouts of ``partition_1200mhz_signoff_4`` and ``top_1200mhz_signoff_4``)
   :header-rows: 1

   * - Level
     - Class
     - Target (ps)
     - Before (ps)
     - After (ps)
     - To LVT
     - To SLVT
   * - Partition
     - Input ports
     - 30
     - +2.4
     - +13.6
     - 49
     - 16
   * - Partition
     - Output ports, queues and arbiter
     - 30, 25
     - +28.1
     - +28.1
     - 0
     - 0
   * - Partition
     - Bank inputs, bank read
     - 25
     - +81.3, over 200
     - the same
     - 0
     - 0
   * - Partition
     - Crossbar and interpolator
     - 25
     - +25.1
     - +25.1
     - 0
     - 0
   * - Top
     - Fill ports
     - 30
     - +37.9
     - +37.9
     - 0
     - 0
   * - Top
     - Credits and status from the partitions
     - 70
     - over 200
     - the same
     - 0
     - 0
   * - Top
     - Eight other classes (request port, fill broadcast, pixel drive, results, return port, request input, unpack, return buffer)
     - 30
     - +58.3 or more
     - the same
     - 0
     - 0

The partition's input ports stop at +13.6 ps, short of their target: 1,821
cell steps were refused there because the cells keep less than twice the
hold margin of hold slack, most of them the hold buffers that hold the fill
data pins to their minimum of 25 ps. The partition signs off with +12.8 ps
on them. The output ports and the queues share their worst path,
``fill_credit`` at its budget of 670 ps, whose six cells are hold-limited
too, at +28.1 ps. At the top every class meets its target before the
stage. In build 14, before the repeaters were placed on their route
(Channel repeaters), the fill ports stood at +5.7 ps and took 36 cells to
LVT and 7 to SLVT. After power recovery the grade holds 16 SLVT cells in the
partition (0.05%) and none at the top, against the 28% limit, and the
instance report in the hand-off counts them.

Clock arrival at 0.833 ns
~~~~~~~~~~~~~~~~~~~~~~~~~

The grade keeps the three groups of sinks that release 1.1 clocks away from
the tree's balance (Clock arrival plan), with the same structure, since each
lead is derived from hold at FF, which the period does not change. What the
shorter period changes is the setup that a lead costs or gives, shown below
on sign-off's extraction of the signed-off layouts (``partition_1200mhz_signoff_4``,
``top_1200mhz_signoff_4``). The clock figures are from the clock report of
``project_checks_1200mhz_2``. The return SRAM and fill figures come from a
flat timing session for each corner over both levels, with the return
SRAMs' inputs, their read data and the fill broadcast registers as the
path ends.

.. list-table:: Clock arrival plan of the grade
   :header-rows: 1

   * - Group
     - Lead at SS
     - Lead at FF
     - Setup at SS
     - Hold at FF
   * - Texel banks (``BUFx12f`` of their own, three levels above the leaf)
     - 37.2 ps (139.8 against the registers' 177.0 ps)
     - 19.6 ps (83.4 against 103.0 ps)
     - bank inputs +31.2 ps (``addr_in[2]``)
     - bank inputs +18.7 ps
   * - Return SRAMs (the same)
     - 62.8 ps (275.2 against the top registers' mean of 338.0 ps)
     - 33.4 ps (177.9 against 211.3 ps)
     - inputs +330.0 ps, paths from the read data +475.1 ps
     - inputs +27.0 ps
   * - Fill data registers (two buffer stages late)
     - late by two stages
     - late by two stages
     - fill broadcast to the partitions' fill pin registers +81.5 ps
     - fill data pins at least 43.3 ps after the partition's mean, against
       a minimum of 25 ps

At 1.1 GHz the banks led by 39.0 and 19.2 ps, and the bank address kept
+34.1 ps. The bank read and crossbar cycle has no path under 200 ps of
slack in the grade's partition. One late stage fewer on the fill data
registers would give the broadcast about 19 ps that it does not need, and
take the fill data pins about 19 ps earlier: to some 24 ps after the mean
in the signed-off layout, under their minimum of 25 ps. Two stages keep
the margin across the builds.

Partition budgets
~~~~~~~~~~~~~~~~~

At 1.1 GHz the partition's budgets were half the period on every port, and
the top delivered the fill data pins about 670 ps after the partition's mean
at SS (design review, row 34), so the views were no true contract. For the
grade each group's budget comes from what the top delivers, measured by
``scripts/boundary_report.tcl`` on the top's routed layout, from the mean
clock arrival at the partition's registers:

* at SS, the latest arrival at each input group, and for each output group
  the output delay that the top's required times ask of the pins (the
  period less the setup uncertainty and the required time);
* at FF, the earliest arrival at each input group, and for each output group
  the latest time until which the top's hold checks need the pins to stay.

Each maximum delay is the latest figure over the top's builds 7 to 12
(``runs/grade_1200mhz_1.rst``) plus a margin of 60 ps, rounded up to 10 ps,
or at least 40 ps where the partition cannot meet more: the credits, whose
670 ps the partition meets with +28.1 ps, and the status. Each minimum input
delay kept at least 10 ps below the earliest arrival, and each minimum
output delay held the pins at least 10 ps beyond the time that the top's
hold checks need. Since release 1.5 the minimums follow the rule of
Partition ports: the top's earliest arrival at FF less 15 ps, and the
partition's earliest output at FF less 20 ps. The fill data pins' window, from their minimum to their
maximum, is what the partition's fill pin registers can take: at 25 and
670 ps they missed by 1.9 ps, at 25 and 650 ps they meet. ``make boundary-report boundary-report-maximums`` fails
any group that keeps less than 10 ps, and the partition closes its own
timing against these budgets. Flat timing over both levels checks the sum.

.. list-table:: Partition budgets of the grade against what the top delivers (ps; the latest or earliest over builds 7 to 12, then the signed-off layouts in ``project_checks_1200mhz_2``; minimums of release 1.5 from the top of release 1.4, Partition ports)
   :header-rows: 1

   * - Group
     - At SS, latest over builds / signed off
     - Maximum delay
     - At FF, earliest over builds / signed off
     - Minimum delay
   * - Pixel in
     - 506.4 / 484.3
     - 570
     - 36.3 / 37.0
     - 36 (15 up to release 1.4)
   * - Fill data in
     - 604.1 / 563.6
     - 650
     - 41.1 / 43.3
     - 43 (25)
   * - Fill valid in
     - 450.2 / 438.0
     - 520
     - 37.1 / 40.7
     - 36 (15)
   * - Configuration in
     - 547.6 / 449.3
     - 610
     - 72.3 / 74.2
     - 83 (15)
   * - Reset in
     - 310.7 / 249.8
     - 380
     - 35.8 / 41.2
     - 39 (0)
   * - Result out, asked; held until
     - 489.1 / 370.3
     - 550
     - 10.1 / 8.0
     - -29 (-30 up to release 1.4, which held 38.0)
   * - Credits out, asked; held until
     - 621.1 / 581.3
     - 670
     - -16.4 / -37.6
     - -12 (0, which held 8.0)
   * - Status out, asked; held until
     - 529.3 / 544.9
     - 570
     - -12.3 / -18.9
     - -27 (-15, which held 23.0)
   * - Scan ports
     - setup false at the top
     - 40% of the period
     - ``scan_in`` 5.3 / 13.8
     - ``scan_in`` 13 (-15)

Up to release 1.2 the figures moved with every top layout: the partition's
budgets changed its own repair, its views changed with it, and the top was
repaired against the views, not against the budgets. While power recovery still spent the top's
paths to and from the partition pins down to its floor, the output delays
asked moved by up to 100 ps between builds. With those cells kept they
still moved, by 126 ps on the results from build 7 to build 8, when repair
gave up SLVT, and by 92 ps on the configuration pins from build 11 to build
12, and by 78 ps on the credits from build 14 to build 15, whose
repeaters moved. The signed-off top keeps every group at least 25.1 ps
inside its budget (the status, asked 544.9 ps of 570 ps), and the boundary
report runs on
every grade build and fails a layout that breaks a budget. These figures
count from the mean with the partition's driving cell (Partition ports), 22
to 23 ps later at SS than the partition's pin. Since release 1.3 the grade's
top is repaired against the budget views (Budget views), and the boundary
report counts from the pin, so the top keeps the budgets by construction.
On the grade's layouts of this release (``project_checks_1200mhz_4``) every
input group is at least 124.5 ps inside its maximum at SS, the credits 75.6
ps and the status 140.3 ps, and at FF the fill data pins are 33.0 ps above
their minimum.

Channel repeaters
~~~~~~~~~~~~~~~~~

Repair at the top's detailed placement buffers the fill, result and scan
nets along their routes, and where a route crosses a partition it leaves
the repeater over the partition, on no row. Logic that setup repair
rebuilds on such a path lands there too. The vertical channel takes
repeaters as well, although the tree later makes it an exclusive region
for its trunk (Floorplan). In the build before this work the first
legalization moved these cells up to 50.4 um to the nearest free sites,
and rebuilt logic piled up at the vertical channel's south mouth. The
legalization that follows with the channels blocked then took every
repeater out of both channels, moving cells up to 120.5 um and adding 18%
to the wire length before the tree.

The grade's top now places them on their own route, as a step of detailed
placement (``channel_repeaters`` in the grade's top settings). Each cell
over a partition and each repeater in the vertical channel goes to the
point of its route that adds least wire to its nets. A repeater goes into
the horizontal channel at the same x, where its net crosses the channel
beside the partition pins that face it, and any cell may go into the band
beyond the partition at the same x. A cell that would land within 10 um of
the vertical channel's x steps aside to that distance, toward its nets'
pins. The repeaters in the horizontal channel keep their sites while the
channels are blocked for the other cells, and the vertical channel stays
blocked while placement improvement runs.

.. list-table:: Grade top, build 14 against the build with repeaters on their route (flow reports)
   :header-rows: 1

   * - Figure
     - Build 14
     - On their route
   * - Cells placed on their route
     - none
     - 500 (360 from the vertical channel); 181 repeaters to the
       horizontal channel, 319 cells to the bands
   * - Largest move of the first legalization
     - 50.4 um
     - 5.2 um (those cells 4.5 um at most, 1.8 um mean)
   * - Moves of those cells in placement improvement
     -
     - 50.7 um at most, 8.7 um mean
   * - Largest move with the channels blocked, wire length change
     - 120.5 um, +18%
     - 0.6 um, 0%
   * - Non-clock cells in the mouths after the tree stage (horizontal
       channel, north band, south band, each 10 um either side of the
       vertical channel)
     - 154, 360, 521
     - 144, 294, 442
   * - Of them buffers and inverters, after the tree stage and in the final
       layout
     - 154, 358, 130; 348, 926, 223
     - 142, 293, 92; 211, 801, 101
   * - Setup at SS after the tree (placement estimate)
     - +32.4 ps
     - +45.4 ps
   * - Setup at SS on global routes, before and after repair
     - -107.2 ps, +2.7 ps
     - -138.1 ps, +15.5 ps
   * - Buffers of setup repair at global route, inserted and removed
     - 1,675 and 561
     - 600 and none
   * - Hold buffers, global route and ECO
     - 4,317
     - 4,274
   * - Wire length after detailed routing (of it on M7)
     - 396,530 um (113,191 um)
     - 387,958 um (116,367 um)
   * - Setup at SS after the ECO, before the threshold plan
     - +5.7 ps
     - +37.9 ps
   * - Cells of the top
     - 18,301
     - 17,629
   * - SLVT cells that the threshold plan gave
     - 7 (fill ports)
     - 0

The mouths are less crowded than before, not clear. Placement
improvement moves the placed cells on by up to 50.7 um, and the tree
stage's repair puts its buffers on free sites near the mouths. In the final
layout the north band's mouth holds 801 buffers and inverters, a fifth of
its area: 628 slew and load repair buffers and 166 of setup repair, on the
long nets that leave the north band. Two further
builds tried to clear them. With the mouths blocked for every cell from
detailed placement through the tree stage they held no cell after the
tree, but the top reached only +11.8 ps at the ECO with 18,371 cells and 9
SLVT cells, since the south mouth holds return buffer logic. Spreading the
cells that step aside by up to 40 um along the channel, without the
blockages, gave +9.3 ps, 17,857 cells and 11 SLVT cells. Neither was kept.
From one top layout to the next these figures move by more than the
differences between the three builds, so the comparison rests on the
legalization moves, which are exact, and on one build of each kind.

Hold repair on the global routes stopped at its buffer limit in the kept
build, and the ECO's hold repair closed the rest (hold at FF -6.4 ps before
the ECO, +16.4 ps after it). The tree stage's port buffers still move up to
56.1 um: the ring and scan ports on the east edge beside the lower right
partition have no row between the partition and the die edge. Those ports
run at 250 MHz and 100 MHz, and this was left as it is.

Known limits
------------

* Footprints that keep reading the same bank columns force a fill cycle
  for every fill, and each forced cycle costs its partition a read cycle.
  With one fill every four cycles the rate then holds 3.7 only while no
  partition takes more than 30% of the fills. With fills on one partition
  it is 3.274 samples per cycle (0.182 fills per cycle, 3.273 in the 1.2
  GHz grade's bench), on two partitions in turn 3.500 and on three 3.668,
  against 3.7 (``test=forced_fills``, Throughput).
* With forced fills the latency reaches its bound of 27 cycles, against
  the 17-cycle limit (Latency with fills).
* With at most 17 quads out, as the address unit's slot FIFO and the
  shader's return credits allow, the rate with forced fills to random
  partitions is 3.685 to 3.697 in the cycle model, against 3.7 (run
  ``forced_fills_1``, Throughput).
* The figures that rest on the macros' typical views and assumed power stay
  estimates: SRAM timing, bank and return SRAM power and the IR drop. The
  top's drop also rests on the assumed bump map (Power grid and IR drop).
* The built design places 138,916 logic cells without taps and 2,208 spare
  cells at 1.1 GHz (144,505 and 2,208 at 1.2 GHz) in release 1.5, against the 116,000 of
  the plan (Cell budget). Synthesis gives 119,369, and the layout adds hold
  buffers, repair and port buffers, the top's repeaters and the tree.
* The top's input ports take 2,401 hold buffers at 1.1 GHz and 2,473 at
  1.2 GHz in release 1.5 (run record *Hold buffer recovery*), at their
  minimum input delay of 0, and no plan of their registers' clock that was tried took them out
  without moving them to the pixel drive registers (Clock arrival plan).
* The hold buffer counts move by some hundreds from one top layout to the
  next, since every partition layout rebuilds the top's tree. The 1.1 GHz
  block holds 5,916 (7,263 in release 1.4) and the grade's 6,193 (8,143).
  The ECO stage's recovery leaves the buffers on paths from or to ports,
  SRAMs and partitions, whose hold follows a reference register that the
  flow picks anew at each extraction or a slew-dependent table: 706 stand
  on the partition pins at 1.1 GHz and 621 at 1.2 GHz (run record *Hold
  buffer recovery*).
* The top keeps the partition's budgets by construction only as far as its
  own repair closes on the budget views. The boundary report and flat
  timing still decide, and the views' margins rest on sign-off reading the
  top's long nets at most 15 ps slower than the flow.
* The input minimums keep 15 ps below what the top of release 1.4
  delivers, while a new top layout moved arrivals by up to 28 ps; a top
  that brings a group earlier pays with its own hold buffers, and the
  boundary report decides (design review, row 75).
* The top's cells in the channels (1,176 at 1.1 GHz, 1,159 at 1.2 GHz in
  release 1.5) lie up to 142.3 um and 142.5 um from the nearest spare, since
  the channels hold no island (Spare cells; spare checks of
  ``project_checks_11`` and ``project_checks_1200mhz_6``).
* The decap targets leave out the SRAMs' charge, and the partitions hold
  about 80% of theirs. Dynamic drop is not analyzed (Decap).
* The grade's partition input ports stop at +13.6 ps on the flow's
  extraction, short of their 30 ps plan target, since the hold buffers of
  the fill data pins keep their threshold voltage.
* The grade's vertical channel mouths are less crowded than in build 14 but
  not clear, and the tree stage's port buffers of the east ring and scan
  ports move up to 56.1 um (1.2 GHz grade, Channel repeaters).
* The grade's top hold repair on the global routes stops at its buffer
  limit, and the ECO closes the rest.
* The hand-off's shift constraints time the registers behind the clock
  gates only where the kit's flop libraries are read without the gate's arc
  condition, as sign-off reads them. With the libraries as installed, a
  timer leaves 6,714 partition endpoints untimed in shift mode (integration
  notes, Hand-off).
* The abstracts carry no antenna data, since the kit has no antenna rules
  or antenna areas, and the Liberty views no dynamic power. Since release
  1.5 the views carry the leakage of each corner and the top is laid out
  on them.
* Sign-off's power figure of the top adds each partition copy's own run
  and also the partitions' leakage from their views, so that leakage
  (4.172 mW at 1.1 GHz) is counted twice; the figures of release 1.5 give
  it with and without (design review, row 81).
