Uklune-TFE interface
====================

Uklune-TFE takes texture requests on four request ports, one for each pipe, and
returns eight decoded RGBA8 texels and their weights for each probe on the
matching texel port. Misses go to L2 on one miss port and come back on one fill
port. Software reads identification, counters and MBIST results over a
register port on its own clock.

This guide gives everything that you can see at the ports and registers. The
reference model in ``tb/tfe_ref_pkg.sv`` follows it bit for bit.

Conventions
-----------

Every handshake on the request, texel, miss and fill ports is valid/ready. A
transfer happens at a rising edge of ``clk`` at which both valid and ready are
high. Once valid is high it stays high, with its data unchanged, until the
transfer. Ready may change in any cycle and never depends combinationally on
valid.

Addresses are byte addresses of 32 bits. A line is 16 bytes, so a line address
has 28 bits (byte address bits 31 to 4). Data buses are little-endian: byte
``k`` of a line is ``l2_fill_data[8k+7:8k]``.

Top-level ports
---------------

``P`` is a pipe number from 0 to 3. Pipes 0 and 1 sit north of the strip and
pipes 2 and 3 south of it. Pipes 1 and 2 are the inner pipes.

.. list-table::
   :header-rows: 1
   :widths: 24 8 10 58

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     - 
     - Core clock, 150 MHz
   * - ``rst_n``
     - in
     - ``clk``
     - Core reset, active low, asserted asynchronously and released through a
       synchronizer
   * - ``reg_clk``
     - in
     - 
     - Register port clock, 50 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - ``reg_clk``
     - Register port reset, active low, released through a synchronizer
   * - ``reqP_valid``, ``reqP_ready``
     - in, out
     - ``clk``
     - Request handshake of pipe P
   * - ``reqP_data[127:0]``
     - in
     - ``clk``
     - Request (see `Request format`_)
   * - ``texP_valid``, ``texP_ready``
     - out, in
     - ``clk``
     - Texel handshake of pipe P, one transfer per probe
   * - ``texP_data[287:0]``
     - out
     - ``clk``
     - Eight texels and their weights (see `Texel format`_)
   * - ``l2_miss_valid``, ``l2_miss_ready``
     - out, in
     - ``clk``
     - Miss handshake to L2
   * - ``l2_miss_addr[27:0]``
     - out
     - ``clk``
     - Line address of the miss
   * - ``l2_miss_id[7:0]``
     - out
     - ``clk``
     - Fill buffer slot that L2 must return with the fill
   * - ``l2_fill_valid``, ``l2_fill_ready``
     - in, out
     - ``clk``
     - Fill handshake from L2
   * - ``l2_fill_id[7:0]``
     - in
     - ``clk``
     - Slot of an outstanding miss
   * - ``l2_fill_data[127:0]``
     - in
     - ``clk``
     - The 16 bytes of the line
   * - ``reg_req``, ``reg_ack``
     - in, out
     - ``reg_clk``
     - Register handshake (see `Register port`_)
   * - ``reg_write``
     - in
     - ``reg_clk``
     - 1 for a write, 0 for a read
   * - ``reg_addr[15:0]``
     - in
     - ``reg_clk``
     - Byte address of a 32-bit register
   * - ``reg_wdata[31:0]``, ``reg_rdata[31:0]``
     - in, out
     - ``reg_clk``
     - Write and read data
   * - ``scan_en``, ``test_mode``
     - in
     - static
     - Scan shift enable and test mode, both 0 in functional operation
   * - ``scan_in[39:0]``, ``scan_out[39:0]``
     - in, out
     - 
     - Scan chains: pipe P owns chains 8P to 8P+7, the strip owns 32 to 39,
       and chain 39 is on ``reg_clk``

Partition ports
---------------

