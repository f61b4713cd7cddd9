OLONGAPO-TL1 texture L1 cache
=============================

OLONGAPO-TL1 is the texture L1 cache of one compute unit of the GPU. It is a read-only, 32 KB, 4-way
cache with 64 sets of 128-byte lines, built in ASAP7 for a core clock of 1.125 GHz (889 ps). It takes
texel requests from the texture address unit on its west edge and returns up to sixteen 32-bit texels
per request to the filter unit on its east edge. It fetches missing lines from L2 over its south edge
and is configured over AXI4-Lite on its north edge. Hits stream at one request per cycle (64 bytes per
cycle, 72 GB/s), and requests leave in the order in which they arrived.

The whole block is one level, the module ``tl1``, which the compute-unit top places 96 times. It is
implemented flat with its 20 SRAM macros. Sign-off's timing of the block is therefore its flat timing,
and no separate flat-timing script is needed.

You find what the block shows at its ports and registers in the interface document
(``doc/interface.rst``), and what the compute unit must provide in the integration notes
(``doc/integration.rst``). This document gives the design behind them.

Units
-----

Four units stand around the macros, with the register block beside them.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Module
     - Function
   * - ``tl1_tag_pipe``
     - Skid buffer, request register, tag lookup and compare, forwarding of recent allocations, the
       tag-ahead queue, the issue register copies and the tag sweep.
   * - ``tl1_pfctl``
     - Stride table, candidate buffer, prefetch filter, RRPV and prefetched-unused state, set dueling.
   * - ``tl1_fill``
     - South input register, staging register, eight miss buffers, credit count and the L2 request
       register.
   * - ``tl1_xbar``
     - Bank read capture, the 1,024-bit line register and the texel register.
   * - ``tl1_csr``
     - AXI4-Lite slave, the configuration registers, the invalidate handshake and the six event
       counters.

The macros sit behind the wrappers ``tl1_data_sram`` and ``tl1_tag_sram``, the clock gates behind
``tl1_clock_gate`` and the reset synchronizers behind ``tl1_reset_sync``. The top has one parameter,
``FILTER_ENTRIES`` (48).

Memories and address mapping
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 20 14 36

   * - Instances
     - Macro
     - Words x bits
     - Contents
   * - ``g_bank[0..15].u_data_bank.u_macro``
     - ``fakeram_256x64``
     - 256 x 64
     - Bank ``k`` holds bytes ``8k`` to ``8k+7`` of every line at address ``{set, way}``
   * - ``g_tag[0..3].u_tag_way.u_macro``
     - ``fakeram7_64x28``
     - 64 x 28
     - Way ``w`` holds ``{valid, tag[26:0]}`` of each set, valid in bit 27

A request carries a 33-bit line address (the byte address divided by 128). The set is
``line_addr[5:0]`` and the tag is ``line_addr[32:6]``. The data bank address is ``{set[5:0],
way[1:0]}``. The 32-bit word ``n`` of a line (bytes ``4n`` to ``4n+3``) lies in bank ``n/2``, in its low
half for even ``n``. A hit reads the banks that its active lanes need, all at one address, so every
word that it returns arrives at the crossbar in one cycle (see Needed banks).

Both macros are single-port. Read data are valid only in the cycle after a read, so a stage that holds
reads its macro again. The kit gives one view of each macro, at the typical corner only, so every figure
that rests on them is an estimate, and sign-off derates them by 10%. The simulation models in ``sim/``
have the kit's pins. At any clock edge that is not a read, their output shows the inverted word, so
that logic which uses stale read data fails its tests. A data bank whose clock is gated sees no edge and
holds its output.

Pipeline
--------

Edge E0 is the rising edge of ``clk`` at which ``req_valid`` and ``req_ready`` are both high. A hit
without contention takes these steps.

.. list-table::
   :header-rows: 1
   :widths: 8 36 56

   * - Edge
     - Captured by
     - Work in the cycle before the edge
   * - E0
     - s0 request register (or the skid buffer)
     - Port to flip-flop
   * - E1
     - Tag macros (set index), s1 lookup stage
     - Set index from s0 to the four tag macros
   * - E2
     - s2 compare register
     - Tag compare in four ways, forwarding corrections, hit vector
   * - E3
     - Issue register (four copies), queue, miss buffer, RRPV state
     - Hit or miss decision, victim, queue bypass or enqueue, pinned, pending and fill check
   * - E4
     - Data macros (``{set, way}``), xbar sideband register
     - Address from each issue copy to its four banks
   * - E5
     - Line register, 1,024 bits
     - Bank outputs to the crossbar
   * - E6
     - Texel register, drives ``tex_*``
     - 32-to-1 word select in each of 16 lanes
   * - E7
     - Filter unit samples ``tex_*``
     - Texel register to the east pins

The hit latency, from E0 to the edge at which the filter unit samples ``tex_valid``, is 7 cycles
against the limit of 8. The spare cycle is held in reserve for a wire stage.

West input
~~~~~~~~~~

``req_ready`` comes from a flip-flop, gated by the core reset. At each edge the flop loads 1 when the
skid buffer will hold at most one entry after that edge and the pipeline is accepting. The pipeline is
not accepting during reset, during a tag sweep, and from the edge at which an invalidate is taken until
it completes. An accepted request goes straight to s0 when the skid buffer is empty and s0 is free or
moving on. Otherwise it enters the two-entry skid buffer, and s0 loads from the skid head first. The skid
buffer lets ``req_ready`` stay registered while a hold is found as late as E3.

Tag port
~~~~~~~~

The four tag macros take one common address and do one operation per edge. By priority, the operation is:

#. the sweep's write of one set (after reset or during an invalidate);
#. a demand allocation's tag write, in the cycle after its E3 decision;
#. a read of its own set for a held s1;
#. a read for the request moving from s0 into s1;
#. a prefetch's delayed tag write, only when 2, 3 and 4 are not wanted;
#. a prefetch candidate's lookup, only when 2, 3 and 4 are not wanted and the prefetch entry rule holds.

s1 carries a flag (``rd_ok``) that says its read data are valid in the present cycle. s1 moves to s2 only
with ``rd_ok`` and s2 free. A held s1 reads its own set again in every cycle in which no write takes the
port, so that it has valid data in the next cycle. A prefetch never takes a slot that a demand request
wants, so it never lengthens a hit's latency.

Forwarding corrections
~~~~~~~~~~~~~~~~~~~~~~

A lookup that read its set before a tag write must see that write. Two allocation records serve this.
``alloc_q`` holds a demand allocation ``{set, way, tag}`` and is valid in the one cycle of its tag write.
``prefetch_write`` holds a committed prefetch and is valid from the cycle after its commit through the
cycle of its delayed tag write. In every cycle, for each valid record R, the read data of s1 (with
``rd_ok``) are corrected when s1's set equals R's set. s1 then sees way R.way as valid with tag R.tag, and
its hit bit for that way becomes the comparison of its own tag with R.tag. A match on the new tag is
therefore a hit on the allocated way, and a hit on a way just taken as a victim becomes a miss.

s2 stores the corrected ways, tags and hit vector that it captures from s1. The allocation that s2's own
decision makes at the capture edge, whose record starts at that edge, is applied to them as well. Only
the decision in s2 allocates, so no allocation can be made while s2 holds, and the stored values stay
correct for as long as it holds. This gives the same result as correcting s2 in every cycle. The rule
follows the progress of the pipeline rather than a count of cycles, so it holds for a held s2 and for a
prefetch write that waits. At most one prefetch is in s1, in s2 or awaiting its tag write at a time.

Decisions at E3
~~~~~~~~~~~~~~~

In the s2 cycle the block decides for the request in s2:

* A demand hit sets the way's RRPV to 0, clears its prefetched-unused mark, and enters the queue or
  bypasses it.
* A demand miss chooses a victim, allocates a miss buffer and a credit, records ``alloc_q`` for the tag
  write in the next cycle, and enters the queue with the victim way. A miss that cannot allocate holds s2
  and retries in every cycle.
* A prefetch is dropped, kept in the candidate buffer for a later lookup, or committed (see Prefetch).

A way is pinned while any valid queue entry or the issue register holds its ``{set, way}``. It is pending
while a valid miss buffer holds its ``{set, way}``, from allocation until both beats of the fill are
written. The way of a committed prefetch whose tag write is still waiting is reserved until that write is
done. A demand miss never takes a reserved way as its victim and does not age it, because the delayed
write would later overwrite the demand's tag. A reserved way does not count as pending for issue, so hits
on it issue once its fill is written.

The hit, miss and prefetch outcomes are registered at E3 and counted by the event counters one edge
later.

Queue, bypass and issue
~~~~~~~~~~~~~~~~~~~~~~~

Every demand request, hit or miss, leaves s2 into the tag-ahead queue with its ``{set, way}``, unless it
bypasses the queue. The queue has 16 entries, each ``{set, way, word_sel, lane_mask, wave_id, req_id}``,
and issues in order.

* A request bypasses the queue only when the queue is empty, its line is not pending, and the banks are
  free in the next cycle.
* The queue head issues when its line is not pending and the banks are free in the next cycle. The head
  and the request in s2 can both move at one edge.
* A full queue holds s2, even in a cycle in which the head issues, because the full flag is registered.
* The banks are not free while the south input register holds a valid fill beat, because that beat's
  write takes the banks in the cycle that the read would use.

