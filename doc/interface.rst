OLONGAPO-TL1 interface
======================

OLONGAPO-TL1 is a read-only texture L1 cache of 32 KB, 4-way, with 64 sets of 128-byte lines. It takes
requests from the texture address unit (west), returns texels to the filter unit (east), fetches lines
from L2 (south) and is configured over AXI4-Lite (north). This document gives everything that you can
see at the ports and in the registers, fully enough to write a self-checking testbench and a reference
model from it. The design behind it is in the plan (``doc/plan.rst``).

Edges are rising edges of ``clk`` unless an AXI4-Lite edge is named. ``axi_clk`` runs at half the rate of
``clk`` with rising edges aligned, so every ``axi_clk`` edge is also a ``clk`` edge. "Edge t+n" means the
n-th ``clk`` edge after edge t. An input is sampled at an edge, and an output loaded at an edge is seen in
the cycle after it.

Ports
-----

The ports are listed in the order of the top module ``tl1``. Every functional input is captured in a
flip-flop at a clock edge. Every functional output comes straight from a flip-flop, except the ready outputs,
which are a flip-flop gated low by the domain's synchronized reset.

Clocks, resets and test (north edge):

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 14 50

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 889 ps
   * - ``axi_clk``
     - in
     - 1
     -
     - AXI4-Lite clock, 1,778 ps, divided from ``clk``, rising edges aligned
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``axi_rst_n``
     - in
     - 1
     - async
     - AXI domain reset, active low
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, 0 in function
   * - ``scan_mode``
     - in
     - 1
     -
     - Test mode, bypasses the reset synchronizers, 0 in function
   * - ``scan_in``
     - in
     - 16
     - ``clk``, bit 15 ``axi_clk``
     - Scan chain inputs, unused in RTL
   * - ``scan_out``
     - out
     - 16
     - ``clk``, bit 15 ``axi_clk``
     - Scan chain outputs, 0 in RTL (the flow connects the chains)

Requests (west edge):

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 10 54

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``req_valid``
     - in
     - 1
     - ``clk``
     - A request is offered
   * - ``req_ready``
     - out
     - 1
     - ``clk``
     - The block accepts at this edge if ``req_valid`` is high
   * - ``req_line_addr``
     - in
     - 33
     - ``clk``
     - Line address, the byte address divided by 128
   * - ``req_word_sel``
     - in
     - 80
     - ``clk``
     - Sixteen 5-bit word indexes, lane ``i`` at bits ``[5i+4:5i]``
   * - ``req_lane_mask``
     - in
     - 16
     - ``clk``
     - Active lanes, lane ``i`` at bit ``i``
   * - ``req_wave_id``
     - in
     - 6
     - ``clk``
     - Wave identifier, returned and used by the prefetcher
   * - ``req_id``
     - in
     - 8
     - ``clk``
     - Request identifier, returned

Texels (east edge):

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 10 54

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``tex_valid``
     - out
     - 1
     - ``clk``
     - One request's texels, valid only. The filter unit never stalls
   * - ``tex_data``
     - out
     - 512
     - ``clk``
     - Lane ``i`` at bits ``[32i+31:32i]``, 0 for an inactive lane
   * - ``tex_lane_mask``
     - out
     - 16
     - ``clk``
     - The request's lane mask
   * - ``tex_wave_id``
     - out
     - 6
     - ``clk``
     - The request's wave identifier
   * - ``tex_req_id``
     - out
     - 8
     - ``clk``
     - The request's identifier