Every pipe is one instance of the partition ``tfe_pipe`` (``u_pipe0`` to
``u_pipe3``). The strip side faces the strip for an inner pipe and the inner
pipe's far side for an outer pipe. Every output is driven from a register and
every input goes to a register, apart from ``clk``, ``rst_n`` and the test
inputs.

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - Port
     - Dir
     - Function
   * - ``clk``, ``rst_n``
     - in
     - Core clock, and the core reset already synchronized in the strip
   * - ``req_valid``, ``req_ready``, ``req_data[127:0]``
     - in, out, in
     - Request port, as ``reqP_*``
   * - ``tex_valid``, ``tex_ready``, ``tex_data[287:0]``
     - out, in, out
     - Texel port, as ``texP_*``
   * - ``fill_valid``
     - in
     - The fill on ``fill_data`` is for this pipe
   * - ``fill_data[127:0]``
     - in
     - Fill bus
   * - ``fill_credit``
     - out
     - One entry of this pipe's fill queue was freed
   * - ``miss_valid``, ``miss_addr[27:0]``
     - out
     - A miss of this pipe; sent only with a credit
   * - ``miss_credit``
     - in
     - One entry of this pipe's miss queue in the strip was freed
   * - ``relay_fill_valid``
     - in
     - The fill on ``fill_data`` is for the outer pipe
   * - ``relay_miss_valid``, ``relay_miss_addr[27:0]``
     - out
     - The outer pipe's miss, one register after ``far_miss_*``
   * - ``relay_fill_credit``
     - out
     - The outer pipe's fill credit, one register after ``far_fill_credit``
   * - ``relay_miss_credit``
     - in
     - A miss credit for the outer pipe
   * - ``far_fill_valid``, ``far_fill_data[127:0]``
     - out
     - The registered ``relay_fill_valid`` and ``fill_data``, to the outer pipe
   * - ``far_miss_credit``
     - out
     - The registered ``relay_miss_credit``, to the outer pipe
   * - ``far_miss_valid``, ``far_miss_addr[27:0]``
     - in
     - The outer pipe's miss
   * - ``far_fill_credit``
     - in
     - The outer pipe's fill credit
   * - ``mbist_hold``
     - in
     - Refuse new requests
   * - ``mbist_idle``
     - out
     - No probe from request register to texel output register, and the miss
       and fill queues are empty
   * - ``mbist_start``
     - in
     - One-cycle pulse that starts the pipe's engine
   * - ``mbist_done``, ``mbist_fail[5:0]``
     - out
     - Engine done, and the sticky fail of each of the pipe's six macros
   * - ``event_probe``, ``event_miss``, ``event_stall``
     - out
     - One-cycle pulses, counted in the strip: a probe left on the texel port,
       a miss left on the miss port, a cycle in which the data stage waited
       for a fill
   * - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, in, in, out
     - Test ports

An outer pipe's ``far_*`` inputs and ``relay_*`` inputs are tied to 0 at the
top, and its ``far_*`` and ``relay_*`` outputs are left open.

Request format
--------------

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Bits
     - Field
     - Meaning
   * - ``[19:0]``
     - ``u``
     - Horizontal coordinate in texels of level 0, unsigned, 12 integer and 8
       fraction bits
   * - ``[39:20]``
     - ``v``
     - Vertical coordinate, same form
   * - ``[51:40]``
     - ``dudx``
     - Derivative of ``u`` along screen x (12-bit float, below)
   * - ``[63:52]``
     - ``dvdx``
     - Derivative of ``v`` along screen x
   * - ``[75:64]``
     - ``dudy``
     - Derivative of ``u`` along screen y
   * - ``[87:76]``
     - ``dvdy``
     - Derivative of ``v`` along screen y
   * - ``[115:88]``
     - ``base``
     - Line address of the first byte of level 0
   * - ``[119:116]``
     - ``log2_width``
     - Width of level 0 as a power of two, 0 to 12
   * - ``[123:120]``
     - ``log2_height``
     - Height of level 0 as a power of two, 0 to 12
   * - ``[125:124]``
     - ``format``
     - 0 BC1, 1 BC2, 2 BC3; 3 is reserved and decodes as BC3
   * - ``[127:126]``
     - 
     - Reserved, write 0

A derivative is a 12-bit float: bit 11 is the sign, bits 10 to 7 the exponent
``e`` and bits 6 to 0 the mantissa ``m``. Its value is
``(1 + m/128) * 2^(e-4)`` texels, or zero when ``e`` is 0. The largest value is
just under 4096 texels.

Coordinates wrap (repeat addressing) on both axes, at every level.
Textures with ``log2_width`` or ``log2_height`` above 12 are not supported.