A hit behind a miss therefore waits, and a hit on a line that a prefetch has just allocated waits for the
fill. With hits only and no fill beats, the queue stays empty and one request issues per cycle.

Issue register and crossbar
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The issue register has four copies, one per column pair ``p`` (banks ``2p``, ``2p+1``, ``2p+8``,
``2p+9``). Each copy holds ``{read, write, beat, address[7:0]}``, already chosen between the read and the
fill write, and the four needed bits of its banks, so the bank pins come from flip-flops through one gate.
For bank ``k`` in half ``h = k/8``, chip enable is ``(read & needed[k]) | (write & beat == h)``, write
enable is ``write & beat == h``, and the address is the copy's address. The copies carry ``(* keep *)`` so that synthesis does not merge them, and the flow
checks that it doesn't. A sideband register beside them carries ``word_sel``, ``lane_mask``, ``wave_id``,
``req_id``, the needed-bank mask and a valid bit to the crossbar.

The crossbar captures the sideband at E4, the outputs of the banks that were read into their slices of the
line register at E5, and the
texels into the texel register at E6. Lane ``i`` takes word ``n = word_sel[5i+4:5i]`` from line bits
``[32n+31:32n]``, and an inactive lane gives 0. The texel register drives ``tex_*`` and holds its value
while ``tex_valid`` is low.

Needed banks
~~~~~~~~~~~~

From release 2.0 a read enables only the data banks that the request's active lanes use. Lane ``i`` with
``lane_mask[i]`` set takes word ``n = word_sel[5i+4:5i]``, which bank ``n/2`` holds, so a request reads
from none to all 16 banks. Fill writes are unchanged and still take all eight banks of their half.

The request stages form a 16-bit needed-bank mask, whose bit ``k`` is set when some active lane selects
word ``2k`` or ``2k+1``. The mask is decoded from s0's ``word_sel`` and ``lane_mask`` as the request moves
into s1, and it then travels with the request to the crossbar.

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Register
     - Loaded at
     - Contents
   * - ``s1_needed``
     - E1
     - The mask decoded from s0's request. A prefetch entering s1 leaves it as it was, since a prefetch
       never issues
   * - ``s2_needed``
     - E2
     - s1's mask
   * - ``stored_needed`` in each queue entry
     - E3, at a push
     - s2's mask, beside the entry's ``word_sel`` and ``lane_mask``
   * - ``copy_needed`` in issue copy ``p``
     - E3, at an issue
     - Bits ``2p``, ``2p+1``, ``2p+8`` and ``2p+9`` of the head's mask, or of s2's on a bypass
   * - ``read_needed`` in the sideband
     - E3, at an issue
     - The whole mask, from the same source as the copies
   * - ``bank_read`` in the crossbar
     - E4
     - ``read_needed`` in a cycle after an issue, else 0

The decode is a 4-to-16 decode for each lane, gated by its lane bit, and a 16-input OR for each bank. It
lies on the path from the s0 register to the s1 register, away from the west pins and from the E3
decision. The queue head's mask comes through the same AND-OR over the one-hot read pointer as the head's
other fields. The copies and the sideband choose between the head and s2 by the queue's empty flag, as the
sideband does for its other fields, so the issue decision reaches them only as the load enable that
``copy_address`` already has. The decision cycle gains no logic.

The mask adds 336 flip-flops, 256 of them in the queue, and 16 clock gates. Synthesis of the RTL with the
mask gave 51,718 cells and 18,753 um², against 50,190 cells and 18,540 um² for the same RTL without it,
macros included. Timed on that netlist at SS with ideal clocks and wires, the decode from s0 to
``s1_needed`` is eight cells and 322 ps deep. The head's mask reaches ``copy_needed`` in 207 ps. A copy's
needed bit reaches its bank's clock gate enable through an inverter and an AO21 in 110 ps, the same two
cells by which ``copy_read`` took 134 ps before.

For bank ``k`` in half ``h`` of copy ``p``, chip enable is ``(read & needed[k]) | (write & beat == h)``.
Write enable and address are as before. Each bank's clock gate takes its chip enable as enable, so a bank
that is neither read nor written sees no clock edge. A request with no active lane still issues, reads no
bank, and returns ``tex_valid`` with all data 0, because the crossbar gives 0 for every inactive lane.
No stage after the issue register holds, so each issue reads its banks once. A request that waits in the
queue keeps its mask in its entry and issues with it.

The line register is kept in 16 slices of 64 bits, ``u_xbar.g_slice[k].slice_words``, which hold words
``2k`` and ``2k+1`` of ``line_words``. Slice ``k`` has its own gate, ``u_xbar.g_slice[k].u_slice_gate``
(``tl1_clock_gate``), whose enable is ``bank_read[k]`` straight from its flip-flop. A slice loads at E5 only after its bank was read at E4, so a
bank that was not read leaves its slice and its crossbar inputs still. The line register's sideband fields
stay behind ``u_line_clock_gate``. An active lane selects only words of banks that were read, so a slice
that still holds an older line never reaches the texel register.

The data macro model shows the inverted word at each clock edge that is not a read. With its clock gated,
a bank that is not read sees no edge, and the model holds its last output, the word of its last read or
the inverted old word at the address of its last write. A lost needed bit therefore shows an older word of that bank rather
than an inverted one, and the bench's random line data tell it from the expected word. Seven mask faults,
each made alone in a copy of the RTL, failed all 12 bench runs. They dropped bank 5's bit where the mask is
formed, marked word ``2k+1`` in bank ``k+1``, swapped the copies' bits of banks ``2p+1`` and ``2p+8``, gave
the copies s2's mask on a head issue, loaded each line slice on its neighbour's read bit, dropped bank 6's bit
at its chip enable alone, and dropped bank 0's bit in the queue entries.

The four tag macros keep an ungated clock. Their chip enables come from the tag port's select, and the
select of a held s1 is ``s1_hold``, the end of the stall chain from the E3 decision, which reaches the tag
pins late in the cycle. A clock gate needs its enable at its own setup before a clock edge that arrives
early, and no register holds this enable a cycle ahead.

Fill path
---------

A miss takes the lowest-numbered free miss buffer, which records ``{set, way}`` and which beats have been
written. Its index is the L2 request identifier. At the allocation edge (E3) a request record is loaded,
and the L2 request register is loaded from it at the next edge, so L2 samples the request at E5 and
``l2_req_valid`` is high for one cycle per request. The credit count starts at 8 after reset, falls by one
at each allocation edge, and rises by one for each credit pulse captured by the south input register.
Because the count falls at the allocation rather than when the request leaves, two allocations at
consecutive edges never spend the same credit. A demand or a prefetch allocates only with a free miss
buffer and a credit. ``STATUS.MISS_BUFFERS_BUSY`` is exact at every edge.

A fill beat moves through three edges.

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - Edge
     - Captured by
     - Work
   * - F0
     - South input register
     - ``l2_fill_*`` and ``l2_req_credit`` from the pins. While it holds a valid beat, no read issues at F1.
   * - F1
     - Staging register (512 bits), issue copies (write)
     - The beat moves into the band. The issue copies take the write with the miss buffer's
       ``{set, way}``.
   * - F2
     - Data macros
     - Beat ``b`` writes banks ``8b`` to ``8b+7``. Banks ``k`` and ``k+8`` take staging bits
       ``[64(k mod 8)+63 : 64(k mod 8)]``.

A miss buffer frees at the F2 edge of the later of its two beats, the edge at which that beat is written into
the banks, two edges after its capture. A new miss can take the buffer from the next edge, and the queue head
that waits on the line issues at the next edge at the earliest. Beats of one line may arrive in either order
and may interleave with beats of other lines. A beat whose identifier names a free miss buffer still blocks
the banks for one cycle, but it is not written. While the core is in reset, the south input register is held
in reset, so fill beats and credits are ignored.

Replacement
-----------

Each line has a 2-bit re-reference prediction value (RRPV), reset to 3, and a prefetched-unused mark. A
demand hit sets the RRPV to 0 and clears the mark.

For a demand miss the victim is the lowest-numbered invalid way. If every way is valid, the victim is chosen
among the ways that are neither pinned, pending nor reserved, as the highest RRPV with the lowest number on a
tie. With no such way the miss holds. Those ways of the set are then aged by ``3 - RRPV(victim)``, saturating
at 3, and the victim takes its insertion value. A victim that is an invalid way ages the set in the same way,
so after a sweep, when every RRPV is 3, the step is 0.

Insertion by set dueling:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Sets
     - Demand insertion
   * - 0, 16, 32, 48
     - Static leaders, RRPV 2
   * - 8, 24, 40, 56
     - Bimodal leaders, bimodal insertion
   * - All other 56 sets
     - Bimodal when ``PSEL[9]`` is 1, else static

The selector ``PSEL`` has 10 bits, resets to 511 and saturates at 0 and 1023. A demand miss in a static
leader adds 1, and a demand miss in a bimodal leader subtracts 1, so the followers use the policy that
misses less. Bimodal insertion uses one block-wide 5-bit counter, reset to 0. An insertion made while it
reads 0 is at RRPV 2, every other one at RRPV 3, and each bimodal insertion then increments it, so every
32nd bimodal insertion is at 2. ``PSEL`` and the counter change only at a demand miss's allocation.

A prefetch inserts at RRPV 3 and sets the prefetched-unused mark at its commit (E3), before its delayed
tag write. A dropped prefetch changes no RRPV.

Prefetch
--------

Stride table
~~~~~~~~~~~~