L2 link (south edge):

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 10 54

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``l2_req_valid``
     - out
     - 1
     - ``clk``
     - One request to L2, high for one cycle per request
   * - ``l2_req_line_addr``
     - out
     - 33
     - ``clk``
     - Line address
   * - ``l2_req_id``
     - out
     - 3
     - ``clk``
     - Miss buffer index, returned with the fill
   * - ``l2_req_prefetch``
     - out
     - 1
     - ``clk``
     - 1 for a prefetch, 0 for a demand miss
   * - ``l2_req_credit``
     - in
     - 1
     - ``clk``
     - Each high cycle returns one request credit
   * - ``l2_fill_valid``
     - in
     - 1
     - ``clk``
     - One 64-byte beat of a line. Never stalled
   * - ``l2_fill_id``
     - in
     - 3
     - ``clk``
     - Miss buffer index of the line
   * - ``l2_fill_beat``
     - in
     - 1
     - ``clk``
     - 0 for bytes 0 to 63, 1 for bytes 64 to 127
   * - ``l2_fill_data``
     - in
     - 512
     - ``clk``
     - Byte ``j`` of the beat at bits ``[8j+7:8j]``

AXI4-Lite slave (north edge), all on ``axi_clk``:

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1, 1
     - Write address handshake
   * - ``s_axi_awaddr``
     - in
     - 12
     - Byte address. Bits ``[1:0]`` are ignored
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1, 1
     - Write data handshake
   * - ``s_axi_wdata``, ``s_axi_wstrb``
     - in
     - 32, 4
     - Write data and byte strobes
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1, 1
     - Write response handshake
   * - ``s_axi_bresp``
     - out
     - 2
     - ``00`` OKAY, ``10`` SLVERR
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 1, 1
     - Read address handshake
   * - ``s_axi_araddr``
     - in
     - 12
     - Byte address. Bits ``[1:0]`` are ignored
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - 1, 1
     - Read data handshake
   * - ``s_axi_rdata``, ``s_axi_rresp``
     - out
     - 32, 2
     - Read data and response

There is no AxPROT input, because the block ignores protection.

Requests and texels
-------------------

A request is accepted at each edge at which ``req_valid`` and ``req_ready`` are both high. The block needs
no stable offer, so you may change or withdraw an offer while ``req_ready`` is low. ``req_ready`` may be
high while ``req_valid`` is low. An accepted request is never lost, except to a core reset.

Every accepted request gives exactly one texel output, a cycle in which ``tex_valid`` is high, and the
outputs come in the order in which the requests were accepted. Lane ``i`` of ``tex_data`` is word
``n = req_word_sel[5i+4:5i]`` of the requested line if ``req_lane_mask[i]`` is 1, and 0 otherwise. Word
``n`` is bytes ``4n`` to ``4n+3`` of the line, little-endian, so words 0 to 15 come from beat 0 and words 16
to 31 from beat 1 of the fill (word ``n`` of beat ``b`` is ``l2_fill_data[32(n-16b)+31 : 32(n-16b)]``). A
request with no active lane still gives an output, with all data 0. ``tex_lane_mask``, ``tex_wave_id`` and
``tex_req_id`` copy the request. While ``tex_valid`` is low, every ``tex_*`` field holds its last value.
After a core reset they are 0.

A hit without contention is sampled by the filter unit 7 edges after its acceptance (``tex_valid`` high in
the cycle after edge E0+6). Without contention means that the queue is empty, the line is not waiting for
a fill, no fill beat is captured at edge E0+2, and no request ahead of it holds the pipeline. With hits
only and no fill beats, ``req_ready`` stays high and one request is accepted and returned per cycle,
64 bytes per cycle with all lanes active. Prefetches use only slots that no demand request wants and
never change these timings.

A miss sends its L2 request, which L2 samples at edge E0+5 when nothing holds it. Its texels, and those of
every request waiting on the same line, come after both beats of the line have been captured. A request
waiting only on its line is sampled 7 edges after the capture of the later beat. A request behind it in
the queue waits for it, so a hit behind a miss is returned after the miss.

Each fill beat takes the data banks for one cycle. While a beat is in the south input register (the cycle
after its capture edge), no read enters the issue register, so a beat captured at edge t delays by one
cycle the requests that would have issued at edge t+1.

L2 link
-------