Texel format
------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Meaning
   * - ``[32j+31:32j]``
     - Texel ``j`` for ``j`` from 0 to 7, with R in bits 7:0, G in 15:8, B in
       23:16 and A in 31:24
   * - ``[259:256]``
     - ``fx`` of the fine level, bilinear weight of the right column, 0 to 15
       sixteenths
   * - ``[263:260]``
     - ``fy`` of the fine level, weight of the lower row
   * - ``[267:264]``
     - ``fx`` of the coarse level
   * - ``[271:268]``
     - ``fy`` of the coarse level
   * - ``[275:272]``
     - ``level_weight``, weight of the coarse level, 0 to 15 sixteenths; the
       fine level has the rest
   * - ``[278:276]``
     - Probe number within its request, 0 to 7
   * - ``[280:279]``
     - ``k``, where the request has ``2^k`` probes
   * - ``[286:281]``
     - Reserved, 0
   * - ``[287]``
     - ``last``: this is the last probe of its request

Texels 0 to 3 come from the fine level and 4 to 7 from the coarse level, each
group in the order (x0, y0), (x1, y0), (x0, y1), (x1, y1). The filter finds the
end of each request from ``last`` alone. Every request gives at least one
probe, and the probes of a request leave in order and before those of the next
request.

Texture layout in memory
------------------------

Level ``l`` of a texture is ``W(l) = max(1, 2^(log2_width - l))`` texels wide
and ``H(l) = max(1, 2^(log2_height - l))`` high. The texture has levels 0 to
``top = max(log2_width, log2_height)``. A level holds ``BW(l) = ceil(W(l)/4)``
by ``BH(l) = ceil(H(l)/4)`` blocks of 4 by 4 texels.

Every block row of a level starts on a new line:

* BC1 blocks are 8 bytes, so each row is padded to whole block pairs and takes
  ``PW(l) = ceil(BW(l)/2)`` lines. Block (bx, by) lies in line
  ``by * PW(l) + bx/2`` of its level, in bytes 0 to 7 if ``bx`` is even and in
  bytes 8 to 15 if it is odd.
* BC2 and BC3 blocks are 16 bytes, one line each. Block (bx, by) is line
  ``by * BW(l) + bx`` of its level, with the alpha half in bytes 0 to 7 and the
  color half in bytes 8 to 15.

The levels lie one after another from ``base``. Level ``l`` starts at line
``base + sum of S(k) for k < l``, where ``S(k)`` is ``PW(k) * BH(k)`` lines for
BC1 and ``BW(k) * BH(k)`` for BC2 and BC3. Every level therefore starts on a
line boundary, and a level one block wide still takes a whole line per block
row. Line addresses wrap at 2^28.

Probe generation
----------------

All arithmetic below is exact integer arithmetic; the RTL and the reference
model give the same bits.

*Level of detail.* For a derivative ``x`` with exponent ``e`` and mantissa
``m``, ``mag(x)`` is the 11-bit number ``{e, m}``, which orders derivatives by
size, and ``lg(x) = ((e - 4) << 7) + m`` approximates ``128 * log2 |x|``.

1. ``px = max(mag(dudx), mag(dvdx))`` and ``py = max(mag(dudy), mag(dvdy))``.
2. The major axis is x if ``px >= py``, else y. ``pmax`` and ``pmin`` are the
   larger and smaller of ``px`` and ``py``.
3. If ``pmax`` is zero (exponent 0): ``k = 0`` and ``lod = 0``.
   Otherwise, if ``pmin`` is zero: ``k = 3``. Otherwise
   ``k = min(3, (lg(pmax) - lg(pmin) + 127) >> 7)``.
   Then ``lod = max(0, lg(pmax) - (k << 7))``.
4. If ``lod >> 7`` is below ``top``, the fine level is ``d = lod >> 7``, the
   coarse level ``c = d + 1`` and ``level_weight = lod[6:3]`` in sixteenths.
   Otherwise ``d = c = top`` and ``level_weight = 0``.

The fine level is looked up in the cache of its parity (even or odd levels) and
the coarse level in the other cache. When ``d`` equals ``top``, the coarse
level is the same level, looked up in the other cache.

