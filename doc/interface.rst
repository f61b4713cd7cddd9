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

Bank reads
~~~~~~~~~~

From release 2.0 a hit reads only the data banks that hold the words of its active lanes, where it read all 16
before. The ports behave as they did. Each accepted request still gives one output in order, with the same
data, the hit latency stays 7 cycles, and a hit stream still returns 64 bytes per cycle. A request whose
``req_lane_mask`` is 0 reads no bank and still gives its output, a cycle with ``tex_valid`` high, all of
``tex_data`` 0, and ``tex_lane_mask``, ``tex_wave_id`` and ``tex_req_id`` copied from the request.

L2 link
-------

The block starts with 8 request credits after each core reset. It sends a request only with a credit and a
free miss buffer, so at most 8 requests are outstanding. ``l2_req_valid`` is high for exactly one cycle per
request, and ``l2_req_line_addr``, ``l2_req_id`` and ``l2_req_prefetch`` hold their values until the next
request (0 after a core reset). ``l2_req_id`` is the lowest-numbered free miss buffer. No two outstanding
requests carry the same line address, and no request is sent for a line that is present or already being
filled. In release 1.2 a prefetch request (``l2_req_prefetch`` = 1) always lies in the 4 KB page of the
demand line whose stride-table update formed it (see Cache behaviour). Release 1.1 lacks this page rule.

L2 must keep these rules, and the reference model checks the block against them:

* Return exactly one credit for each request, as one cycle of ``l2_req_credit`` high, at any edge after the
  one at which it sampled the request. A credit and a fill beat may come in the same cycle and in either
  order.
* Return exactly two beats for each request, beat 0 and beat 1 once each, in either order, at any edges
  after the one at which it sampled the request. One beat per edge. Beats of different lines may
  interleave in any way.
* Send no beat for an identifier without an outstanding request. An identifier is free again at the edge
  at which the later of its two beats is written into the banks, two edges after that beat's capture. The
  block may reuse it for a request allocated at any later edge.
* Not stall and not be stalled. The block takes every beat and every credit.

A beat with ``l2_fill_beat = b`` for miss buffer ``l2_fill_id`` writes bytes ``64b`` to ``64b+63`` of that
line. The line can be read once both beats are written. ``STATUS.CREDITS`` shows the credits in hand and
``STATUS.MISS_BUFFERS_BUSY`` the miss buffers in use. A credit is taken when the request is allocated, one
edge before ``l2_req_valid`` rises, and a returned credit can be used at the second edge after its
capture. ``STATUS.CREDITS`` counts it from the edge after its capture, and counts a request's credit off at
its allocation edge.

While the core is in reset, the block ignores ``l2_fill_*`` and ``l2_req_credit``. The compute unit holds
``rst_n`` low until L2 has returned every fill beat and credit that the block is owed.

AXI4-Lite
---------

The slave takes one write and one read at a time. All edges in this section are ``axi_clk`` edges.

* ``s_axi_awready`` and ``s_axi_wready`` come from one flip-flop and are always equal. The flip-flop loads
  1 at an edge at which both ``s_axi_awvalid`` and ``s_axi_wvalid`` are high, no write is captured or
  waiting for its response, and the readys were low. AW and W are then accepted together at the next edge
  (the accept edge), and never one without the other. The readys are high for that one cycle only.
* The write takes effect at the edge after the accept edge (the write edge W), and ``s_axi_bvalid`` is high
  from W, so the B handshake can complete at W+1 at the earliest.
* ``s_axi_arready`` behaves in the same way. It loads 1 at an edge at which ``s_axi_arvalid`` is high, no
  read is captured or waiting for its response, and it was low, and AR is accepted at the next edge.
  ``s_axi_rvalid``, ``s_axi_rdata`` and ``s_axi_rresp`` are loaded at the edge after the accept edge, with
  the register's value in the cycle just before that edge.
* Each ready stays low while a transfer is captured or its response is waiting, and in the cycle after an
  accept. A transfer therefore takes at least four edges from the first edge that sees its valid to the
  handshake of its response, and the next ready can rise at the edge after that handshake. Keep each valid
  high until it is accepted, as the AXI rules require. Note that the slave waits for both ``s_axi_awvalid``
  and ``s_axi_wvalid`` before it raises either write ready, so a manager that holds back W until it sees
  ``s_axi_awready`` never completes a write.