The block starts with 8 request credits after each core reset. It sends a request only with a credit and a
free miss buffer, so at most 8 requests are outstanding. ``l2_req_valid`` is high for exactly one cycle per
request, and ``l2_req_line_addr``, ``l2_req_id`` and ``l2_req_prefetch`` hold their values until the next
request (0 after a core reset). ``l2_req_id`` is the lowest-numbered free miss buffer. No two outstanding
requests carry the same line address, and no request is sent for a line that is present or already being
filled.

L2 must keep these rules, and the reference model checks the block against them:

* Return exactly one credit for each request, as one cycle of ``l2_req_credit`` high, at any edge after the
  one at which it sampled the request. A credit and a fill beat may come in the same cycle and in either
  order.
* Return exactly two beats for each request, beat 0 and beat 1 once each, in either order, at any edges
  after the one at which it sampled the request. One beat per edge. Beats of different lines may
  interleave in any way.
* Send no beat for an identifier without an outstanding request. An identifier is free again once both of
  its beats have been captured, and the block may then reuse it.
* Not stall and not be stalled. The block takes every beat and every credit.

A beat with ``l2_fill_beat = b`` for miss buffer ``l2_fill_id`` writes bytes ``64b`` to ``64b+63`` of that
line. The line can be read once both beats are written. ``STATUS.CREDITS`` shows the credits in hand and
``STATUS.MISS_BUFFERS_BUSY`` the miss buffers in use. A credit is taken when the request is allocated, one
edge before ``l2_req_valid`` rises, and a returned credit can be used at the second edge after its
capture.

While the core is in reset, the block ignores ``l2_fill_*`` and ``l2_req_credit``. The compute unit holds
``rst_n`` low until L2 has returned every fill beat and credit that the block is owed.

AXI4-Lite
---------

The slave takes one write and one read at a time.

* ``s_axi_awready`` and ``s_axi_wready`` are high when their channel holds nothing and no write response is
  waiting. When you offer AW and W together, both are accepted at the same edge. If you offer one alone, it
  is accepted and held, and its ready stays low until the write completes.
* The write takes effect at the edge at which the later of AW and W is accepted (the write edge).
  ``s_axi_bvalid`` is high from that edge, so the B handshake can complete at the next edge at the earliest.
  Both write readys are low from the write edge until the B handshake and are high again after it.
* ``s_axi_arready`` is high when no read response is waiting. ``s_axi_rvalid``, ``s_axi_rdata`` and
  ``s_axi_rresp`` are loaded at the edge at which AR is accepted, with the register's value just before that
  edge. ``s_axi_arready`` is low until the R handshake and high again after it.
* A write and a read accepted at the same edge are independent. A read of the register being written
  returns the old value.
* ``s_axi_bresp``, ``s_axi_rresp`` and ``s_axi_rdata`` hold their values until the next response, and are
  0 after an AXI reset.

Writable fields honour ``s_axi_wstrb``. All writable fields lie in byte 0, so a write with
``wstrb[0] = 0`` changes nothing and starts no command. Writes to read-only registers get OKAY and are
ignored. An address outside the map (``0x014`` to ``0x01C`` and ``0x038`` to ``0xFFC``) gets SLVERR, has no
effect, and reads 0. Reserved bits read 0.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 9 22 8 12 49

   * - Address
     - Name
     - Access
     - Reset value
     - Fields
   * - ``0x000``
     - ``ID``
     - RO
     - ``0x00544C31``
     - "TL1"
   * - ``0x004``
     - ``CONTROL``
     - RW
     - ``0x00000003``
     - [0] ``PREFETCH_ENABLE``, [1] ``FILTER_ENABLE``
   * - ``0x008``
     - ``PREFETCH``
     - RW
     - ``0x00000002``
     - [1:0] ``THRESHOLD``, [5:4] ``DISTANCE``. A prefetch runs ``DISTANCE + 1`` strides ahead
   * - ``0x00C``
     - ``COMMAND``
     - W, R
     - ``0x00000000``
     - Write: [0] ``INVALIDATE`` (1 starts), [1] ``CLEAR_COUNTERS`` (1 clears all six counters). Read: [0]
       ``INVALIDATE_BUSY``
   * - ``0x010``
     - ``STATUS``
     - RO
     - see text
     - [0] ``READY``, [7:4] ``CREDITS`` (0 to 8), [11:8] ``MISS_BUFFERS_BUSY`` (0 to 8)
   * - ``0x020``
     - ``HIT_COUNT``
     - RO
     - 0
     - Demand requests that hit, after forwarding
   * - ``0x024``
     - ``MISS_COUNT``
     - RO
     - 0
     - Demand misses that allocated. A held miss counts once
   * - ``0x028``
     - ``PREFETCH_ISSUED``
     - RO
     - 0
     - Prefetches sent to L2 (``l2_req_prefetch`` = 1)
   * - ``0x02C``
     - ``PREFETCH_DROP_PRESENT``
     - RO
     - 0
     - Prefetches dropped because the line is present or being filled
   * - ``0x030``
     - ``PREFETCH_DROP_PINNED``
     - RO
     - 0
     - Prefetches dropped because the victim is pinned or every way is being filled
   * - ``0x034``
     - ``PREFETCH_DROP_FILTERED``
     - RO
     - 0
     - Prefetches dropped by the filter

