Texture filter pipe interface
=============================

The texture filter pipe (``texture_filter``) takes one pixel quad per core
clock from the texture address unit, filters four bilinear samples from its
texel store and returns one FP16 RGBA quad per core clock to the shader core.
Texels are written into the store by fill sectors from the L2 return. A
configuration ring on its own clock sets the format enables and the NaN
policy, and reads four stall counters.

This note gives what is seen at the ports and at the ring registers. It is
enough to build a testbench from. Bit ranges are ``[msb:lsb]``, and every
port is sampled at the rising edge of its clock.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - Core clock, 0.909 ns (1.1 GHz). Times every port but the ring.
   * - ``core_rst_n``
     - in
     - Core reset, active low, asynchronous to both clocks.
   * - ``ring_clk``
     - in
     - Ring clock, 4.0 ns, asynchronous to ``core_clk``.
   * - ``ring_rst_n``
     - in
     - Ring reset, active low, asynchronous to both clocks.

Each reset is taken through its own two-stage synchronizer, for assertion as
well as release. ``req_ready``, ``fill_ready`` and ``ret_valid`` are
registers that are cleared at the first ``core_clk`` edge that samples the
synchronizer output low. ``ring_out_valid`` is its register ANDed with the
synchronizer output, so it falls one edge sooner than a cleared register
would. The logic behind the ports is reset one clock after the synchronizer
output. Ready and valid outputs therefore change only just after a clock edge
of their own domain, never in the middle of a cycle.

Request port
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``req_valid``
     - in
     - A quad request is offered.
   * - ``req_ready``
     - out
     - The pipe takes the offered quad. Driven by a register.
   * - ``req_data[255:0]``
     - in
     - Pixel ``p`` (0 to 3) in bits ``[64p+63:64p]``, laid out as below.

A quad is accepted at an edge where ``req_valid`` and ``req_ready`` are both
high. ``req_data`` may change freely while ``req_valid`` is low. An offer may
be withdrawn or changed before it is taken. The quad present at the
accepting edge is the one taken.

.. list-table:: Pixel fields, bits within one 64-bit pixel
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 0
     - ``active``
     - 1 for a pixel to filter. An inactive pixel returns zero.
   * - 1
     - ``format``
     - 0 for RGB9E5, 1 for R11G11B10.
   * - 11:2
     - ``slot0``
     - Texel (x0, y0) as ``{bank[2:0], row[6:0]}``.
   * - 21:12
     - ``slot1``
     - Texel (x1, y0).
   * - 31:22
     - ``slot2``
     - Texel (x0, y1).
   * - 41:32
     - ``slot3``
     - Texel (x1, y1).
   * - 49:42
     - ``frac_u``
     - Horizontal fraction, in 1/256.
   * - 57:50
     - ``frac_v``
     - Vertical fraction, in 1/256.
   * - 63:58
     - reserved
     - Ignored.

A slot names a word of the texel store of the partition that serves the
pixel: pixel ``p`` of every quad is filtered by partition ``p`` from that
partition's own store. The four slots may name any banks and rows. Slots that
name the same bank and row are read once. Slots that name the same bank in
different rows are a bank conflict (see Bank conflicts).

The pixel's ``format`` is used only for the format enable. The texels were
unpacked by the format of their fill.

Fill port
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``fill_valid``
     - in
     - A fill sector is offered.
   * - ``fill_ready``
     - out
     - The pipe takes the offered sector. Driven by a register.
   * - ``fill_data[255:0]``
     - in
     - Eight packed 32-bit texels. Texel ``b`` in bits ``[32b+31:32b]``.
   * - ``fill_partition[1:0]``
     - in
     - Partition whose store is written.
   * - ``fill_row[6:0]``
     - in
     - Row written in each of the eight banks.
   * - ``fill_format``
     - in
     - 0 for RGB9E5, 1 for R11G11B10.

A sector accepted at an edge writes texel ``b`` into bank ``b``, row
``fill_row``, of partition ``fill_partition``, for ``b`` from 0 to 7. An
offer may be withdrawn or changed before it is taken. The sector present at
the accepting edge is the one taken.
``fill_ready`` is high only while every partition has a free fill buffer
entry. The format enables do not apply to fills.