*Probe positions.* The request gives ``N = 2^k`` probes, numbered ``i`` from 0
to ``N - 1``. The step is the derivative pair of the major axis, ``(dudx,
dvdx)`` for x and ``(dudy, dvdy)`` for y. Each step component is converted to a
signed fixed-point number with 8 fraction bits:
``fix(x) = ±((128 + m) << (e - 3))`` for ``e >= 3``,
``±((128 + m) >> (3 - e))`` for ``e`` from 1 to 2, and 0 for ``e = 0``. Probe
``i`` lies at

``ui = (u + ((fix(step_u) * (2i + 1 - N)) >>> (k + 1))) mod (2^log2_width << 8)``

and likewise for ``vi`` with ``log2_height``, where ``>>>`` is an arithmetic
shift (rounding toward minus infinity).

*Footprint.* At level ``l`` the probe covers four texels:

``xs = ((ui >> l) - 128) mod (W(l) << 8)``, ``x0 = xs >> 8``,
``x1 = (x0 + 1) mod W(l)`` and ``fx = xs[7:4]``,

where ``ui >> l`` is a logical shift, and likewise for ``ys``, ``y0``, ``y1``
and ``fy`` from ``vi``, ``H(l)`` and ``log2_height``.

Block decoding
--------------

A BC1 color block has ``c0`` in bits 15:0, ``c1`` in bits 31:16 (R in 15:11, G
in 10:5, B in 4:0) and a 2-bit index for texel (i, j) of the block at bit
``32 + 2 * (4j + i)``. Channels expand to 8 bits by repeating their top bits
(``R8 = {R5, R5[4:2]}``, ``G8 = {G6, G6[5:4]}``). With the expanded endpoints
``p0`` and ``p1``, per channel:

* If ``c0 > c1`` as unsigned numbers, or the block is the color half of BC2 or
  BC3: ``p2 = (2*p0 + p1) / 3`` and ``p3 = (p0 + 2*p1) / 3``, and alpha is 255.
* Otherwise (BC1 only): ``p2 = (p0 + p1) / 2`` with alpha 255, and ``p3`` is 0
  in every channel, alpha included.

Division truncates. BC2 alpha is the 4-bit value at bit ``4 * (4j + i)``,
repeated to 8 bits. BC3 alpha has ``a0`` in bits 7:0, ``a1`` in 15:8 and a
3-bit index at bit ``16 + 3 * (4j + i)``. Index 0 gives ``a0`` and 1 gives
``a1``. If ``a0 > a1``, index ``n`` from 2 to 7 gives
``((8 - n) * a0 + (n - 1) * a1) / 7``; otherwise indices 2 to 5 give
``((6 - n) * a0 + (n - 1) * a1) / 5``, 6 gives 0 and 7 gives 255. BC2 and BC3
texels take their color from the color half and their alpha from the alpha
half.

Caches
------

Each pipe has an even cache and an odd cache. Each has a 256-entry tag macro
and two 64-bit banks of 256 entries. One index holds one line: a fill writes
bytes 0 to 7 into bank 0 and bytes 8 to 15 into bank 1 at one index, and the
tag entry of that index names the line. A BC1 line is a block pair; a BC2 or
BC3 line is one block, so a BC2 or BC3 block pair takes two consecutive
indices with the even block at the even index. Lines of different formats
never share an entry.

The index of a line is ``{by[3:0], bx[4:1]}`` for BC1 and ``{by[3:0], bx[3:0]}``
for BC2 and BC3, from the block coordinates at its level. A tag entry holds the
line address in bits 27:0 and a valid bit in bit 28; a lookup hits when the
entry is valid and names the lookup's line address. The cache is direct
mapped.

Lookups and cycle counts
------------------------

A probe's lines at one level are the distinct lines of its four texels, in the
order in which the texels first touch them. The probe takes
``beats = max(lines at the fine level, lines at the coarse level)`` beats, and
beat ``b`` looks up line ``b`` of each level that has one. A probe passes the
data stage in ``max(beats, 8 / L)`` cycles, where ``L`` is the number of decode
lanes.

.. list-table:: Beats of a probe, at either level
   :header-rows: 1
   :widths: 40 20 20

   * - Footprint at that level
     - BC1
     - BC2, BC3
   * - Inside one block
     - 1
     - 1
   * - Crosses a block column inside a BC1 pair
     - 1
     - 2
   * - Crosses a block row
     - 2
     - 2
   * - Crosses a block pair
     - 2
     - 2
   * - Crosses a row and a column
     - 2 or 4
     - 4