The controller keeps one entry for each of the 16 most recent waves, ``{wave_id, last, stride,
confidence}``. ``last`` is 33 bits, ``stride`` is 16 bits signed, and address arithmetic wraps at 33 bits.
For each demand request that leaves s2 (hit or miss), with wave W and line A:

#. If W has no entry, it takes the lowest-numbered invalid entry, else the least recently used one, with
   ``last = A``, ``stride = 0``, ``confidence = 0``.
#. Else if ``A == last``, nothing changes.
#. Else ``delta = A - last``. If ``delta`` lies outside -32,768 to 32,767, ``stride = 0`` and
   ``confidence = 0``. Else if ``delta == stride``, confidence rises by one, saturating at 3. Otherwise
   ``stride = delta`` and ``confidence = 0``. In every case ``last = A``.
#. After a change in step 3, if ``confidence >= THRESHOLD``, ``stride != 0`` and ``PREFETCH_ENABLE`` is
   1, the candidate ``A + stride * (DISTANCE + 1)`` is formed. In release 1.2 it is offered to the candidate
   buffer only when it lies in the page of ``A`` (see Page rule). Release 1.1 offers every candidate formed.

A stride too large for 16 bits is therefore stored as 0, never matches and never prefetches. The entry
becomes the most recent on every request of its wave, including one with ``A == last``. The confidence
threshold plays the part of the access-count threshold in An Efficient Instruction Prefetching Scheme Based
on the Page Access Information, section 3.

The table is pipelined over five stages behind s2: wave lookup and write of ``last``, subtraction, stride
compare and trigger, scaling by ``DISTANCE + 1``, and the final addition. A request that leaves s2 at E3
is looked up in the cycle after E3, its trigger is decided at E3+3 with the ``THRESHOLD`` and
``PREFETCH_ENABLE`` of that cycle, its offset at E3+4 with that cycle's ``DISTANCE``, and its candidate
reaches the candidate buffer at E3+6. Each stage writes its result before the next request of the wave
reads it, so back-to-back requests of one wave see each other's updates.

Page rule
~~~~~~~~~

Release 1.2 keeps every prefetch inside the page of the demand line that formed it. A page is 4 KB, 32
lines of 128 bytes, and two lines share a page when their line address bits 32:5 are equal. A candidate is
offered to the candidate buffer only when its bits 32:5 equal those of the demand line ``A``. Otherwise it
is discarded and not counted, as a duplicate is. The rule has no enable bit and no counter, and the stride
table, its update and its confidence are unchanged. Release 1.1 lacks the rule.

Whether a candidate leaves the page depends on the place of ``A`` in its page. Take the offset
``|stride| * (DISTANCE + 1)`` in lines. When it is under 32, the candidate crosses for that fraction of the
32 places, ``|stride| * (DISTANCE + 1) / 32``. When it is 32 or more, the candidate always crosses. An
upward stride prefetches only from the first ``32 - offset`` lines of a page, and a downward stride only
from the last ``32 - offset``.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 22 34

   * - Stride (lines)
     - ``DISTANCE``
     - Offset (lines)
     - Candidates that cross
     - Demand lines that prefetch, stride upward
   * - 1
     - 0
     - 1
     - 1 in 32
     - the first 31 of a page
   * - 8
     - 0
     - 8
     - a quarter
     - the first 24 of a page
   * - 4
     - 3
     - 16
     - half
     - the first 16 of a page
   * - 8
     - 3
     - 32
     - all
     - none
   * - 32 or more
     - any
     - 32 or more
     - all
     - none

Strides of 8 lines or more therefore never prefetch at ``DISTANCE`` 3, and strides of a page or more never
prefetch at any distance. The wide strides of 1,024 lines or more that release 1.1 prefetches are among
them. This loss is accepted, as it is for any prefetcher bounded by pages. A candidate whose sum wraps at
33 bits has a different page number, so it always crosses.

The bench's test ``page`` checks the rule at both edges of a page, at
each ``DISTANCE`` from both sides of an edge, for stride 8 at ``DISTANCE`` 0 and 3, for strides of a page and
of 32,767 lines, and across the 33-bit wrap. It runs after ``stride`` in the bench run ``+test=stride,page``
(see Bench of release 1.2).

Forming the in-page bit
~~~~~~~~~~~~~~~~~~~~~~~

The stride table's last stage adds the registered offset ``sum_offset`` (18 bits, signed) to the registered
demand line ``sum_line`` in a 33-bit adder and loads the sum into ``candidate_line``. That adder's path,
``u_stride.sum_line`` to ``u_stride.candidate_line``, was the worst path of the placed block in run place-5,
at +9.5 ps. A 28-bit compare of the sum against ``A`` would add about 250 ps behind it, by the estimate in
the design review's row E-2. The in-page bit is therefore formed beside the adder from the same register
outputs, and never from the adder's outputs.

With ``p = sum_line[4:0]``, the candidate stays in the page exactly when one of these holds:

* the carry out of ``p + sum_offset[4:0]`` is 0 and ``sum_offset[17:5]`` is all zero;
* the carry out is 1 and ``sum_offset[17:5]`` is all one.

The candidate's page number is that of ``A`` plus the offset's high bits, sign-extended, plus that carry. It
is unchanged only when the two cancel, which is a high part of 0 without a carry or of -1 with one.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Signal
     - Logic
   * - ``page_carry``
     - Carry out of ``sum_line[4:0] + sum_offset[4:0]``
   * - ``offset_high_zero``
     - ``sum_offset[17:5]`` all zero, a 13-bit detect
   * - ``offset_high_one``
     - ``sum_offset[17:5]`` all one, a 13-bit detect
   * - ``candidate_in_page``
     - ``offset_high_one`` when ``page_carry`` is 1, else ``offset_high_zero``

``candidate_in_page`` gates the data pin of ``candidate_valid``, so a crossing candidate never becomes valid
at the candidate buffer. The adder and ``candidate_line`` are unchanged. Their path sees only the added load
of the new logic on its input registers' outputs, and the slack that this load costs is measured on release
1.1's routed database before the edit.

Each flip-flop of the block gives only an inverted output, so the logic is written for the inverted register
values. The carry needs no XOR-type cell, and the whole bit takes about 46 NAND2, NOR2, inverter, AOI and OAI
cells and no flip-flop. Release 1.2 builds it from the spare cells of the groups nearest the stride unit, in
metal alone (see Spare cells).

Candidate buffer and entry rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The candidate buffer holds four line addresses in order. An offered candidate is discarded, and not
counted, when it equals an entry already there or the buffer is full. The head stays in the buffer while
its prefetch is in flight and is removed when the prefetch is dropped or committed, so the duplicate check
includes the prefetch in flight. Whether the buffer is full is judged before a removal in the same cycle.
The head enters s1 from the cycle after it reaches the buffer, when all of these hold:

* the tag port has an idle slot (operation 6 of the tag port);
* no other prefetch is in s1, in s2 or awaiting its tag write;
* a miss buffer is free and the credit count is above 0;
* ``PREFETCH_ENABLE`` is 1;
* no invalidate is in progress, and no sweep runs.

The invalidate condition reads the registered invalidate flag, so a prefetch can still enter in the cycle
before the edge at which an invalidate is taken. That prefetch is decided before the sweep starts.
``PREFETCH_ENABLE`` is checked both when a candidate is formed and when it enters. Candidates stay in the
buffer while it is 0. The buffer is emptied one edge after an invalidate is taken and is kept empty until
the invalidate completes, so candidates formed in that time are discarded.

Drop order at E3
~~~~~~~~~~~~~~~~

A prefetch in s2 takes the first outcome that applies.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Step
     - Condition
     - Outcome
   * - 1
     - A valid way holds its tag, after corrections. A pending line counts
     - Dropped, ``PREFETCH_DROP_PRESENT`` counts
   * - 2
     - Victim by RRIP among ways not pending (invalid first, then highest RRPV, lowest number), before any
       aging. No such way, or the victim is pinned
     - Dropped, ``PREFETCH_DROP_PINNED`` counts
   * - 3
     - ``FILTER_ENABLE`` is 1 and the filter check made in s1 found the line (see Filter)
     - Dropped, ``PREFETCH_DROP_FILTERED`` counts, the filter entry becomes the most recent
   * - 4
     - No free miss buffer or no credit
     - Kept at the head of the candidate buffer for a later lookup, nothing counted
   * - 5
     - Otherwise
     - Committed: allocation, RRPV 3, mark set, ``l2_req_prefetch`` = 1, ``PREFETCH_ISSUED`` counts,
       ``prefetch_write`` recorded for the delayed tag write

A prefetch never holds the pipeline. It can, however, take the last miss buffer or credit ahead of a later
demand miss, which then holds until a fill or a credit frees one.

Filter
------

The filter follows the block address lookup scheme (Dynamic Prefetch Filtering Schemes to enhance
Utilization of Data Cache, section 3.3). It is an exact-address table of ``FILTER_ENTRIES`` (48) line
addresses ordered by recency, each with a valid bit, and it is used only while ``FILTER_ENABLE`` is 1.

* When an allocation, demand or prefetch, replaces a valid line whose prefetched-unused mark is set, the
  line's address ``{old tag, set}`` enters as the most recent entry. The entries before the first free
  one move back by one place. With no free entry, the least recent entry is dropped.
* A prefetch that matches an entry is dropped and makes the entry the most recent. If the decision just
  ahead has dropped that entry from a full filter, the line enters again as the most recent entry and the
  least recent entry is dropped.