.. list-table:: Packed texel formats
   :header-rows: 1

   * - Format
     - Red
     - Green
     - Blue
     - Exponent
   * - RGB9E5
     - ``[8:0]`` mantissa
     - ``[17:9]`` mantissa
     - ``[26:18]`` mantissa
     - ``[31:27]`` shared, bias 15
   * - R11G11B10
     - ``[10:6]`` exponent, ``[5:0]`` mantissa
     - ``[21:17]`` exponent, ``[16:11]`` mantissa
     - ``[31:27]`` exponent, ``[26:22]`` mantissa
     - per channel, bias 15

Unpacked texel
~~~~~~~~~~~~~~

Each texel is unpacked once, on its way into the store, to three 17-bit
channels. Channel ``c`` (0 red, 1 green, 2 blue) stands in bits
``[17c+16:17c]`` of a 51-bit texel, and holds ``{class[1:0], e[4:0],
s[9:0]}``. A finite channel has the value ``s * 2^(e-24)``.

.. list-table:: Channel classes
   :header-rows: 1

   * - ``class``
     - Name
     - ``e``, ``s``
   * - 0
     - finite, nonzero
     - as below
   * - 1
     - zero
     - both 0
   * - 2
     - infinity
     - both 0
   * - 3
     - NaN
     - both 0

.. list-table:: Unpack of a finite, nonzero channel
   :header-rows: 1

   * - Format and channel
     - Packed exponent ``E``
     - ``e``
     - ``s``
   * - RGB9E5, any
     - 0 to 31
     - ``E``
     - mantissa (9 bits)
   * - R11G11B10, red or green
     - 1 to 30
     - ``E``
     - ``(64 + M) * 8``
   * - R11G11B10, red or green
     - 0
     - 1
     - ``M * 8``
   * - R11G11B10, blue
     - 1 to 30
     - ``E``
     - ``(32 + M) * 16``
   * - R11G11B10, blue
     - 0
     - 1
     - ``M * 16``

An RGB9E5 channel is zero when its mantissa is zero, whatever the exponent,
and has no infinity or NaN. An R11G11B10 channel is zero when ``E`` and
``M`` are both zero, infinity when ``E`` is 31 and ``M`` is zero, and NaN
when ``E`` is 31 and ``M`` is not zero.

Return port
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``ret_valid``
     - out
     - A filtered quad is offered. Driven by a register.
   * - ``ret_ready``
     - in
     - The shader core takes it.
   * - ``ret_data[255:0]``
     - out
     - Pixel ``p`` in bits ``[64p+63:64p]``: red ``[15:0]``, green
       ``[31:16]``, blue ``[47:32]``, alpha ``[63:48]``, each FP16.

Quads return in the order in which they were accepted, one per edge at most.
Once ``ret_valid`` is high it stays high, with ``ret_data`` unchanged, until
the quad is taken. ``ret_ready`` may fall and rise in any cycle.