* A write and a read are independent. A read whose data are loaded at the write edge of a write to the same
  register returns the old value.
* ``s_axi_bresp``, ``s_axi_rresp`` and ``s_axi_rdata`` hold their values until the next response, and are
  0 after an AXI reset.

Only ``s_axi_wstrb[0]`` is used, because every writable field and command bit lies in byte 0. A write with
``wstrb[0] = 0`` changes nothing, starts no command, and gets OKAY within the map. Writes to read-only
registers get OKAY and are ignored. Bits ``[1:0]`` of the address are ignored, so ``0x007`` reads
``CONTROL``. An address outside the map (``0x014`` to ``0x01C`` and ``0x038`` to ``0xFFC``) gets SLVERR,
has no effect, and reads 0. Reserved bits read 0.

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
     - Write: [0] ``INVALIDATE`` (1 starts, ignored while busy), [1] ``CLEAR_COUNTERS`` (1 clears all six
       counters). Read: [0] ``INVALIDATE_BUSY``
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
bits, wrap, live in the core domain and are reset by ``rst_n`` and by ``CLEAR_COUNTERS``. Each event is
registered at its decision and counted one edge later. A demand request counts in ``HIT_COUNT`` or
``MISS_COUNT`` at the edge after the one at which it leaves the compare stage (edge E0+4 without
contention), and a prefetch at the edge after its decision. A read returns the counts made up to the last
``clk`` edge before the edge at which its data are loaded.

``STATUS.READY`` is 1 when the core is out of reset, its reset sweep has finished, and no invalidate has been
taken and not yet completed. It rises at the same edge as ``req_ready``. It does not look at the invalidate
request in the AXI domain. In the one cycle between the end of a sweep and the edge at which the core takes a
request that was set during a core reset or its sweep, ``READY`` is 1 while ``INVALIDATE_BUSY`` is 1.
``STATUS.CREDITS`` and ``STATUS.MISS_BUFFERS_BUSY`` are exact at every edge. In a core reset ``STATUS`` reads
``READY`` 0, ``CREDITS`` 8 and ``MISS_BUFFERS_BUSY`` 0, and the counters read 0, from the edge that Resets
gives.

For traffic that starts after a clear or a core reset and has stopped, the counters obey these
identities: ``HIT_COUNT + MISS_COUNT`` equals the number of requests returned, ``MISS_COUNT`` the number of
L2 requests with ``l2_req_prefetch`` = 0, and ``PREFETCH_ISSUED`` the number with ``l2_req_prefetch`` = 1.

Cache behaviour
---------------

A line is identified by its 33-bit address. The set is ``line_addr[5:0]`` and the tag ``line_addr[32:6]``.
The rules below decide hits, victims and prefetches. The plan gives the same rules with their hardware.

A demand request hits when its line is valid in its set, including a line that an earlier request or prefetch
has just allocated and that is still being filled. A hit sets the line's RRPV to 0 and clears its
prefetched-unused mark. A miss picks its victim as the lowest invalid way, else the way with the highest RRPV
(lowest number on a tie) among the ways neither pinned, pending nor reserved. It then ages those ways by ``3 -
RRPV(victim)`` (saturating at 3), also when the victim is an invalid way, and inserts the line at RRPV 2
(static) or by bimodal insertion (RRPV 2 when the 5-bit bimodal counter reads 0, else 3, then the counter
increments). Sets 0, 16, 32 and 48 are static, sets 8, 24, 40 and 56 bimodal, and the other sets are bimodal
while ``PSEL[9]`` is 1. ``PSEL`` (10 bits, reset 511, saturating) rises by 1 on a miss in a static leader and
falls by 1 on a miss in a bimodal leader. ``PSEL`` and the bimodal counter change only on a miss that
allocates. A miss with no possible victim, no free miss buffer or no credit holds the pipeline and tries again
in every cycle.