* A demand miss whose line matches an entry removes that entry at its allocation. When one allocation both
  removes its own line and inserts its victim, the victim enters as the most recent entry and the
  entries ahead of the removed one move back into its place, so no other entry is dropped.

The update is pipelined. The E3 decision registers its filter command (remove, refresh, or insert with its
lines), and the command is applied at the next edge, so the table changes at E3+1. The match of the
decision's own line is found in the decision cycle and the shift in the next, so no path holds both the
compare and the shift. Commands take effect in decision order, each against the table that the one before
it left, so demand misses remove and insert exactly.

A prefetch is checked against the filter in s1, against the table as the pending command will leave it, and
the result is registered at the edge at which the prefetch enters s2. The prefetch therefore sees every
decision made before that edge. It does not see the decision of the request immediately ahead of it, which
is made at that same edge. If that decision put the prefetch's own line into the filter, the prefetch is not
filtered and may commit. If it commits and its victim is a valid line with the prefetched-unused mark, the
victim's insertion takes the place of the prefetch's own entry, so the prefetch's line leaves the filter and
the least recent entry is not dropped. If its victim is not marked, the prefetch's line stays in the filter.

The inserted address is not compared with the table. An address can therefore be held twice after
``FILTER_ENABLE`` has been turned off and on again, or after a prefetch has committed past its own entry as
above and its line is later evicted unused. In every other case a prefetch of a filtered line is dropped
and a demand miss removes its line, so an inserted address is not already there. A demand miss removes
every copy, and a filtered drop moves the most recent copy to the front.

The filter is exact, so it cannot lock up the way a hashed counter table can. Its contents are kept while
``FILTER_ENABLE`` is 0. Reset and the invalidate sweep empty it, and discard a pending command.
``FILTER_ENTRIES`` is 48, the top of the accepted range of 16 to 48 (see Budgets).

Invalidate
----------

A write of 1 to ``COMMAND.INVALIDATE`` sets ``invalidate_request`` in the AXI domain when ``INVALIDATE_BUSY``
(request, acknowledge or core invalidate in progress) is 0. A write made while it is 1 is dropped. Nothing is
lost by this, because the sweep of the invalidate already requested or running ends after the write, and no
line is allocated once that sweep has started. The request is cleared at the first ``axi_clk`` edge that sees
``invalidate_acknowledge``.

The core takes the command at the next ``clk`` edge at which it sees the request out of reset with no sweep
or invalidate in progress, raises ``invalidate_acknowledge``, and lowers it once the request is low. When
taken, the core stops accepting requests and prefetch entries and, one edge later, empties the candidate
buffer. It starts the sweep only when the skid buffer, s0, s1, s2, both allocation records, the queue and
the issue register are empty and no miss buffer is valid. The sweep takes 64 cycles and clears the valid
bits of one set per cycle in all four ways. At its first edge it also sets every RRPV to 3, clears every
prefetched-unused mark and empties the filter. Then the core accepts again. The stride table, ``PSEL``,
the bimodal counter and the event counters are kept.

Clocks, resets and modes
------------------------

``clk`` is the core clock at 889 ps. ``axi_clk`` is the AXI4-Lite clock at 1,778 ps, divided from the
core clock by the compute unit and delivered with rising edges aligned, within 20 ps at the pins at every
corner. Paths between the two domains are ordinary timed paths with no synchronizer. The SDC adds 20 ps to
the setup and hold uncertainty of every path between the two clocks.

Each domain has its own reset pin (``rst_n``, ``axi_rst_n``) and its own synchronizer
(``u_core_reset_sync``, ``u_axi_reset_sync``). A synchronizer is two plain flip-flops, ``stage_first``
and ``stage_second``, with no reset pin, and its output is active high. Both assertion and release are
synchronous. They take effect at the second rising edge of the domain's clock after the pin changes.
Every other flip-flop has a synchronous reset from its domain's synchronizer, because ASAP7 has no scan
flip-flop with an asynchronous reset. The synchronized reset also gates the ready outputs after their
flip-flops, so no port accepts a transfer at an edge at which the logic behind it is in reset. The clock
must run while a reset pin is asserted, for at least 3 cycles of its domain.

After the core reset, the block sweeps the tag macros (64 cycles) with ``req_ready`` low, in the same way as
an invalidate. ``STATUS.READY`` and ``req_ready`` rise at the same edge. The interface document gives the
exact edges. L2 is not reset with the block, so the compute unit holds ``rst_n`` asserted until L2 has
returned every fill and credit for the block's earlier requests. A reset of the AXI domain alone returns the
configuration to its defaults and leaves the cache running.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Mode
     - ``scan_en``
     - ``scan_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 889 ps, ``axi_clk`` 1,778 ps
   * - ``shift``
     - 1
     - 1
     - ``clk`` and ``axi_clk`` both 5 ns (200 MHz)

``scan_mode`` bypasses both reset synchronizers, so that the tester controls the resets from the pins.

Scan
----

Scan is full. The flow swaps in scan flip-flops and stitches 16 chains with its own OpenROAD scripts,
because the kit's flow cannot insert scan on ASAP7. Chains 0 to 14 hold the ``clk`` flip-flops and chain
15 holds the ``axi_clk`` flip-flops, so no chain crosses a clock and no lock-up latch is needed. The four
synchronizer flip-flops are left out of the chains. In RTL, ``scan_out`` is tied low and ``scan_in`` is
unused. The clock gates take ``scan_en`` as their test enable, so every flip-flop shifts.

With about 9,600 flip-flops on ``clk`` (see Budgets), each ``clk`` chain holds about 640, and chain 15
holds the roughly 100 flip-flops of the AXI domain. A load takes about 640 shift cycles, 3.2 us at
200 MHz. The flow balances the chains and reports their lengths.

``scan_en`` reaches every flip-flop and clock gate through a tree of ``BUFx24`` buffers with 55 to 87 loads
each. Such a net's wire changes most when the block is routed again after the slew stage's splits, and in
spin-1 the net that feeds the crossbar's slice gates went from 268.0 ps to 330.1 ps of slew at FF, over the
kit's 320 ps. The slew stage therefore holds a net of 32 loads or more to 240 ps, a quarter under the limit,
where other nets keep the 10% margin. On a net that it splits, it also takes every other load over half the
target, since the loads left on the driver get a new wire too. In speed-8 the nine left on one net rose
from at most 283.0 ps to 407.4 ps.

Floorplan
---------