An active pixel of an enabled format returns its filtered red, green and blue
and an alpha of 1.0 (``16'h3C00``). An inactive pixel, and an active pixel
whose format is disabled, returns all 64 bits zero, alpha included.

Filtering
---------

For one pixel, with ``u = frac_u`` and ``v = frac_v``, the four weights are
17-bit integers that sum to 65536:

.. list-table::
   :header-rows: 1

   * - Slot
     - Weight
   * - ``slot0``
     - ``w0 = (256 - u) * (256 - v)``
   * - ``slot1``
     - ``w1 = u * (256 - v)``
   * - ``slot2``
     - ``w2 = (256 - u) * v``
   * - ``slot3``
     - ``w3 = u * v``

Each of red, green and blue is filtered alone. A texel contributes to a
channel only if its weight is not zero. With ``nan_policy`` 1, a NaN channel
is read as zero. Then, over the contributing channels:

1. If any is NaN, the result is the canonical NaN ``16'h7E00``.
2. Else, if any is infinity, the result is ``16'h7C00``.
3. Else, if none is finite and nonzero, the result is ``16'h0000``.
4. Else the result is the block-floating-point sum below, rounded once to
   FP16, to nearest with ties to even, with FP16 subnormals.

The sum follows the block-floating-point scheme of *BE-HB: A Hybrid
Bit-Width Convolution Processing Unit Based on Block Floating Point*
(Journal of Computer Research and Development, 2026), sections 2 and 4.1.
With ``F = 27`` fraction bits, ``E`` the largest ``e`` over the
contributing finite nonzero channels, and ``d_t = E - e_t``:

* ``a_t = floor(s_t * 2^F / 2^d_t)`` for a contributing finite nonzero
  channel, else 0;
* ``S = a_0 * w0 + a_1 * w1 + a_2 * w2 + a_3 * w3``;
* the result is ``S * 2^(E - 24 - 16 - F)``, rounded once.

The result is never negative and never above 65408, so it never overflows.
It is within one FP16 ulp of the exact weighted sum
``sum(w_t * s_t * 2^(e_t - 24)) / 65536``. The reference model in ``tb/``
computes every bit of it.

Ordering and hazards
--------------------

* A request accepted at edge ``t`` reads, for each slot, the texel of the
  last fill accepted before edge ``t`` that wrote that partition, bank and
  row. A fill accepted at ``t`` or later is not seen. A fill and a request
  accepted at the same edge are therefore ordered request first.
* A slot that no fill has written since the last core reset reads an
  undefined texel. The result of such a pixel is undefined, and so is every
  texel after a core reset, including those of fills that were written in
  part. The address unit must invalidate all its tags on a core reset.
* Quads return in acceptance order. Pixels of one quad are filtered by the
  four partitions independently.
* A fill costs a read cycle only when the pixels keep reading its banks for
  16 cycles, and a bank conflict costs one cycle for each further row read
  from one bank. Either delays the quads behind it in that partition, and
  ``req_ready`` waits for the slowest partition.

Bank conflicts
~~~~~~~~~~~~~~

An active pixel of an enabled format reads all four slots, whatever their
weights. For each bank, the distinct rows that its slots name in that bank
are read in separate cycles. The pixel takes ``n`` read cycles, where ``n``
is the largest number of distinct rows named in one bank, and adds ``n - 1``
to the bank conflict counter. Inactive and disabled pixels read nothing.

Latency and rate
~~~~~~~~~~~~~~~~

With ``ret_ready`` high, no fills and no bank conflicts, a quad accepted at
edge ``t`` is offered on ``ret_data`` from just after edge ``t + 15`` and
taken at edge ``t + 16``. That is 16 core cycles against the limit of 17.
The pipe takes a quad every cycle while ``ret_ready`` is high and no
conflict or forced fill cycle occurs, which is four samples per cycle.

A fill that has waited 16 cycles in its partition's fill buffer, because
the pixels keep reading its banks, is forced: it takes one cycle in which
that partition grants no pixel. With forced fills, ``ret_ready`` high and no
bank conflicts, a quad is taken at most 27 cycles after its acceptance,
provided that no fill waits for an older pixel of its own bank and row
(specification, Latency with fills). Up to 27 quads can then be out at
once, and a requester that allows fewer holds the rate below four samples
per cycle.

Configuration ring
------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``ring_in_valid``
     - in
     - A byte arrives from the previous node.
   * - ``ring_in_data[7:0]``
     - in
     - The byte.
   * - ``ring_out_valid``
     - out
     - A byte goes to the next node. Driven by a register.
   * - ``ring_out_data[7:0]``
     - out
     - The byte. Driven by a register.

The ring has no back-pressure. Every byte that the node takes is passed on
one ``ring_clk`` cycle later, changed as below. A message is exactly six
bytes on consecutive cycles with ``ring_in_valid`` high, and messages are
separated by at least one cycle with ``ring_in_valid`` low.

.. list-table:: Message bytes
   :header-rows: 1

   * - Byte
     - Contents
   * - 0
     - Hop count ``H``.
   * - 1
     - ``{done, command[2:0], register[3:0]}``.
   * - 2 to 5
     - Data bits ``[7:0]``, ``[15:8]``, ``[23:16]``, ``[31:24]``.

Byte 0 leaves the node before byte 1 has arrived, so the hop count is
handled without regard to ``done``: a nonzero ``H`` is passed on as ``H - 1``,
and an ``H`` of zero is passed on as zero. A message that arrives with ``H``
zero and ``done`` clear is for this node: it is passed on with ``done`` set,
and its command is carried out. Any other message is passed on with bytes 1
to 5 unchanged. A ring master therefore sends each message with ``H`` equal
to the number of nodes before its target, and finds it back with ``H`` zero
and ``done`` set.

A run of another length is passed on by the same rules, byte by byte. It
never writes, and a read or snapshot in it acts at byte 1.

.. list-table:: Commands
   :header-rows: 1

   * - Command
     - Name
     - Action
   * - 1
     - write
     - The data is written to the register once the six bytes have arrived
       and the next cycle has ``ring_in_valid`` low. A run of any other
       length writes nothing. Data bytes pass unchanged.
   * - 2
     - read
     - Data bytes 2 to 5 are replaced, as they pass, by the register's value
       at the cycle in which byte 1 arrived.
   * - 3
     - snapshot
     - Clears ``snapshot_ready`` and copies the four stall counters into
       the counter registers. ``snapshot_ready`` is set when the copy has
       landed. Data bytes pass unchanged.
   * - other
     - none
     - Only ``done`` is set.

.. list-table:: Ring registers
   :header-rows: 1

   * - Register
     - Name
     - Access
     - Reset value
     - Contents
   * - 0
     - ``control``
     - read, write
     - ``32'h3``
     - ``[0]`` enable RGB9E5, ``[1]`` enable R11G11B10, ``[2]``
       ``nan_policy`` (0 canonical NaN, 1 NaN read as zero). Other bits
       read 0.
   * - 1
     - ``status``
     - read
     - ``32'h2``
     - ``[0]`` ``snapshot_ready``, ``[1]`` ``config_pending``: a written
       ``control`` value, or the reset value after a ring reset, has not yet
       been applied by the core, or a core reset has cleared the core's copy
       and the core has not yet applied ``control`` again. It reads 1 after a
       ring reset until the core has applied the reset value, and after a
       core reset as given under Resets.
   * - 4
     - ``request_stalls``
     - read
     - ``32'h0``
     - Snapshot of the core cycles with ``req_valid`` high and
       ``req_ready`` low.
   * - 5
     - ``fill_stalls``
     - read
     - ``32'h0``
     - Snapshot of the core cycles with ``fill_valid`` high and
       ``fill_ready`` low.
   * - 6
     - ``return_stalls``
     - read
     - ``32'h0``
     - Snapshot of the core cycles with ``ret_valid`` high and
       ``ret_ready`` low.
   * - 7
     - ``bank_conflicts``
     - read
     - ``32'h0``
     - Snapshot of the bank conflict cycles, summed over the four
       partitions.
   * - other
     - none
     - read
     - ``32'h0``
     - Writes are ignored.

The four counters live in the core domain. They are 32 bits, saturate at
``32'hFFFF_FFFF``, and are cleared only by a core reset. A snapshot returns
counts that are exact up to a core edge between the snapshot command and the
setting of ``snapshot_ready``. Stall cycles in the first nine core cycles
after ``core_rst_n`` rises may or may not be counted.

A new ``control`` value reaches the core through a handshake. The core then
holds ``req_ready`` low until every accepted quad has returned (has been
taken at the return port), applies the value, and raises ``req_ready``
again. A value equal to the one in force is applied at once, without
holding ``req_ready`` low. Every quad is filtered with the
configuration in force when it was accepted. A quad accepted before the
write message reached the node uses the old value, and the first quad
accepted after ``config_pending`` has fallen uses the new one. Between the
two the switch point is free, but it is the same for all four pixels of a
quad and never goes back.

Resets
------

A reset is seen only if its pin is low at a rising edge of its own clock. A
``core_rst_n`` pulse that is seen resets the core logic for at least four
core cycles. A ``ring_rst_n`` pulse that is seen resets the ring logic for
as many ``ring_clk`` cycles as the synchronizer saw it low, at least one.

Core reset alone
~~~~~~~~~~~~~~~~

``req_ready``, ``fill_ready`` and ``ret_valid`` fall at the third
``core_clk`` edge after ``core_rst_n`` falls, and stay low while it is low.
The first synchronizer stage takes the low level at the first edge, the
synchronizer output is low from the second, and the port registers are
cleared at the third. When ``core_rst_n`` falls inside the setup window of
the first edge, that stage can resolve high and take the low level one edge
later, and the ports then fall at the fourth edge. Up to and including the
edge at which they fall, the ports work as usual: a quad that is returned
then is correct, and a quad or fill that is accepted then is dropped with
everything else in flight. Every quad and fill in flight is dropped, no quad
is returned for it, the stall counters are cleared, and the texel store
becomes undefined.

The ring registers keep their values, except ``config_pending``
(``status[1]``). Because the core has lost its copy of the configuration,
``config_pending`` is set at the second ``ring_clk`` edge after the core edge
that follows the ports' fall (the third on a late resolution of the ring
side's synchronizer), so within 5 core cycles plus 3 ring cycles of the fall
of ``core_rst_n``, and stays set while ``core_rst_n`` is low.

After ``core_rst_n`` rises, ``fill_ready`` rises within 8 core cycles. The
core asks the ring side for the configuration, and ``req_ready`` rises only
when that copy has landed, within 64 core cycles plus 8 ring cycles.
A core reset that ends while ``ring_rst_n`` is low, and has been for at least
three ``ring_clk`` cycles, keeps ``req_ready`` low until ``ring_rst_n`` has
risen, since the configuration comes from the ring side. If ``ring_rst_n``
falls later than that, ``req_ready`` may rise before it. A quad
offered in the first cycle after the reset ends is taken once ``req_ready``
rises. ``config_pending`` falls at the second or third ``ring_clk`` edge
after ``req_ready`` rises, or later if ``control`` was written in the
meantime, since the core must then apply that value too.

Ring reset alone
~~~~~~~~~~~~~~~~

``ring_out_valid`` falls at the second or third ``ring_clk`` edge after
``ring_rst_n`` falls, and stays low while it is low. The ring registers
return to their reset values, and the core applies the reset ``control``
value as it would a written one. Filtering goes on. A snapshot under way is
dropped. The counter registers read 0 until the next snapshot has landed.

After ``ring_rst_n`` rises, the node passes nothing on and takes no command
until it has sampled ``ring_in_valid`` low, so that the rest of a message cut
by the reset is dropped. A low ``ring_in_valid`` counts only from the fourth
``ring_clk`` edge after the rise on, because the node logic is still in reset
at the first three. When ``ring_rst_n`` rises inside the setup window of the
first edge and the first synchronizer stage resolves low, the count starts one
edge later, at the fifth. Bytes sampled before the first counted low edge are
neither passed on nor acted on. A message that starts at the fourth edge, after
``ring_in_valid`` was low at the first three, is therefore dropped whole, and
the ring master never finds it back. A sender must have ``ring_in_valid`` low
at an edge from the fifth on before it starts its first message, so that
message can start at the sixth edge at the earliest.

Test ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``scan_en``
     - in
     - Scan shift enable. 0 in functional mode.
   * - ``scan_mode``
     - in
     - Test mode: bypasses the reset synchronizers. 0 in functional mode.
   * - ``scan_in[75:0]``
     - in
     - Chain inputs. Bits ``[16p+15:16p]`` feed partition ``p``, bits
       ``[75:64]`` the top's own chains.
   * - ``scan_out[75:0]``
     - out
     - Chain outputs, numbered as ``scan_in``.

In shift mode ``scan_en`` and ``scan_mode`` are both 1 and both clocks run
at 100 MHz. No chain mixes the two clocks.

Partition ports
---------------

``filter_partition`` is hardened once and placed four times. Every port is
registered inside the partition next to its pin, and every output comes from
a register. Input and output budgets are 0.50 ns of the 0.909 ns core period.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``, ``core_rst_n``
     - in
     - Core clock, and the core reset as synchronized by the top (active
       low, used synchronously).
   * - ``pix_valid``, ``pix_data[63:0]``
     - in
     - One pixel, laid out as in ``req_data``, with the quad slot (0 to 63)
       in bits ``[63:58]``. At most one per cycle, and only against a credit.
   * - ``pix_credit``
     - out
     - One-cycle pulse for each pixel that leaves the 12-entry pixel queue.
       The top starts with 12 credits after reset.
   * - ``fill_valid``, ``fill_row[6:0]``, ``fill_texel[407:0]``
     - in
     - One fill: unpacked texel ``b`` (51 bits) in bits ``[51b+50:51b]``,
       for bank ``b``. ``fill_row`` and ``fill_texel`` are shared by the four
       partitions, ``fill_valid`` is each partition's own.
   * - ``fill_credit``
     - out
     - One-cycle pulse for each fill buffer entry that empties. The top
       starts with 4 credits after reset.
   * - ``cfg_format_enable[1:0]``, ``cfg_nan_policy``
     - in
     - Configuration in force. Changes only while the partition is empty.
   * - ``stat_conflict``
     - out
     - One-cycle pulse for each extra read cycle of a bank conflict.
   * - ``res_valid``, ``res_quad[5:0]``, ``res_data[63:0]``
     - out
     - One filtered pixel, with its quad slot. No back-pressure.
   * - ``scan_en``, ``scan_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - Sixteen scan chains. ``scan_out`` is tied low in the RTL and driven
       by the chains after stitching.

A pixel that reaches the partition pins at edge ``t`` leaves the result
register at edge ``t + 9`` when it meets no conflict and no forced fill
cycle. A pixel and a fill that reach the pins at the same edge are ordered
pixel first.