``CONTROL`` and ``PREFETCH`` live in the AXI domain and are reset by ``axi_rst_n``. The six counters are 32
bits, wrap, live in the core domain and are reset by ``rst_n`` and by ``CLEAR_COUNTERS``. A demand request
counts in ``HIT_COUNT`` or ``MISS_COUNT`` at the edge after the one at which it leaves the compare stage
(edge E0+4 without contention). A prefetch counts at the edge after its decision. ``STATUS.READY`` is 1
when the core is out of reset, its reset sweep has finished and ``INVALIDATE_BUSY`` is 0. During a core
reset ``STATUS`` reads ``READY`` 0, ``CREDITS`` 8 and ``MISS_BUFFERS_BUSY`` 0, and the counters read 0.

For traffic that starts after a clear or a core reset and has stopped, the counters obey these
identities: ``HIT_COUNT + MISS_COUNT`` equals the number of requests returned, ``MISS_COUNT`` the number of
L2 requests with ``l2_req_prefetch`` = 0, and ``PREFETCH_ISSUED`` the number with ``l2_req_prefetch`` = 1.

Cache behaviour
---------------

A line is identified by its 33-bit address. The set is ``line_addr[5:0]`` and the tag ``line_addr[32:6]``.
The rules below decide hits, victims and prefetches. The plan gives the same rules with their hardware.

A demand request hits when its line is valid in its set, including a line that an earlier request or
prefetch has just allocated and that is still being filled. A hit sets the line's RRPV to 0 and clears its
prefetched-unused mark. A miss picks its victim as the lowest invalid way, else the way with the highest
RRPV (lowest number on a tie) among the ways neither pinned nor pending. It then ages those ways by
``3 - RRPV(victim)`` (saturating at 3) and inserts the line at RRPV 2 (static) or by bimodal insertion
(RRPV 2 when the 5-bit bimodal counter reads 0, else 3, then the counter increments). Sets 0, 16, 32 and 48
are static, sets 8, 24, 40 and 56 bimodal, and the other sets are bimodal while ``PSEL[9]`` is 1. ``PSEL``
(10 bits, reset 511, saturating) rises by 1 on a miss in a static leader and falls by 1 on a miss in a
bimodal leader. A miss with no possible victim, no free miss buffer or no credit holds the pipeline and
tries again in every cycle.

A way is pinned while an earlier request that holds it has not yet been read from the banks. Seen from the
ports, a way is pinned for the decision of request X if an earlier request holds it and that request's
texels are sampled at or after edge E3+3 of X (E3 = E0+3 without contention). A way is pending from its
allocation until both beats of its fill have been captured and written (two edges after the capture of the
later beat). The way of a committed prefetch also counts as pending for victim choice until the prefetch's
tag write, which waits for a cycle in which no demand request uses the tag macros.