A way is pinned while an earlier request that holds it has not yet been read from the banks. Seen from the
ports, a way is pinned for the decision of request X if an earlier request holds it and that request's
texels are sampled at or after edge E3+3 of X (E3 = E0+3 without contention). A way is pending from its
allocation until both beats of its fill have been captured and written (two edges after the capture of the
later beat). The way of a committed prefetch is reserved until the prefetch's tag write, which waits for a
cycle in which no demand request uses the tag macros. A reserved way is never a demand's victim and is not
aged, but it does not delay the issue of hits on it once its fill is written.

Prefetch. Each demand request updates the stride-table entry of its wave (16 entries, 33-bit ``last``, 16-bit
signed ``stride``) and makes it the most recent. With ``A`` the request's line, an absent wave takes the
lowest-numbered invalid entry, else the least recently used one, with ``last = A``, ``stride = 0`` and
confidence 0, and ``A == last`` changes nothing else. Otherwise ``delta = A - last`` (33-bit wrap). A
``delta`` outside -32,768 to 32,767 sets ``stride`` and the confidence to 0, so it never prefetches. Else, if
``delta == stride`` the confidence rises by one (at most 3), else ``stride = delta`` and the confidence is 0.
In each of these cases ``last = A``. After such a change, if the confidence is at least ``THRESHOLD``,
``stride`` is not 0 and ``PREFETCH_ENABLE`` is 1, the line ``A + stride * (DISTANCE + 1)`` (33-bit wrap) is
formed as a candidate. In release 1.1 every candidate formed is offered to the 4-entry candidate buffer.
Release 1.2 adds a page rule, under which the candidate is offered only when its line address bits 32:5 equal
those of ``A``, so that it lies in the same 4 KB page of 32 lines. A candidate outside that page, one that
wraps at 33 bits among them, is discarded and not counted, as a duplicate is. The buffer discards an offered
candidate if it is full or already holds it, counting the prefetch in flight, which stays at the head until
its decision. Candidates are looked up in order, one prefetch at a time, in tag cycles that no demand wants,
and only with a free miss buffer and a credit. A candidate offered by a request that leaves the compare stage
at edge E3 reaches the candidate buffer at edge E3+6. With the tag macros idle and nothing ahead of it, it
enters the lookup at E3+7 and is decided at E3+9, and L2 samples its request at E3+11.

Under the page rule of release 1.2, whether a candidate is offered depends on the place of ``A`` in its page.
With an offset ``|stride| * (DISTANCE + 1)`` of fewer than 32 lines, the candidate leaves the page for that
fraction of the 32 places, ``|stride| * (DISTANCE + 1) / 32``, and with an offset of 32 lines or more it
always does. A stride of 8 lines at ``DISTANCE`` 0 therefore prefetches only from the first 24 lines of a page
(the last 24 for a stride of -8), strides of 8 lines or more never prefetch at ``DISTANCE`` 3, and strides of
32 lines or more never prefetch at all. The rule has no enable bit and no counter, and the stride table's
update and confidence are the same in both releases.

At its decision a prefetch takes the first of these outcomes: present or pending (drop, count
``PREFETCH_DROP_PRESENT``), victim among ways not pending (invalid first, else highest RRPV, lowest number,
before any aging) is pinned or there is none (drop, count ``PREFETCH_DROP_PINNED``), line found by the filter
check (see Filter below) with ``FILTER_ENABLE`` = 1 (drop, count ``PREFETCH_DROP_FILTERED``), no free miss
buffer or credit (kept at the head of the candidate buffer for a later lookup, not counted), otherwise commit
(RRPV 3, mark set, no aging, L2 request with ``l2_req_prefetch`` = 1, count ``PREFETCH_ISSUED``). A dropped
prefetch changes no RRPV.

Filter. While ``FILTER_ENABLE`` is 1, a line evicted with its prefetched-unused mark set enters the 48-entry
filter as the most recent entry, and the least recent entry is dropped when the filter is full. A prefetch
that matches an entry is dropped and makes the entry the most recent. If the decision just ahead has dropped
that entry from a full filter, the line enters again as the most recent entry and the least recent entry is
dropped. A demand miss that matches an entry
removes it. When the same miss also inserts its victim, the victim still enters as the most recent entry, and
no other entry is dropped. A decision made while ``FILTER_ENABLE`` is 0 neither uses nor changes the filter.