A row is crossed when ``y0`` and ``y1`` lie in different block rows, so a level
four texels high or less never crosses a row. The same holds for columns.

*Hit latency.* A request whose first probe takes ``n`` cycles, with no miss,
stall or older request ahead of it, shows that probe at the texel port ``13 +
n`` edges after the edge that accepted the request: the filter samples
``tex_valid`` high at edge ``a + 13 + n`` when the request was accepted at edge
``a``. A one-cycle probe takes 14 and a four-cycle probe 17. Further probes of
a request follow one a cycle when each takes one cycle. The latency of a probe
that misses is not specified.

Tag stage
---------

The even and odd tag stages run in step, one beat a cycle. Each reads its tag
macro in the cycle after the address generator and compares in the next. A
lookup of the same line at the same index as the previous lookup in that cache
does not read the macro and is a hit. The index takes part because two
textures that share memory with different sizes or formats can place one line
at two indices.

A lookup that misses sends its line address toward the miss port and writes
its new tag through a two-entry write buffer. A buffered write goes into the
macro in a cycle in which that cache does not read. A lookup is compared with
the buffered writes, youngest first: the same index and line is a hit and the
same index with another line a miss; only when no buffered write has its index
does the macro's entry decide. While a lookup waits after its macro read, in
the read stage or the compare stage, a buffered write that drains to its index
replaces the tag that it read, so a lookup held across a drain sees the new
line. A write drains in every cycle in which its cache does not read the
macro: stalled cycles, empty cycles and reused lookups alike.

The stall of a cycle depends only on the state at the start of that cycle,
and a full write buffer stalls the stage even for a lookup that would hit.

The stage stalls when a write buffer holds two writes, when the probe queue
cannot take the beat, or when the miss queue in the pipe has no room for two
misses. Within a beat, the even cache's miss is sent before the odd cache's.

Data stage
----------

The data stage takes beats strictly in order from a 40-entry probe queue. A hit
reads, at the beat's index, only the banks that hold a block which the beat's
texels use: a BC1 block lies in the bank of its block column, and a BC2 or
BC3 block fills both. A bank whose output register still holds that index
from its last read, with no write to the cache since, is not read again. A
miss takes the next fill from the
pipe's fill queue, writes it at the beat's index and uses it in the same cycle,
so earlier beats still see the old line and later ones the new line. A beat
that misses in both caches takes two fills, the even cache's first. The data
stage waits, in order, until the fills that it needs are in the fill queue.

Miss and fill protocol
----------------------

Each pipe sends its misses, in its own order, to an eight-entry miss queue in
the strip, one miss a cycle and only while it holds a credit for that queue.
The pipe starts with 8 credits and gets one back each time the strip takes a
miss out of its queue.

The strip's arbiter takes one queue head a cycle, in round-robin order from the
pipe after the last one served. The miss table holds up to 48 outstanding
misses and compares the head's line address with each of them:

* A match (a merge) appends the entry's slot to the pipe's order queue.
* Otherwise the line takes a free slot of the 256-slot fill buffer and a table
  entry, goes to L2 with the slot as ``l2_miss_id``, and its slot is appended
  to the pipe's order queue.

A head is refused (left in its queue) while its pipe's 32-entry order queue is
full, while the table is full or no slot is free, or while the miss can't be
handed to the L2 miss register. The rule holds for every head, including one
that would merge. A miss credit goes back to the pipe when the arbiter takes
its head, merged or not. The table entry is released when the fill
arrives, so a later miss of the same line takes a new slot and goes to L2
again.

Every fill is written into its slot. Each pipe receives fills strictly in the
order of its order queue. A fill that is the next one owed to a pipe when it
arrives goes from the L2 input register straight to the fill bus; the buffer
is read only for fills that arrived early. Every entry of an order queue is a
delivery that its slot still owes, so a slot stays live while any order queue
names it and is freed once the last entry that names it has been delivered. A
pipe that queues one slot twice gets two deliveries, and a merge in the cycle
of a slot's last delivery leaves it live with one delivery owed.