Prefetch. Each demand request updates the stride-table entry of its wave (16 entries, least recently used
replaced, 33-bit ``last`` and ``stride``). With ``A`` the request's line, an absent wave gets a new entry
with ``last = A``, ``stride = 0`` and confidence 0, and ``A == last`` changes nothing. Otherwise
``delta = A - last`` (33-bit wrap). If ``delta == stride`` the confidence rises by one (at most 3), else
``stride = delta`` and the confidence is 0, and ``last = A``. After such a change, if the confidence is at
least ``THRESHOLD``, ``stride`` is not 0 and ``PREFETCH_ENABLE`` is 1, the line ``A + stride * (DISTANCE +
1)`` (33-bit wrap) is offered to the 4-entry candidate buffer, which discards it if it is already there or
full. Candidates are looked up in order, one prefetch at a time, in tag cycles that no demand wants, and
only with a free miss buffer and a credit. With the tag macros idle, a candidate offered by a request that
leaves the compare stage at edge E3 is decided by edge E3+6, and its L2 request is sampled by edge E3+8.
At its decision a prefetch takes the first of these outcomes: present or pending (drop, count
``PREFETCH_DROP_PRESENT``), victim among ways not pending (invalid first, else highest RRPV, lowest
number, before any aging) is pinned or there is none (drop, count
``PREFETCH_DROP_PINNED``), line in the filter with ``FILTER_ENABLE`` = 1 (drop, count
``PREFETCH_DROP_FILTERED``), no free miss buffer or credit (back to the head of the candidate buffer, or
discarded if it is full, not counted), otherwise commit (RRPV 3, mark set, no aging, L2 request with
``l2_req_prefetch`` = 1, count ``PREFETCH_ISSUED``). A dropped prefetch changes no RRPV.

Filter. While ``FILTER_ENABLE`` is 1, a line evicted with its prefetched-unused mark set enters the
32-entry filter as the most recent entry (replacing the least recent when full, or refreshing an entry
that already holds it). A prefetch that matches an entry is dropped and refreshes it. A demand miss that
matches an entry removes it. While ``FILTER_ENABLE`` is 0 the filter is neither used nor changed.

Configuration changes
---------------------

A write to ``CONTROL`` or ``PREFETCH`` takes effect at its write edge W (an ``axi_clk`` edge, also a
``clk`` edge). Every decision of the core made at a ``clk`` edge after W uses the new value, and every
decision made at W or earlier uses the old one. A request's stride update is made at the edge at which it
leaves the compare stage, so that edge decides which ``THRESHOLD``, ``DISTANCE`` and ``PREFETCH_ENABLE`` it
sees. Clearing ``PREFETCH_ENABLE`` stops new candidates and new lookups, but keeps the candidates already
in the buffer and lets a prefetch already looked up finish. Setting it again lets those candidates enter.
Candidates already offered keep the address computed with the old ``DISTANCE``.

A write of 1 to ``CLEAR_COUNTERS`` at write edge W holds the six counters at 0 at ``clk`` edges W+1 and
W+2. An increment that falls on either of those edges is lost, because the clear wins. An increment at W
is made and then cleared. A read accepted at W returns the old value, and one accepted at W+2 or later
sees only increments made after W+2.

Invalidate
----------

A write of 1 to ``COMMAND.INVALIDATE`` at write edge W sets the invalidate request, so a read of
``COMMAND`` accepted after W returns ``INVALIDATE_BUSY`` = 1 until the invalidate has completed. The core
takes the command at edge W+1, unless it is in reset, sweeping or already invalidating, in which case it
takes it at the first edge after that ends. From the edge at which it takes the command, the core accepts no
request (``req_ready`` low from that edge) and starts no prefetch. It then serves every request already
accepted, waits until every outstanding fill has been written, and clears the whole cache in 64 cycles.
``req_ready`` rises in the cycle after the last set is cleared.

After the invalidate every line is invalid, every RRPV is 3, no line is marked, the filter and the
candidate buffer are empty. The stride table, ``PSEL``, the bimodal counter and the counters are kept.
``INVALIDATE_BUSY`` falls at the same time as ``req_ready`` rises.