The core size follows from the cell and macro area at the starting utilization and aspect ratio.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Area or size
   * - Standard cells (the plan's estimate)
     - 7,000 um²
   * - Data macros, 16 x 16.72 x 42 um
     - 11,236 um²
   * - Tag macros, 4 x 14.63 x 6 um
     - 351 um²
   * - Core at 48% utilization, (7,000 + 11,587) / 0.48
     - 38,723 um²
   * - Width, the square root of 1.6 x 38,723
     - 249 um (east to west)
   * - Height, 249 / 1.6
     - 156 um

These are the plan's figures. The flow recomputes width and height from the synthesized cell and macro area
with the same utilization and aspect ratio, and adds a margin of 2.16 um on each side for the die. At 48
filter entries this gave core 247.37 x 154.98 um, die 251.69 x 159.30 um at 48.0% starting utilization
(run place-5). With the RTL frozen at commit 23418b4 it gives core 247.32 x 154.98 um and die
251.64 x 159.30 um (run full-4), which is the outline at freeze (see RTL freeze).

.. code-block:: text

    north: clk, axi_clk, resets, scan, AXI4-Lite
   +------------+-----------------------------------------------------+
   | AXI regs   | banks 0..7    (pairs, read data facing the band)    |
   |            +-----------------------------------------------------+
   | tag macros | issue copies, fill staging, line register, xbar,    | east: tex_*
   | tag pipe   | texel register                                      |
   | queue      +-----------------------------------------------------+
   | pfctl      | banks 8..15   (pairs, flipped, read data facing up) |
   |            | fill input registers                                |
   +------------+-----------------------------------------------------+
    west: req_*                south: l2_*

The data macros stand in two rows of eight, north and south, with the crossbar in the band between them.
Bank ``k`` stands above bank ``k+8``, so each column's fill slice rises straight from the south pins. Each
macro has its pins on its 42 um west edge on M4, read data at the bottom and address at the top. The banks
stand in facing pairs around vertical pin channels about 12 um wide. In the north row the left bank of each
pair is mirrored (MY) and the right one is not (R0). The south row is flipped about the horizontal axis
(R180 left, MX right), so that read data face the band in both rows and the address pins are at the outer
ends. A pair with its channel is about 45 um wide, so the four pairs take about 190 um and the west region
about 55 um.

Each column pair has its issue copy on the band's centre line below its channel, about 80 um from the
address pins of its four banks. The four tag macros stand in a column in the west region, mirrored so their
pins face east towards the compare logic. The tag pipeline, queue, miss buffers and controller fill the
west region, and the AXI4-Lite registers sit in its north-west corner under their pins. Macros obstruct M1
to M4 only, so M5 to M7 carry the read and fill buses over them. Signals use M1 to M7. M8 and M9 are left
to the compute unit.

Spare cells
~~~~~~~~~~~

The block carries spare cells, so that a logic fix found after the base layers are made can be done in the
metal layers alone. You size them by the largest such fix that the block should take anywhere in its
logic. The groups were sized for a 28-bit equality compare with its gating and one register, such as a new
tag or address match, taken from the four groups nearest to it. That compare needs 28 XNOR2 gates, a
reduction tree of 27 two-input NAND2 and NOR2 gates, about three gates of gating and one flip-flop, about
60 cells in all. Four groups hold only 24 XNOR2, so the compare in that form takes a fifth group, or XOR2
cells whose inverted sense the reduction tree takes up. No fix of that size has been mapped onto the
groups cell by cell.

Each group has the cells in the table below, 31 spare cells, and four ``TIELOx1`` cells that tie their
inputs.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Cell
     - In a group
     - Use in a fix
   * - ``XNOR2x1``, ``XOR2x1``
     - 6, 2
     - bit compares, parity
   * - ``NAND2x1``, ``NOR2x1``
     - 6, 6
     - reduction trees, enables
   * - ``INVx2``
     - 3
     - polarity
   * - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``
     - 1 each
     - muxes and gating
   * - ``BUFx4``
     - 1
     - a long new wire
   * - ``TIEHIx1``, ``TIELOx1``
     - 1 each
     - a new constant
   * - ``SDFHx1``
     - 1
     - a new register, inverted output ``QN`` only

Four groups hold 24 XNOR2 and 8 XOR2, 24 NAND2 and 24 NOR2, 12 inverters, 16 complex gates, four buffers and
four flip-flops. Every flip-flop of the block, ``DFFHQN`` and ``SDFH`` alike, has an inverted output only, so
a fix that taps a register, or uses a spare flip-flop, works with the inverted value or spends an inverter.
The block has 32 groups, 992 spare cells and 128 tie cells.

Release 1.2's page rule (see Forming the in-page bit) is the first fix planned on the spares. It takes about
46 NAND2, NOR2, inverter, AOI and OAI cells from the groups nearest the stride unit, and no XOR-type cell and
no flip-flop. The inputs that it uses are taken off their tie cells, and the others stay tied.

The placement stage places the groups after global placement. It splits the placed logic cells into 32
parts of equal count, each cut across the wider side of its part, and puts a group at the cell nearest the
middle of each part. In full-15, the release run of 1.1, each part held 1,577 or 1,578 cells. The groups
therefore follow the logic's density, and none lands on a macro. The group's unit is the one that owns most
of the named registers in its part, and ``place/spare_groups.txt`` in the build folder lists each group's
unit and place. The table gives full-15's groups by unit.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Region
     - Unit
     - Groups
   * - Prefetch controller, west region
     - ``u_pfctl``
     - 12
   * - Tag pipeline and queue, west region and the band's west end
     - ``u_tag_pipe``
     - 8
   * - Crossbar band
     - ``u_xbar``
     - 8
   * - Fill path, fill slices of the band
     - ``u_fill``
     - 4

Every input of a spare cell is tied low by a tie cell of its group, each tie taking at most 16 pins so that
its net stays under the capacitance limit. Every output is left open. The cells are fixed where the
legalizer puts them and marked so that no repair, resizing or VT swap touches them, and the stage places
them after the scan chains are stitched, so no chain takes a spare flip-flop.

A spare flip-flop has its clock pin on ``clk`` from the start, and the tree builder balances it as a sink
of the ungated tree. A fix then wires only its D input and its ``QN`` output. A clock pin hooked on in metal
would hang off a leaf without balance, on the tightest hold paths of the block, and sign-off counts a
register without a clock as unconstrained. The flip-flops cost a little clock power for that. The
``axi_clk`` domain has no spare flip-flop of its own, so a fix there that needs a register has to move a
spare's clock pin onto an ``axi_clk`` leaf in metal, and time its hold by hand.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Spare cells in full-15, the release run of 1.1
     - Figure
     - Measured by
   * - Groups, spare cells
     - 32, 992
     - ``check_floorplan`` on full-15's placed database
   * - Spare cells and their tie cells
     - 1,120, so 128 tie cells
     - physical report of full-15's final database
   * - Farthest logic cell from the centre of its nearest group
     - 25.8 um (limit 30 um). From release 2.0 the check leaves out the bank clock gates and tag clock
       buffers fixed in the reserved SRAM clock sites, which stand up to 55 um from a group, since a fix
       reaches them through their enable's logic in the band
     - ``check_floorplan`` on full-15's placed database
   * - Area of the spare and tie cells
     - 124.1 um², 1.3% of full-15's 9,780.1 um² of standard cells
     - physical report of full-15's final database
   * - Leakage at SS
     - 9.1 uW
     - full-15's placement stage, ``place/spare_power.txt``
   * - Clock pin power of the 32 flip-flops at SS
     - 41 uW
     - full-15's placement stage, ``place/spare_power.txt``


Power grid
----------

The grid has M1 and M2 rails, M5 and M6 straps over the core, a macro grid from M5 onto each macro's M4
supply pins, and vertical M7 straps that are the block's supply pins. The block is fed where the compute
unit's horizontal M8 straps cross its M7 straps, every 20 um along each strap. Static IR drop is judged at
the slow corner (0.63 V) with the limit of 3% per rail, 18.9 mV. The 3% is the block's own share. The drop
in the compute unit's grid is the compute unit's.

The IR drop target assumes 68 mW in the macros at SS, 16 x 4 mW for the data banks (6.35 mA each at
0.63 V) and 4 x 1 mW for the tags. Sign-off adds this allowance to every power figure, on top of the SRAM
views' own clock energy, so 68 mW of each figure is a constant that no design change recovers. In release
1.2 the views drew 63.9 mW more and the standard cells 27.5 mW, 159.4 mW in all (*power-1: where release
1.2's power goes*). The drop concentrates at the data banks, whose current enters through their M4 pins,
so the macro grid takes a strap on every macro. The grid script sets the strap pitches, and signoff ir at SS on the routed
database judges them.

Leakage recovery
----------------

From release 2.0 the flow raises the threshold voltage of cells that keep setup slack, after the route has
been checked and before the timing ECO. The stage ``recover`` swaps a cell for its twin one threshold higher
in the same footprint, SLVT to LVT or LVT to RVT. The twins share their pins and outline and differ only in
the implant layers, so every routed wire stands and no stage routes again. Sign-off's power report gives
cell leakage as a small part of the block's power (*power-1: where release 1.2's power goes*), so the stage
is the last of the power steps, behind the bank reads by need and the gated bank clocks.

The stage times the extracted route at SS and FF in both modes, with the annotation read before and after the
constraints as sign-off reads it. It keeps every path through a swapped cell, and through the drivers of its
inputs, at or above a guard band of 35 ps of setup slack at SS on sign-off's timer. The flow's timer and
sign-off's differ by a small offset, which ``make recover-offset`` measures on a signed-off final database.
The stage adds that offset to the guard, so that a figure on its own timer means the same as one on
sign-off's. The sign-off run measures the offset again on its own final database.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Rule
     - Reason
   * - No path through a swapped cell below the guard
     - A swap slows its own cell and, by its larger input pins, the cells that drive it. Paths already under
       the guard are not touched
   * - Slew and capacitance within the slew stage's 10% margin, slew also one logic stage beyond the swap
     - The slew stage's repair stays valid on the swapped cells. A slower edge into the next buffer slows
       that buffer's output too
   * - Write-data hold buffers of the data banks left alone
     - Their delay is what holds the SRAM's write data after the clock, and the ECO still needs them as
       they are
   * - Cells of the slew stage left alone
     - Their drive was chosen for a measured slew miss
   * - Clock cells, clock gates, macros, ties and dont_touch cells left alone
     - The clock tree's balance and the spare cells stay as built
   * - RVT ``XOR2``, ``XNOR2`` and ``HAxp5`` never used
     - The kit's FF view of these cells has other arcs than its SS view, so the timer warns (STA-1111) that
       their fast-corner timing is unsure

The stage swaps in rounds, the cells with most slack first, and after each batch takes back every swap that
brought a path under the guard or an output over the slew or capacitance target. At the end it annotates the
wires afresh and checks every swap once more, and it times hold at FF again. ``recover/swaps.tsv`` lists each
swap with the slack through its cell before and after, on the stage's timer and as sign-off's estimate, and
``recover/refused.tsv`` lists each cell refused, with the reason. ``make check-recover-fault`` plants a swap
that crosses the guard and fails unless the stage's check takes it back.

The ECO that follows repairs what is left with swaps of its own, after the power swaps. A hold swap now takes
a cell one threshold higher, SLVT to LVT or LVT to RVT, and a setup or slew swap takes it to SLVT. Every
reader of the database after the stage loads the RVT views beside the flow's own. At 800 ps the swaps left
speed-9 at -53.2 ps of setup at SS. The reroute ECO (``ECO_MOVES = reroute``), which adds buffers and
resizes cells on the extracted wires and routes the changed nets again, read -23.7 ps on the same database
before its route, and has not been signed off.

Clock structure
---------------

The core clock has one tree for the registers and clock gates, with its root at the centre of the band
and its pin on the north edge above it. Port delays count from the mean clock arrival at the registers,
so insertion delay does not use up the port budgets. The registers on port paths must arrive within 5% of
the period (44 ps) of the mean, so the tree is balanced across all four edges. The clock gates are ASAP7
ICG cells (``ICGx1_ASAP7_75t_L``) behind ``tl1_clock_gate``, on the wide enabled register groups: fill
input and staging data, each of the 16 slices of the line register and its sideband, the texel register,
each queue entry, the filter entries and the stride-table entries. The fill input register takes its enable straight from ``l2_fill_valid``, so it
has eight gates of 64 flip-flops each. A single gate for all of it would sit near the root of its subtree,
and its early clock would leave the enable no time within the L2 input budget.

After the tree, the flow checks the port registers against the mean arrival at the slow corner by estimate.
It delays the clock gates whose registers come early, and moves a late gate up to the input of the buffer
that drives it. ``u_xbar.tex_valid`` needs the same move without a gate. It updates every cycle, so it
hangs on the ungated tree, and it stands by the east edge among the texel register's gated leaves. The
tree builder reaches it with a leaf buffer of its own at the end of a long branch, which put it 58.5 ps
after the port registers' mean in full-13. The flow moves such a lone leaf buffer to the branch above. Spare
flip-flops on the same leaf do not count against the move, and no SRAM clock feed is hung on such a leaf. In
spin-1 two spares and the feed of banks 14 and 15 shared the leaf, the move was skipped, and the register
arrived 80.2 ps after the mean.

The tree builder's H-tree can leave a leaf buffer far from its registers. In spin-1 four leaf buffers of fill
input slice 0 stood 52 to 73 um from their registers, and 30 clock pins saw 78.9 ps of slew at TT against
sign-off's 60 ps. The clock stage moves every leaf buffer whose registers' centre lies more than 40 um away
onto that centre before the SRAM clocks are hung.

The 20 SRAM clock pins are kept out of the tree builder's reach, because it gives macros a tree of their
own that clocked the banks up to 120 ps after the registers around them. Each data bank's clock pin sits at
the macro's outer corner, about 40 um from the band, at the end of the pin channel between a pair of banks.
The floorplan reserves a site beside each SRAM clock pin as a hard blockage, and the cell that drives the
pin stands fixed in it. The pin's wire is then a few microns long, and no register leaf carries the 25 fF
pin.

A data bank's clock passes a clock gate of its own, ``ICGx8DC_ASAP7_75t_L`` behind ``tl1_bank_clock_gate``,
so that the macro is clocked only in the cycles in which its chip enable is high. The gate takes the chip
enable on ``ENA`` and ``scan_en`` on ``SE``, and it stands in the bank's reserved site. The floorplan finds
each gate as the cell that drives the bank's clock pin and fixes it there, 2.1 to 2.2 um from the pin,
before placement. The placer then pulls the enable's driver towards the gate, while the gate's own place
never depends on the placer. The gate is 2.592 um wide, three times a ``BUFx12``, and needs 3.02 um with
two sites of padding. Each reserved box is one side of a channel end, 3.83 or 4.05 um wide between the halo
and the channel's tap, so the boxes keep the size that they had and the outline, macros and pins stay where
they were.

The clock stage takes each gate's ``CLK`` off ``clk`` while the tree is built, and afterwards hangs it on a
feed buffer at the band's edge. The two banks of a pin channel share the feed buffer, which hangs on the
nearest leaf of ``clk`` that passes no clock gate. The feed buffer is a ``BUFx16f``, since a gate's clock
pin takes 5.7 fF where a ``BUFx12`` took 1.2 fF. A tag macro's pin faces the west column a few microns from
its leaf, so the clock stage places a ``BUFx12`` fixed in its site, 2.4 to 2.5 um from the pin, and hangs it
on the leaf directly. In run gate-1 all 16 data banks were fed this way, from leaves whose drivers stood 2.8
to 31.0 um from the feed buffer.

Banks 14 and 15 are fed differently. The only register leaf within 40 um of their feed buffer clocks
``u_xbar.tex_valid`` alone, and the clock stage hangs no SRAM feed on such a port leaf. Their feed hangs on a
leaf of the clock gate tree instead, four buffers from the port, so their clock pins arrive close to their
registers' clock, where the other banks arrive well after theirs. ``make bank-slack`` lists each bank's
arrival at SS and FF against its address and read registers, with both slacks. On trial-1's clock tree banks
14 and 15 arrived 2 to 45 ps before their registers at SS and the other banks 53 to 136 ps after.

The gate's enable is timed by the cell's own clock gating checks, the setup and hold of ``ENA`` against
``CLK``. The flow leaves ``scan_en`` free, so ``SE`` is never held at 1, which in OpenSTA would pass no clock
edge and leave the bank untimed. The clock stage writes ``cts/macro_clock_pins.txt`` in the build folder with
each SRAM pin's driver, arrival and slew at SS and FF, and the worst hold into its address pins at FF, and for
each gate the setup and hold slack of its enable. The stage stops on a pin that no clock reaches at a corner
and on an enable that lacks either check. The floorplan check leaves the cells in the reserved sites out of
its spare-group reach. They lie up to 55 um from the nearest group, and a fix reaches a bank's gate through
its enable's logic in the band.

The drive and the feed were chosen by the arrival at the bank's pin against the ``BUFx12`` behind a
``BUFx12`` feed that the gate replaced. The Liberty figures alone put the ``ICGx8DC`` 6 ps ahead of the
``BUFx12`` and the ``ICGx4DC`` up to 9 ps behind it at SS. In the flow's timer the gate's heavier clock pin
slows the shared feed, so the comparison below is made after the tree, on one database in one session, with
each driver in turn in the gates' sites and the feed buffers changed where the row says so. Its figures
come from run gate-1's clock stage, with placement estimates, against the ``BUFx12`` put back in the same
sites behind ``BUFx12`` feeds. The ``ICGx8DC`` behind a ``BUFx16f`` feed comes closest, and its slew stays
near the ``BUFx12``'s. The ``ICGx4DC`` arrives 6 to 12 ps late with twice the slew, and a late bank clock
costs hold on the issue copies' address paths into the banks, which held by 7.9 ps at FF at sign-off in
full-16.

.. list-table::
   :header-rows: 1
   :widths: 16 14 17 21 16 16

   * - Driver of the bank pin
     - Feed buffer
     - Liberty delay into 26 fF, SS / FF (ps)
     - Arrival against the ``BUFx12``, SS / FF (ps)
     - Slew at the pin, SS / FF (ps)
     - Worst hold into a bank's address pins at FF (ps)
   * - ``BUFx12``
     - ``BUFx12``
     - 41.5 / 24.8
     - 447.1 to 490.6 / 263.4 to 297.9
     - 28.0 / 15.9
     - 18.4
   * - ``ICGx8DC``, as built
     - ``BUFx16f``
     - 35.4 / 18.8
     - -2.7 to -2.0 / -0.1 to +0.9
     - 34.6 / 18.0
     - 16.3
   * - ``ICGx8DC``
     - ``BUFx12``
     - 35.4 / 18.8
     - +2.7 to +3.3 / +2.2 to +2.8
     - 34.7 / 18.0
     - 14.1
   * - ``ICGx4DC``
     - ``BUFx16f``
     - 50.2 / 24.9
     - +11.6 to +12.4 / +5.8 to +6.7
     - 62.9 / 30.5
     - 10.2

The Liberty delays are the rising output at an input slew of 30 ps. The arrivals are the rising edge,
midway between early and late, over the 16 banks. The hold figure is the worst over all banks, and it
falls by about 2 ps with the gate even where the midway arrival matches. The gate widens the spread between
early and late, and on banks 2, 7 and 12 at FF its late arrival came 2.0 to 2.9 ps after the ``BUFx12``'s
and its early one 1.4 to 2.0 ps before it. Hold takes the late one. A fresh global route of run gate-1's global-route database, in a session of
its own, puts the same worst hold at -1.3 ps with the gate behind ``BUFx16f`` feeds, -3.9 ps behind
``BUFx12`` feeds, -7.4 ps with the ``ICGx4DC`` and +0.6 ps with the ``BUFx12`` put back, all on bank 7's
address from issue copy 3. The global-route stage's own route, which its hold repair used, ended at +5.4 ps
at FF, against +7.5 ps in full-16. That path therefore stays the block's tightest, and the run to sign-off
has to show it at the extracted route. The gates did not move the tag ways, whose ``BUFx12`` pins arrive at
403.4 to 411.2 ps at SS and 234.5 to 240.8 ps at FF with 28 and 16 ps of slew.

``axi_clk`` has a small tree in the north-west corner. Its 81 sinks give it a shallower tree than
``clk``'s, so a chain of ``BUFx8`` delay stages at its root brings its mean arrival to that of ``clk``.
The flow measures one stage after the tree and sets the number of stages from it, so that the paths
between the domains see little skew.

The design has no multicycle or false path inside a clock. The reset pins are asynchronous inputs, each
captured only by its synchronizer's first flip-flop. Each exception in the SDC carries its reason beside
it.

Budgets
-------

Timing at SS, 0.63 V, 100 C, with the Liberty figures. A flip-flop's clock-to-output is 57 to 99 ps at SS
for the scan flip-flop (``SDFHx1``) at 1 to 8 fF, so the table uses 80 ps, and 25 ps for its setup. A
macro's clock-to-output is 218 ps and its setup 50 ps at the typical corner, 240 ps and 55 ps with the 10%
derate. Each total adds 5% derate and 27 ps of setup uncertainty against the 889 ps period.

.. list-table::
   :header-rows: 1
   :widths: 40 30 15 15

   * - Path
     - Estimate (ps)
     - Total (ps)
     - Margin (ps)
   * - Tag macro output, 27-bit compare, hit, into s2
     - 240 + 270, setup 25
     - 587
     - 302
   * - s2 through queue logic, about 150 um to the issue copies
     - 80 + 150 + 120, setup 25
     - 420
     - 469
   * - Issue copy to its four banks' address pins, about 80 um
     - 80 + 70, macro setup 55
     - 240
     - 649
   * - Bank output, about 110 um to the line register
     - 240 + 110, setup 25
     - 420
     - 469
   * - Line register, fan-out of 16, 32-to-1 select
     - 80 + 80 + 180, setup 25
     - 409
     - 480
   * - Texel register to an east pin, 400 ps output delay
     - 80 + 100, then 400
     - 616
     - 273

The forwarding corrections add a final multiplexer of about 30 ps after the compare, within the first
row's margin. The port budgets are west 355 ps, east 400 ps, south 485 ps, and AXI4-Lite 890 ps against
``axi_clk``.

Size and power, as the plan estimated them. Results measured so far are given under Results.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Plan
   * - Cells
     - About 50,000 after scan: crossbar 12,000, tag pipeline and queue 10,000, controller 10,000, fill
       path 5,000, registers 2,000, clock, scan and repair 11,000
   * - Flip-flops
     - About 9,700: queue 1,900, line register and its sideband 1,250, fill input and staging 1,040,
       texel register 540, stride table 1,260, filter 1,250, RRPV and marks 780, request stages and skid
       840, CSR 320, the rest about 500. The plan rounds this to 10,000
   * - Vt
     - LVT for flip-flops, clock buffers and most logic. SLVT at most 32% of cells
   * - Power at SS
     - 68 mW of fixed macro allowance (16 x 4 mW and 4 x 1 mW), 63.9 mW in the macros' views and 27.5 mW
       in standard cells in release 1.2 (full-16)
   * - IR drop
     - 3% of each rail, 18.9 mV at 0.63 V

The cell count is sized through ``FILTER_ENTRIES``. Each entry holds 34 flip-flops, a 33-bit line address
and a valid bit, so each step of 8 entries moves about 270 flip-flops and their compare logic. The first
synthesis, at 32 entries, gave 41,248 cells (run place-1). At 48 entries synthesis gives 45,609 cells (run
place-5), which leaves room within the plan's 50,000 cells after scan, clock tree and repair. The filter
therefore has 48 entries (1,632 flip-flops), the top of the accepted range of 16 to 48. That is 16 entries
more than the 32 on which the flip-flop estimate above rests.

Speed grades
------------

The block is built at two speed grades from one RTL, floorplan and flow. Level ``tl1`` is the 1.125 GHz
grade of release 2.0. Level ``tl1_1250`` is the 1.25 GHz grade for a faster part of the GPU, which takes
the block as a drop-in with the same pins, pin orders, outline, macro places, modes, scan and spare groups.
Each level has its own sign-off configuration and build folder, and ``make`` builds ``tl1_1250`` unless you
give ``LEVEL=tl1``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - ``tl1``
     - ``tl1_1250``
   * - ``clk`` period
     - 889 ps
     - 800 ps
   * - ``axi_clk`` period, ``clk`` divided by two
     - 1,778 ps
     - 1,600 ps
   * - Uncertainty, setup and hold
     - 27 ps and 8 ps
     - 27 ps and 8 ps
   * - Port budgets, west, east, south and AXI4-Lite
     - 355, 400, 485 and 890 ps
     - 355, 400, 485 and 890 ps
   * - Scan ports in functional mode
     - 444 ps
     - 400 ps
   * - Port registers from the mean arrival
     - 44.5 ps
     - 40 ps
   * - Power goal at SS, bench workload
     - 140 mW
     - 150 mW
   * - SLVT share of logic cells
     - at most 32%
     - at most 32%, 24% planned

The port budgets stay the same in ps at 1.25 GHz, since much of each is wire across the compute unit. Inside
the block that leaves 445, 400, 315 and 710 ps at 800 ps. The south inputs are the tightest class, about
263 ps at SS from the pin to the register after uncertainty and setup, and that path also carries the hold
delay that FF needs. Their hold delay is the smallest that meets hold at FF, with or without an input
driver, and no ``HB4xp67`` stands on them. The level's clock file, ``constraints/tl1_clocks.sdc`` or
``constraints/tl1_1250_clocks.sdc``, sets the periods that the shared functional constraints read.

Closing 800 ps goes by cause, in the order that the trial's table of failing endpoints by path class gave
(``runs/trial-1.rst``). The threshold comes first, SLVT on the paths that need it and LVT elsewhere, and
then RTL restructuring of the classes that the threshold cannot close, with the same cycle behaviour at every
port and every register that the bench reads. No stage is added on the hit path. Each such change passes the
locked bench on the RTL and the netlist, and ``make equiv`` where it moves no register.

Verification
------------

The reference model (``tb/tl1_ref_model.sv``) and the self-checking testbench (``tb/tl1_tb.sv``) are
written from the interface document. The model predicts each texel output from the L2 line image and the
order of acceptance, holds the L2 link to its rules, and replays the replacement, prefetch and filter rules
in the runs in which the timing of the pipeline does not decide them. The testbench has the 12 runs below,
all under 40 s together.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - What it shows
   * - ``test=latency``
     - A hit alone in every way and every bank, which must take exactly 7 cycles, then back-to-back hits
       over ways, banks and lane masks, and a hit stream over all 64 sets. It prints
       ``FIGURE hit_latency_cycles``
   * - ``test=workload``
     - 128 lines fetched, then a stream of 3,000 hits with no gap, in which every offer must be accepted
       and one response returned per cycle. It prints ``FIGURE hit_bytes_per_cycle`` and gives the
       activity for power
   * - ``test=misses``
     - Misses with fills in random and in both fixed beat orders, out of order and interleaved, all eight
       miss buffers and credits in use, and hits over every fetched line. It ends with the replacement
       replay, 4,096 requests over all 64 sets with each set visited once in 64 requests, whose hits and
       misses follow the model's victims, RRPVs and ``PSEL``
   * - ``test=prefetch_drops``
     - Commits at several thresholds and distances, each drop case, the filter and the prefetcher
       disabled, and a candidate waiting for a credit while a demand miss takes the last one, all checked
       against the counters. It ends with a prefetch's delayed tag write yielding to demand tag writes
   * - ``test=filter``
     - One more evicted prefetch than the filter holds, a drop at every position, the least recent entry
       replaced, removal by a demand miss, a used prefetch not inserted, and the enable. Then insertions and
       removals on consecutive edges at chosen positions, and a removal that leaves a free entry, each
       followed by a probe of every entry
   * - ``test=hazards``
     - Back-to-back requests to one line and one set, a line just taken as a victim, a miss held behind an
       allocation in its set, a demand after its prefetch at short and long L2 latencies, demands while a
       prefetch's tag write waits, and holds from pinned sets, no credit, busy miss buffers and a full
       queue. It ends with hit streams that have a one-cycle gap every 8 and every 16 cycles for
       prefetches to fill, in which every offer must be accepted, and with fill beats at every phase of
       the 8-cycle stream
   * - ``test=core_reset``
     - ``rst_n`` in mid-traffic with ``req_valid`` high, L2 draining during reset, a request offered at the
       first edge at which ``req_ready`` is high again, every line missing and eight credits after it, and
       an invalidate written during the reset
   * - ``test=axi_reset``
     - ``axi_rst_n`` in mid-traffic with a read and a write offered during the reset, each accepted at the
       first edge that the handshake allows after it, the configuration back at its defaults, the cache
       running on, and an invalidate taken before the reset completing
   * - ``test=invalidate``
     - ``STATUS`` while an invalidate waits for its fills and sweeps, the invalidate in mid-traffic with a
       second command while busy, every line missing after a quiet invalidate, and a waiting candidate
       dropped
   * - ``test=registers``
     - Reset values, every field, reserved bits and WSTRB, read-only registers, SLVERR outside the map,
       the ignored address bits, the counters and ``CLEAR_COUNTERS`` during a hit stream, one outstanding
       write and read, ``STATUS`` with misses outstanding, and a stream of 65,600 hits and 65,599 present
       drops that carries two counters into their high halves
   * - ``test=random +seed=1``
     - Eight phases of random requests, L2 latencies, beat orders, credit delays and settings, with
       invalidates and held credits or fills, against the reference model
   * - ``test=stride``
     - All 16 stride-table entries trained with waves interleaved, with small negative strides and wide
       strides of 1,024 lines or more in both directions, up to four strides ahead, and strides too wide
       for 16 bits, which never prefetch

The hit latency figure is printed only for hits without contention, and sign-off holds it to the
specification's limit of 8. The throughput figure is the number of texel bytes returned per cycle over the
workload's steady window.

Bench of release 1.2
~~~~~~~~~~~~~~~~~~~~

Release 1.2's bench is release 1.1's bench with the page rule added to the reference model and to the
tests. Release 1.2 made the rule in metal as level ``tl1_eco1``, with the RTL, the model and the bench
patched in a copy of release 1.1's sources. The main line holds the rule in ``rtl/tl1_stride.sv``, and
``tb/`` holds release 1.2's bench, locked, so that the power of both releases comes from one workload.

Sign-off allows a bench at most 12 runs, and release 1.1's bench already has 12. ``+test=`` therefore takes
a comma-separated list of tests, which run in order in one simulation after one power-on, and the page cases
run as the test ``page`` after ``stride`` in the twelfth run, ``+test=stride,page``. The other 11 runs keep
their names.

The reference model forms each candidate as before and then discards it when it leaves the page of the
demand line. It counts such candidates apart for the tests, since the block counts them nowhere. The test
``page`` runs at threshold 0 unless a case says otherwise. Each case but the streams judges every candidate
that it forms as kept or discarded against the case's expectation.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - What it shows
   * - Page edges
     - At stride +1 and -1, the candidates beyond the last line and before the first line of a page are
       discarded, and candidates on the last and on the first line are kept
   * - Each ``DISTANCE``
     - At ``DISTANCE`` 0 to 3, strides of +3 and -3 land just inside and just across one edge, from both
       sides. Strides of +5 from line 26 and -5 from line 5 are kept at ``DISTANCE`` 0 only
   * - Stride 8, ``DISTANCE`` 3
     - From each of 8 starting offsets upward, and once downward, no candidate is kept
   * - Stride 8, ``DISTANCE`` 0
     - From each of 8 starting offsets, only the demand lines among the first 24 of a page keep their
       candidates, 4 of the 5 in each sequence
   * - Strides of a page and more
     - Strides of +32, -32, +32,767 and -32,767 lines at ``DISTANCE`` 0 and 3, from the first and the last
       line of a page, are all discarded
   * - Offset bits above the page
     - Each of offset bits 5 to 16 set alone, which the all-zero detect must refuse, and as the one zero
       among ones with a carry out of the low five bits, which the all-one detect must refuse
   * - 33-bit wrap
     - Candidates that wrap up from the last page, at ``DISTANCE`` 0 and 3, and down from the first page are
       discarded. Candidates within the last and within the first page are kept
   * - Drop order
     - Kept candidates that are then dropped as present and as filtered
   * - Duplicate
     - Two waves offer the same kept candidate at consecutive edges. The second is discarded as a duplicate
       and the line is prefetched once
   * - Streams
     - A back-to-back stream of stride 2 through four pages, and a longer one with gaps, at threshold 1 and
       ``DISTANCE`` 1. Every prefetch request to L2 must be a candidate that the reference model offered,
       and the counters must agree with L2's requests

The page rule would discard candidates on which release 1.1's tests rely, so the patch moves them into the
demand line's page. ``prefetch_drops`` shifts its stride 5 and stride 7 commits, ``hazards`` aims its
prefetch pairs at lines of the same page, and ``registers`` walks its counter stream within one page. The
pair that a test trains to offer a chosen target steps towards it within the target's page.
``stride`` now requires every entry to form candidates with strides of 1,024 lines or more in both
directions, all of which the rule discards, and adds strides of 1 to 6 lines in both directions, which
every entry must keep in its page. ``hazards`` also repeats its hold from a pinned set in 16 rounds. A round
pushes 19 queue entries when it goes as the reference model says, so the queued hits start 3 entries further
on in each round and stand in every entry. The bench does not see the queue's pointer, so that placement
rests on the count.

With the rule in the RTL at commit f02f74f, ``make function`` passed with all 12 runs passing, 802 of 802
lines and 334 of 336 branches covered, and 30 of 30 mutants and 19 of 20 in control logic caught, the
figures of release 1.2's patched copy.

Model checking
~~~~~~~~~~~~~~

Two Murphi models under ``model/`` check the tag pipeline and the L2 link at the smallest size at which
requests collide. The tag pipeline model (``model/tag_pipe.m``) steps the skid buffer, the stages, the
allocation records, the queue, the miss buffers and the credits one clock edge at a time, with only the
holds and bypasses given above. The L2 link model (``model/l2_link.m``) checks the request, credit and fill
messages across a core reset. ``make model`` runs both outside CI. The model document (``doc/model.rst``)
gives what each model checks and what it leaves out. The tag pipeline model covers the design
review's rows DR-1, DR-4, DR-5, DR-8, R2-1 and R2-2 together with the testbench runs named there.

Results
-------

The results below name the run that gave them. Bench runs are named by their test, flow runs by their run
record under ``runs/``. Timing from the flow rests on the typical-only views of the SRAM macros, so its
figures are estimates.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Check
     - Result
     - Run
   * - All 12 bench runs
     - Pass on the RTL from commit d2227dd on, through sign-off's bench check
     - The 12 runs above
   * - Bench, coverage and mutants with the page rule in the RTL
     - Pass on commit f02f74f's sources. 802 of 802 lines, 334 of 336 branches, 30 of 30 mutants and 19 of
       20 in control logic
     - ``make function``
   * - Hit latency
     - 7 cycles for a hit in every way and bank, against the limit of 8
     - ``test=latency``
   * - Hit throughput
     - 64 bytes per cycle, 72 GB/s at 1.125 GHz
     - ``test=workload``
   * - Coverage
     - 100% of lines and 99.4% of branches, against 90%
     - Sign-off's coverage check
   * - Mutation
     - 30 of 30 mutants and 19 of 20 in control logic caught, with one survivor that no port can show
       (below)
     - Sign-off's mutation check
   * - Murphi models
     - Pass (see the model document)
     - ``make model``
   * - Cells after synthesis
     - 41,248 at 32 filter entries, 45,609 at 48 (45,835 placed). 45,528 in full-4
     - place-1, place-5, full-4
   * - Outline at RTL freeze
     - Core 247.32 x 154.98 um, die 251.64 x 159.30 um (40,086 um2) at 48.0% starting utilization, 54.6%
       after routing
     - full-4
   * - Sign-off timing, func mode
     - Setup -25.7 ps at SS on 65 endpoints, met at TT and FF. Hold +7.5 ps at SS, -0.4 ps at TT, -10.9 ps
       at FF
     - full-4
   * - Sign-off timing, shift mode
     - Setup met. Hold -45.3 ps at SS on the reset inputs into their synchronizers
     - full-4
   * - Clocks at sign-off
     - ``clk`` port registers up to 64.7 ps from the mean at SS, against 44.5 ps. Clock-pin slew 169.6 ps at
       TT on fill input slice 4, against 60 ps. SRAM clock pins 75.0 to 83.3 ps
     - full-4
   * - Power and IR drop at SS
     - 159.2 mW, 132.3 mW of it in the SRAM macros. VDD drop 21.2 mV (3.36%) at tag macro 3, against 3%
     - full-4
   * - Routing, DRC and LVS
     - 24,476 router violations after the first detailed pass, where the router stops. DRC 976 markers in 84
       sampled windows, LVS 839 shorted net groups
     - full-4
   * - Logic and function checks of sign-off
     - Equivalence, RTL against netlist, structure, crossings, gate simulation, bench, coverage and mutants
       pass on the final database
     - full-4

The surviving mutant removes the core reset of the fill-write flag of issue copy 3. The write that it lets
through after a reset lands in a line that the reset sweep has invalidated, and that line is refilled
before it can be read. No port shows the difference, so no bench run can kill this mutant.

The flat block's sign-off timing is its flat timing, since the block is one level, so no separate flat
timing run exists.

Four runs have taken the design from placement to detailed routing. full-1 to full-3 were stopped in the
router, with 43,212 and 38,732 violations after its first pass. full-4 moved global routing's demand from
M2 and M3 to the upper layers, which left 24,476 violations after the first pass, where the router then
stopped. full-4 gave the first GDS and the first whole sign-off run, ``SIGNOFF FAIL`` with routing, DRC,
LVS, IR drop, slack, clocks and electrical failing (``runs/full-4.rst``). Probe route-1 then ran the
router's passes to the end on full-4's global route, and it reached no violation after pass 8, in 152
minutes, with 90% of the time in the first three passes (``runs/route-1.rst``). The same probe found the
first pass's violations gathered on the pins of a few complex gates, which the flow now keeps out.
full-7, the closing run of release 1.0, routed to no violation after pass 6 in 70 minutes and gave
``SIGNOFF OPEN (not signed off)``, with setup met, routing, LVS and IR drop clean, and hold at FF, one port
register, slew and capacitance listed as open (``runs/full-7.rst``).

The fill input register is gated in eight slices of 64 flip-flops. In full-2 one gate for its 516
flip-flops missed its gating check by 39 ps at SS. In full-4 the slices' gating checks pass at sign-off,
with the fill control pins at the middle of the array. The tree builder left the gated branches
unbalanced, though, with slice 1's registers 63 ps before the register mean. Run cts-3 delays each early
gate after the tree, and full-5 routed that tree: every port register then lies within 43.1 ps of the
mean at sign-off, against 44.5 ps, while setup came out at -38.0 ps on the same tag-queue path
(``runs/full-5.rst``).

Release 2.0's release run full-18 built this RTL with the needed-bank mask, the gated data bank clocks, the
sliced line register and the leakage recovery. Its sign-off is ``SIGNOFF OPEN (not signed off)`` with only
the DRC item open on its ``tool:`` row, with setup +16.6 ps at SS, hold +6.8 ps at FF and 134.1 mW at SS
against release 1.2's 159.4 mW (``runs/full-18.rst``).

RTL freeze
----------

The RTL was frozen at commit 23418b4. full-4 took it through the whole flow and a whole sign-off run. From
then on an RTL change needs a reason from a report, a review or a failing test, named in its commit. One
such change has entered: full-4's sign-off names the tag queue's head select as the worst setup path at SS,
and commit 725f631 registers the head's set and way a cycle ahead and selects the sideband by the queue's
empty flag. Ports, the hit latency of 7 cycles and the throughput are unchanged. The outline stays as it
was at freeze, a core of 247.32 x 154.98 um (1.596:1) and a die of 251.64 x 159.30 um, 40,086 um2, and the
limits now hold the die to it.