The north fill bus serves pipes 0 and 1 and the south bus pipes 2 and 3. Each
carries one fill a cycle with one valid bit for each of its two pipes, so a
fill that both wait for is sent once. The two buses can carry different fills
in one cycle, one of which may come from the buffer. Each pipe has an
eight-entry fill queue and the strip holds a credit count for each; the pipe
returns a credit each time its data stage takes a fill. A fill stays in the
L2 input register for one cycle, and in that cycle its table entry can still
take a merge.

The inner pipe registers the bus and forwards it on its far edge to the outer
pipe. The outer pipe's misses and fill credits come back the same way, and its
miss credits go out the same way, one register in each pipe that they pass.

L2 port
-------

L2 may return fills in any order and with any latency. At a latency of 16
cycles or less, from the edge that transfers a miss to the edge that transfers
its fill, every pipe can run at full rate. ``l2_fill_ready`` is high whenever
``rst_n`` has been released and the tag clear has ended, because every
outstanding miss has its slot.

L2 must return each fill exactly once, with the ``l2_fill_id`` of its miss. A
fill whose id has no outstanding miss is dropped and sets ``STATUS.fill_error``.

*Reset rule for integration.* The L2 port is in the ``rst_n`` domain. While
``rst_n`` is low, ``l2_miss_valid`` and ``l2_fill_ready`` are low, and L2 must
return no fill for a miss that it received before ``rst_n`` was asserted. Reset
L2's miss tracking with ``rst_n``, or drop such fills at L2.

Register port
-------------

The register port uses a four-phase handshake on ``reg_clk``. The host raises
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable. The block
raises ``reg_ack``, with ``reg_rdata`` valid for a read, and holds both until
the host drops ``reg_req``. The block then drops ``reg_ack``, and the host may
raise ``reg_req`` again in the cycle after it sees ``reg_ack`` low. Only the
addresses in the table are registers. Every other address, one inside a
register's word included, is unused: reads of it return 0 and writes to it are
ignored.

.. list-table::
   :header-rows: 1
   :widths: 12 18 8 62

   * - Address
     - Name
     - Access
     - Contents
   * - ``0x0000``
     - ``ID``
     - R
     - ``0x54464531``
   * - ``0x0004``
     - ``CONFIG``
     - R
     - Bits 7:0 the lanes ``L``, bits 15:8 the pipes (4)
   * - ``0x0008``
     - ``STATUS``
     - R
     - Bit 0 ``fill_error`` (sticky, cleared by ``rst_n``), bit 1 core in
       reset (``rst_n`` low as seen on ``reg_clk``). ``fill_error`` is set in
       every read acknowledged 6 or more ``reg_clk`` cycles after the fill's
       transfer.
   * - ``0x0010``
     - ``MBIST_CTRL``
     - R/W
     - Write 1 to bit 0 to request a run. Reads 0, 1 (pending), 2 (running)
       or 4 (done), one state at a time
   * - ``0x0014``
     - ``MBIST_FAIL``
     - R
     - Sticky fail of each macro, valid while ``done``: bit ``6P + n`` for
       pipe P's macro ``n`` (0 even tag, 1 odd tag, 2 and 3 even banks 0 and 1,
       4 and 5 odd banks 0 and 1), bits 24 to 27 the fill buffer's macros
   * - ``0x0100 + 0x10P``
     - ``PROBES_P``
     - R
     - Probes that pipe P has sent on its texel port
   * - ``0x0104 + 0x10P``
     - ``MISSES_P``
     - R
     - Misses that pipe P has sent
   * - ``0x0108 + 0x10P``
     - ``STALLS_P``
     - R
     - Cycles in which the beat at the head of pipe P's data stage waited
       for a fill

The counters count on ``clk``, are cleared by ``rst_n`` and wrap at 2^32. The
register block keeps a copy of all twelve that it refreshes through a
synchronized four-phase handshake, and answers reads from that copy. A read
returns a value that the counter held at most 64 ``reg_clk`` cycles before the
edge that raises ``reg_ack``, so read counters 64 ``reg_clk`` cycles after the
traffic that you want counted has ended. While
``rst_n`` is low the copy keeps its last values.

MBIST
-----