Each decision's change to the filter is made one edge after the decision, so the table changes at E3+1, and
the changes take effect in the order of the decisions. A prefetch is checked against the filter one cycle
before its decision, against the table as the change then pending will leave it. It therefore sees every
decision made before the edge at which it enters the compare stage (its E2), and does not see the decision of
the request immediately ahead of it, which is made at that edge. If that decision put the prefetch's own line
into the filter, the prefetch is not filtered and may commit. If it commits and its victim is a valid line
with the prefetched-unused mark, the victim enters as the most recent entry in the place of the prefetch's own
entry. The prefetch's line leaves the filter, and the least recent entry is not dropped. If its victim is not
marked, the prefetch's line stays in the filter.

An inserted line is not compared with the table. A line can therefore be held twice after ``FILTER_ENABLE``
has been turned off and on again, or after a prefetch has committed past its own entry as above and its line
is later evicted unused. A demand miss removes every copy, and a filtered drop makes the most recent copy the
most recent entry.

Configuration changes
---------------------

A write to ``CONTROL`` or ``PREFETCH`` takes effect at its write edge W, the ``axi_clk`` edge after its
accept edge (also a ``clk`` edge). Every decision of the core made at a ``clk`` edge after W uses the new
value, and every decision made at W or earlier uses the old one. For a request that leaves the compare
stage at edge E3, the stride table decides at E3+3 whether to form a candidate, with that edge's
``THRESHOLD`` and ``PREFETCH_ENABLE``, and computes its address at E3+4 with that edge's ``DISTANCE``.
Clearing ``PREFETCH_ENABLE`` stops new candidates and new lookups, but keeps the candidates already in the
buffer, lets candidates already past E3+3 reach it, and lets a prefetch already looked up finish. Setting it
again lets those candidates enter. Candidates already formed keep the address computed with the old
``DISTANCE``.

A write of 1 to ``CLEAR_COUNTERS`` with write edge W holds the six counters at 0 at ``clk`` edges W+1 and
W+2. An increment that falls on either of those edges is lost, because the clear wins. An increment at W
is made and then cleared. A read accepted at the same edge as the clearing write returns the old value,
and one accepted at W or later sees only increments made after W+2. ``CLEAR_COUNTERS`` and ``INVALIDATE``
can be written together, and both act.

Invalidate
----------

A write of 1 to ``COMMAND.INVALIDATE`` with write edge W sets the invalidate request at W if
``INVALIDATE_BUSY`` is 0 in the cycle before W. Otherwise the write is dropped and answered with OKAY. Every
line present at the dropped write is still cleared, because the sweep of the invalidate already requested or
running ends after the write, and no line is allocated once that sweep has started. A read of
``COMMAND`` accepted at W or later returns ``INVALIDATE_BUSY`` = 1 until the invalidate has completed.

The core takes the command at ``clk`` edge W+1 (T), unless it is in reset or sweeping after a reset, in
which case it takes it at the first edge after the sweep ends. ``req_ready`` is low from just after T, so T
is the last edge at which a request can be accepted. The core starts no new prefetch lookup after T. A
prefetch that entered its lookup at T is still decided, and may still be sent to L2. The candidate buffer
is emptied at T+1, and candidates formed until the invalidate completes are discarded. The core then
serves every request already accepted and waits until every outstanding fill has been written. Once
nothing is left in flight, the sweep starts at the next edge and clears sets 0 to 63 at the 64 edges after
it, one set per edge. At the edge of the last set ``req_ready`` and ``STATUS.READY`` rise and
``INVALIDATE_BUSY`` falls, so a request can be accepted at the edge after it.

After the invalidate every line is invalid, every RRPV is 3, no line is marked, the filter and the
candidate buffer are empty. RRPVs, marks and the filter are cleared at the first edge of the sweep. The
stride table, ``PSEL``, the bimodal counter and the counters are kept.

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
* ``STATUS`` and the counters read their reset values from edge A+2. A read whose data are loaded at A+2 or
  earlier shows the state after A+1, which may include an allocation made at A+1 that is never sent.
* From R+2 the block clears every line, one set per edge, at edges R+2 to R+65. ``req_ready`` is high from
  just after R+65, so edge R+66 is the first at which a request can be accepted.