Resets
------

Each reset pin passes through a two-flip-flop synchronizer in its own domain, for both assertion and
release. Let A be the first edge of the domain's clock at which the pin is sampled low, and R the first at
which it is sampled high again. The pin must stay low for at least 3 edges, and the clock must run
throughout.

Core reset (``rst_n``, ``clk`` edges):

* ``req_ready`` is low from just after edge A+1. Requests accepted at A and A+1 are lost with every other
  request in flight.
* At edges A+2 to R+1 every core register takes its reset value. ``tex_valid`` and ``l2_req_valid`` are 0
  from A+2, and an output loaded at A+1 or earlier is still seen in its cycle. The texel outputs seen after
  the pin falls are therefore, for the requests still owed, a prefix in order, each correct, and the rest
  are lost.
* Fill beats and credits sampled at A+2 to R+1 are ignored. Those sampled at A or A+1 may be used and are
  then discarded with the rest of the state.
* From R+2 the block clears every line, one set per edge, at edges R+2 to R+65. ``req_ready`` is high from
  just after R+65, so edge R+66 is the first at which a request can be accepted.
* The first request after the reset misses, whatever its line. It is sent to L2 with ``l2_req_id`` = 0 and
  ``l2_req_prefetch`` = 0. Credits are 8, every miss buffer is free, every RRPV is 3, no line is marked,
  the filter, the stride table and the candidate buffer are empty, ``PSEL`` is 511 and the bimodal counter
  is 0. The counters read 0.
* An invalidate in progress is abandoned. An invalidate request still set in the AXI domain is taken
  after the reset sweep, so an invalidate taken just before the reset may run again after it.
* The AXI domain is unaffected, and ``CONTROL`` and ``PREFETCH`` keep their values.

AXI reset (``axi_rst_n``, ``axi_clk`` edges):

* ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are low from just after edge A+1. Transfers
  accepted at A or A+1 are lost with the rest of the state. A write made at A or A+1 is undone at A+2, and
  its response is not given. A response already valid before A+2 can still complete at A+2.
* At edges A+2 to R+1 the AXI domain takes its reset values. ``CONTROL`` and ``PREFETCH`` hold their
  defaults, which the core uses from the first ``clk`` edge after A+2.
* The invalidate request is cleared. An invalidate that the core has already taken completes.
* The cache keeps running. Requests, texels, fills and counters are not affected.
* The first transfer after the reset can be accepted at edge R+2 and sees the reset values.

When both resets are asserted, each domain behaves as it does alone.

What a testbench can predict
----------------------------

In every run:

* one texel output per accepted request, in order, with the data above;
* the hit latency of 7 for a hit without contention, and one request per cycle for a stream of such hits;
* the L2 link rules, the lowest free ``l2_req_id``, no duplicate line among outstanding requests;
* the counter identities above, and the register map.

When requests are spaced so that each finds the pipeline empty and the bench knows which fills are
outstanding, the hit or miss of every request, each victim, RRPV, ``PSEL``, the filter contents and the
outcome of each prefetch follow exactly from the rules above. In dense traffic the victim can depend on
which ways are pinned in a given cycle, so a bench then checks the data, the order and the identities.

Where requests meet
-------------------