A write of 1 to ``MBIST_CTRL`` bit 0 requests a run. The core then holds
``req_ready`` low on every pipe and waits until every pipe holds no probe from
its request register to its texel output register, its miss queue and fill
queue are empty, no miss is outstanding and no slot is live. Probes already
accepted therefore complete with their texture data, and a texel port that is
held back delays the run. Then all eleven engines start at once. Every
``reqP_ready`` is low within 8 ``clk`` cycles of ``reg_ack`` rising for the
request.

Each engine runs March C- (w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; r0)
over its macros, first with the checkerboard background (0101 from bit 0 up)
and then with the solid background, each with its inverse, so every pair of
adjacent bits in a word sees 00, 01, 10 and 11. The run ends with every word
at zero, which leaves every tag invalid. Each macro's fail bit is set by
any mismatch and stays set until the next run starts. A run takes 5,120
cycles of March operations. From the end of the drain to the pipes accepting
requests again, a run takes at most 5,160 cycles.

After the run every tag is invalid and the fill buffer is empty, ``done`` is
set, and the pipes accept requests again. ``done``
and the fail bits stay until the next request or ``rst_n``. A write of 1 is
ignored while ``MBIST_CTRL`` reads 1 or 2, which it can still do for 6
``reg_clk`` cycles after the pipes accept requests again or after ``rst_n``
falls.

Resets
------

*``rst_n`` alone.* All core logic resets, and every request, texel, miss and
fill port is idle or refuses as soon as the asynchronous reset has propagated
(a simulation that applies flip-flop resets only at clock edges sees this
from the third edge): ``reqP_ready``, ``texP_valid``, ``l2_miss_valid``
and ``l2_fill_ready`` are low. Probes in flight are lost. The register port
keeps answering, with the counters' last copy, and ``STATUS`` bit 1 is set. An
MBIST run in progress is abandoned, with ``done`` low, and a request still
pending starts after the release. A run that ``MBIST_CTRL`` has not yet shown
as running is still pending. After ``rst_n`` rises the core leaves reset
three edges later (two synchronizer stages and one distribution register) and
then clears every tag in 256 cycles, during which
``reqP_ready`` stays low. ``reqP_ready`` is raised by the 260th ``clk`` edge
after the release, so a request can be accepted from the 261st, unless an
MBIST request is pending. A request offered from the
first cycle after the release is then accepted at the 261st edge. ``clk``
may stop while ``rst_n`` is low; the register port keeps answering.

*``reg_rst_n`` alone.* ``reg_ack`` is low as soon as ``reg_rst_n`` is
asserted (a simulation that applies flip-flop resets only at clock edges sees
this from the third ``reg_clk`` edge), and the register block raises no
``reg_ack`` while ``reg_rst_n`` is low. ``STATUS``, ``MBIST_CTRL`` done,
``MBIST_FAIL`` and the counters keep their values, because the core holds
them. A pending MBIST request is cleared unless the core has already taken
it, and a write that ``reg_rst_n`` cuts before ``reg_ack`` rises may or may not
request a run. Texture traffic goes on. ``reg_clk`` may stop while
``reg_rst_n`` is low; texture traffic needs only ``clk``. A request offered in
the first ``reg_clk`` cycle after the release is acknowledged.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two pipes miss one line
     - The first to reach the arbiter sends the miss; the other merges while
       it is outstanding, or sends its own miss once the fill has arrived. Each
       pipe receives the line in its own order. Which pipe goes first is free.
   * - A merge in the cycle of a slot's last delivery
     - The slot stays live with one delivery owed.
   * - One pipe misses a line twice while it is outstanding
     - The slot owes two deliveries to that pipe and is delivered twice.
   * - Back-to-back lookups of one set
     - Decided by the tag stage's bypass rules: the same line hits, another
       line misses, and a held lookup sees a write that drains to its index.
   * - BC1 and BC3 lines on one index
     - Each fill replaces the entry; each line hits only while its own tag is
       in the entry.
   * - Fills in any order
     - Early fills wait in the buffer; delivery order per pipe is unchanged.
   * - A full miss queue
     - The pipe holds no credit, so its tag stage stalls; nothing is lost.
   * - MBIST requested in mid-traffic
     - New requests are refused and accepted probes complete first (see
       `MBIST`_).
   * - Either reset alone in mid-traffic
     - See `Resets`_.
   * - An access in the first cycle after a reset ends
     - Waits for ``reqP_ready``, or is acknowledged normally on the register
       port.