* The first request after the reset misses, whatever its line. It is sent to L2 with ``l2_req_id`` = 0 and
  ``l2_req_prefetch`` = 0. Credits are 8, every miss buffer is free, every RRPV is 3, no line is marked,
  the filter, the stride table and the candidate buffer are empty, ``PSEL`` is 511 and the bimodal counter
  is 0. The counters read 0.
* An invalidate in progress is abandoned. An invalidate request still set in the AXI domain is taken at
  R+66, the first edge after the reset sweep, so an invalidate taken just before the reset may run again
  after it. ``req_ready`` is high in the cycle before R+66, so a request accepted at R+66 is served before
  that invalidate's sweep.
* The AXI domain is unaffected, and ``CONTROL`` and ``PREFETCH`` keep their values.

AXI reset (``axi_rst_n``, ``axi_clk`` edges):

* ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are low from just after edge A+1, so A+1 is
  the last edge at which a transfer can be accepted.
* At edges A+2 to R+1 the AXI domain takes its reset values. ``CONTROL`` and ``PREFETCH`` hold their
  defaults, which the core uses from the first ``clk`` edge after A+2. Every configuration write made
  before A+2 is therefore undone.
* A response that is valid in the cycle before A+2 can still complete at A+2. This includes the response
  of a transfer accepted at A, whose write takes effect at A+1. A transfer accepted at A+1, and every
  response not completed by A+2, is lost. A command written at A+1 still clears the counters, and still
  invalidates unless the core is in reset or in its reset sweep at that time.
* The invalidate request is cleared. An invalidate that the core has already taken completes.
* The cache keeps running. Requests, texels, fills and counters are not affected.
* The readys can rise at R+2 at the earliest, so the first transfer after the reset is accepted at R+3 at
  the earliest and sees the reset values.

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
   * - A prefetch against the filter change of the request immediately ahead of it
     - The prefetch's filter check sees every decision made before the edge at which it enters the compare
       stage, and not the decision made at that edge. If that decision evicted the prefetch's own line into
       the filter, the prefetch is not filtered and may commit. If it commits with a marked victim, the
       victim's entry takes the place of the prefetch's entry, so the prefetch's line leaves the filter and
       no other entry is dropped. With an unmarked victim the prefetch's line stays in the filter.
   * - A fill beat against a read
     - The beat's write never meets a read in the banks. Reads that would issue in the cycle after the
       beat's capture issue one cycle later. Texels and the written line are correct at every phase, in
       both beat orders and with interleaved lines.
   * - The last beat of a line against the requests waiting on it
     - The first waiting request is sampled 7 edges after the capture of the later beat, if nothing else
       contends.
   * - A prefetch against a demand miss for the last miss buffer or credit
     - The one that reaches its decision first takes it. A prefetch never holds the pipeline. If it finds
       none, it stays at the head of the candidate buffer for a later lookup. A demand miss that finds none
       holds until a fill frees a miss buffer or L2 returns a credit, including when an earlier prefetch
       took the last one.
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
     - Accepted at R+3 at the earliest. ``CONTROL`` reads ``0x3`` and ``PREFETCH`` ``0x2``.
   * - Invalidate in mid-traffic
     - Every request accepted up to the edge at which the command is taken is served with correct data.
       None is accepted until the sweep ends. The first request after it misses.
   * - A write to ``CONTROL`` or ``PREFETCH`` in mid-traffic
     - Decisions at ``clk`` edges after the write edge use the new value.
   * - A ``COMMAND.INVALIDATE`` write while ``INVALIDATE_BUSY`` is 1
     - Dropped, with OKAY. The invalidate already requested or running clears every line present at the
       write. ``INVALIDATE_BUSY`` stays 1 until that invalidate completes.
   * - A ``COMMAND.INVALIDATE`` write during a core reset
     - Taken at R+66, the first edge after the reset sweep. A request accepted at R+66 is served first.
   * - AXI reset in the cycle in which the core takes an invalidate
     - Order is free: the invalidate either runs in full or does not run.
   * - ``CLEAR_COUNTERS`` against an event in the same cycle
     - The clear wins. Increments at ``clk`` edges W+1 and W+2 are lost.
   * - Write and read of one register accepted at the same edge
     - The read returns the old value.
   * - Both ``COMMAND`` bits written together
     - Both actions take place.