The table gives the outcome wherever two requests, or a request and a command, meet on one line, set or
resource. "Order is free" marks the few cases whose outcome depends on timing inside the block.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Back-to-back requests to one line that is present
     - Every request hits and, without contention, returns with latency 7, one per cycle.
   * - Back-to-back requests to one line that is absent
     - The first misses and sends the only L2 request for the line. The others hit on the way it
       allocated (``HIT_COUNT``), wait for the fill, and return in order with the line's data.
   * - Back-to-back misses to different lines of one set
     - Each allocates its own way. A pending or pinned way is never taken. When no way is free, the
       miss holds until a fill completes and the requests pinning a way have read it. ``req_ready``
       falls once the skid buffer is full. Order and data are kept.
   * - A request for a line just taken as a victim
     - It misses, counts in ``MISS_COUNT`` and sends its own L2 request. It never returns the new
       line's bytes. If the evicted line was marked prefetched-unused, it entered the filter at the
       eviction and this miss removes it again.
   * - A hit behind a miss
     - It waits in order and returns after the miss.
   * - A demand after its prefetch, before the prefetch's tag write
     - It hits on the prefetched way (``HIT_COUNT``) and sends no L2 request. The mark is cleared. It
       returns after both beats are written.
   * - A demand after its prefetch, after the tag write, fill not yet written
     - The same: hit, no L2 request, returned after the fill.
   * - A demand after its prefetch, fill already written
     - A plain hit, with latency 7 if there is no contention.
   * - A demand for a line whose prefetch is behind it in the pipeline
     - The demand allocates and sends the L2 request. The prefetch is dropped as present. In every order
       of demand and prefetch, exactly one L2 request is sent for the line.
   * - A prefetch for a line that is present or being filled
     - Dropped, ``PREFETCH_DROP_PRESENT``.
   * - A fill beat against a read
     - The beat's write never meets a read in the banks. Reads that would issue in the cycle after the
       beat's capture issue one cycle later. Texels and the written line are correct at every phase, in
       both beat orders and with interleaved lines.
   * - The last beat of a line against the requests waiting on it
     - The first waiting request is sampled 7 edges after the capture of the later beat, if nothing else
       contends.
   * - A prefetch against a demand miss for the last miss buffer or credit
     - The one that reaches its decision first takes it. A prefetch never waits: if it finds none, it goes
       back to the candidate buffer. A demand miss that finds none holds until a fill frees a miss buffer
       or L2 returns a credit, including when an earlier prefetch took the last one.
   * - A returned credit and a request in the same cycle
     - Both are counted. The credit can be used at the second edge after its capture.
   * - A prefetch's tag write still waiting when its fill completes
     - Requests for the line hit and read the filled data. The way is not chosen as a victim until the tag
       write is done.
   * - Core reset in mid-traffic
     - See Resets. The texel outputs after the pin falls are a prefix, in order, of those owed.
       Requests accepted at A and A+1 are lost. Which in-flight requests are returned is decided by the
       edge at which the pin falls.
   * - First access after the core reset
     - Accepted at R+66 at the earliest, misses, ``l2_req_id`` 0.
   * - AXI reset in mid-traffic
     - The texel stream and the L2 link go on unchanged. Configuration returns to its defaults from the
       first ``clk`` edge after A+2. Open AXI transfers are lost.
   * - First access after the AXI reset
     - Accepted at R+2 at the earliest. ``CONTROL`` reads ``0x3`` and ``PREFETCH`` ``0x2``.
   * - Invalidate in mid-traffic
     - Every request accepted up to the edge at which the command is taken is served with correct data.
       None is accepted until the sweep ends. The first request after it misses.
   * - A write to ``CONTROL`` or ``PREFETCH`` in mid-traffic
     - Decisions at ``clk`` edges after the write edge use the new value.
   * - A ``COMMAND.INVALIDATE`` write while the request is still set
     - Merged into that invalidate, whose sweep starts after this write. ``INVALIDATE_BUSY`` stays 1.
   * - A ``COMMAND.INVALIDATE`` write while the core is invalidating and the request is clear
     - A second full invalidate follows the first. ``INVALIDATE_BUSY`` stays 1 until it completes.
   * - A ``COMMAND.INVALIDATE`` write during a core reset
     - Taken after the reset sweep.
   * - AXI reset in the cycle in which the core takes an invalidate
     - Order is free: the invalidate either runs in full or does not run.
   * - ``CLEAR_COUNTERS`` against an event in the same cycle
     - The clear wins. Increments at ``clk`` edges W+1 and W+2 are lost.
   * - Write and read of one register at the same edge
     - The read returns the old value.
   * - Both ``COMMAND`` bits written together
     - Both actions take place.
