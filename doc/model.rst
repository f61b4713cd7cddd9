Model checking
==============

Two Murphi models check the L2 link and the tag pipeline of the cache. They were written from the
specification alongside the tag pipeline's RTL, not ahead of it. They are explicit-state models at the smallest sizes at which requests collide on
one line, one set, one way, one miss buffer and one credit. You run them with ``make model``, which
is not part of CI. It needs the Debian package ``rumur``, and it builds each verifier with
``gcc -O2 -mcx16`` and runs it on two threads (``MODEL_THREADS``) with a limit of 300 s per run.
The outputs and logs go to ``build/model/``.

Each model has a few constants that select a behaviour the specification rejects. ``make model``
also builds these broken variants and fails unless each of them reports its own error, so you
see every check fail once.

L2 link model
-------------

``model/l2_link.m`` follows the messages between the tag pipeline, the tag-ahead queue, the
miss buffers and L2. A demand request is looked up in one step. It hits and enters the queue, or
it misses, takes a victim that is neither pinned nor pending, writes its tag, takes the lowest
free miss buffer and a credit, sends its request and enters the queue. A prefetch can commit at
any time into any legal way. The victim is chosen freely among the legal ways, so every RRIP
outcome is covered. L2 returns the two beats of each line in either order, interleaved with the
beats of other lines, and returns each credit at any time after the request. The queue head
issues only when its way is not pending, so a hit behind a miss waits.

The core reset can assert at any point. It clears the block's state, and L2 goes on returning its
fills and credits, which the block ignores. The compute unit releases the reset only when L2 has
returned every fill and credit.

Every message that the receiving state does not expect stops the run: a fill for a free miss
buffer or another line, a repeated beat, and a request for a miss buffer that L2 still holds.
These properties are checked in every state:

* a request that leaves the queue finds both halves of its line in its way (data),
* requests leave in the order in which they arrived,
* no line is allocated twice, no two valid ways hold one line, and every miss buffer and queue
  entry points at a way that holds its line,
* the block's credits plus the credits that L2 owes equal the reset value, so they never exceed it,
* no state is stuck (deadlock).

One reset is allowed per run, because a reset would otherwise free every stuck state.

Tag pipeline model
------------------

``model/tag_pipe.m`` steps the tag pipeline one clock edge at a time from the skid buffer to the
bank read at E4. It keeps the tag macros, the valid bits, the RRPVs, the prefetched-unused marks,
the filter, the queue, the issue register, the miss buffers, the credit counter, the
``l2_req`` register, the fill input register and the allocation records ``alloc_q`` and
``prefetch_write``. Pinned and pending are computed from the queue, the issue register and the
miss buffers, as the specification defines them. The only stalls and bypasses are the ones that
the specification states:

* the tag port priorities (demand tag write, re-read of a held s1 without data, s0 into s1,
  prefetch tag write, prefetch lookup), with the read data valid only in the cycle after a read,
* corrections from ``alloc_q`` and ``prefetch_write`` to s1 and s2, written back while s2 holds,
* one prefetch in s1, s2 or awaiting its tag write,
* the demand hold on a set with every way pinned or pending, no miss buffer, no credit or a full
  queue, and the queue bypass,
* the prefetch drop order (present, pinned, filtered, return to the candidate buffer, commit),
* the skid buffer and the registered ``req_ready`` (DR-8), and the fill beat that blocks a read
  in the cycle before its bank write (DR-3).

The inputs of each edge are chosen freely: a request for any line when ``req_ready`` is high, a
fill beat from L2 for any outstanding line in either order, a credit pulse, and a new prefetch
candidate. The data model stores in each way and beat the line address of the fill written there,
and an allocation makes the way's old data undefined. Each run has a fixed workload, so that the
state space is finite. A drained pipeline at the end of the workload is the normal end of a run.
Any other state from which no edge changes anything is a deadlock.

The checks are the data check at E4 (both halves of the way hold the line asked for), the order
of requests at E4, no two valid ways with one tag, no line allocated twice, every queue entry and
miss buffer pointing at a way that holds its line, at most one pending tag write per way, the
skid buffer never overflowing, no bank read and write in one cycle, credit conservation, the
unexpected-message checks of the L2 link model, and deadlock.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Design
     - L2 link model
     - Tag pipeline model
   * - Sets, ways
     - 64, 4
     - 1, 2
     - 1, 2
   * - Lines
     - 2\ :sup:`33`
     - 3
     - 3 (symmetric)
   * - Skid buffer, queue
     - 2, 16
     - none, 2
     - 2, 2
   * - Miss buffers, credits
     - 8, 8
     - 2, 2
     - 2, 2
   * - Filter, candidate buffer
     - 32, 4
     - none
     - 1, 1
   * - Workload of one run
     - 
     - unbounded, one reset
     - 3 requests and 2 prefetches, or 4 requests and 1 prefetch

Results
-------

The table lists one run of ``make model`` on two threads, which took 4 minutes in all. A broken
variant stops at its first error, and the number of states it explored before that varies from run
to run with the thread schedule.

.. list-table::
   :header-rows: 1

   * - Run
     - Expected
     - Result
     - States
     - Time
   * - ``l2_link``
     - pass
     - no error
     - 97,031
     - 1 s
   * - ``tag_pipe`` (3 requests, 2 prefetches)
     - pass
     - no error
     - 2,854,287
     - 88 s
   * - ``tag_pipe_four_requests`` (4 requests, 1 prefetch)
     - pass
     - no error
     - 1,986,244
     - 65 s
   * - ``l2_link_no_drain``
     - fail
     - credits within their reset value
     - 101
     - 0 s
   * - ``tag_pipe_two_cycles``
     - fail
     - invalid way pinned or pending
     - 176
     - 0 s
   * - ``tag_pipe_victim``
     - fail
     - two tag writes pending for one way
     - 276,248
     - 6 s
   * - ``tag_pipe_credit_at_send``
     - fail
     - L2 receives a request without a credit
     - 61,039
     - 1 s

The deadlock check was also seen to fail once on copies of the models in which the
queue head never issues (L2 link model) and the prefetch tag write never gets the port (tag
pipeline model). Those copies are not part of ``make model``. The ``liveness`` property of rumur
2025.02.02 was tried first and dropped, because its verifier reported no error while liveness
constraints were still unproved.

Findings and decisions
----------------------

The specification follows these results.

Credit at allocation
   The credit is taken when the allocation is decided at E3, not when ``l2_req`` is sent a cycle
   later. Otherwise two allocations in consecutive cycles both see the last credit, and L2
   receives more requests than it has credits (``tag_pipe_credit_at_send``). STATUS.CREDITS
   therefore counts the credits that no allocation has taken.

Victim awaiting a prefetch tag write
   A way named by ``prefetch_write`` is never a demand victim and is not aged, as if it were
   pending. A prefetch's tag write can wait for an idle slot longer than L2 takes to return its
   line. Its miss buffer is then free, so without this rule a demand miss takes the same way, and
   the late prefetch write relabels the demand's line as the prefetched line
   (``tag_pipe_victim``).

Duplicate tags in the macros
   While a prefetch's tag write waits, the tag macros can hold one line in two valid ways: the
   old line in the prefetch's way and the same line just allocated by a demand in another way.
   Every lookup is corrected by ``prefetch_write``, so no request sees both. An assertion on the
   tags must check the tags with the pending records applied, not the macros alone.

Forwarding by records
   The old rule, comparing at E3 with the allocations of the two previous edges only, fails when
   E3 holds for more than two cycles (``tag_pipe_two_cycles``). The records of the specification
   pass.

These points were left open by the specification and were decided in the model:

* A held s1 with valid data re-reads its set at a lower priority than a prefetch tag write. The
  write then takes the port, and s1 re-reads in the next cycle.
* s2 is free for s1 when it is empty or leaves at this edge.
* The queue is full at 16 entries even if its head issues at the same edge.
* A prefetch returned to the candidate buffer goes to its head. If the buffer is full, the
  youngest candidate is discarded and not counted.
* A prefetch enters s1 only when no prefetch is in s1 or s2 or awaits its tag write at the
  start of the cycle, so a prefetch dropped at E3 frees the slot for the next cycle.

Bench cases
-----------

Each counterexample becomes a testbench case. The traces use the model's sizes, and the cases
scale them to the design.

``held_e3_same_line``
   Send a miss on line P in set 2 and hold its fill in the L2 model, then 14 more requests for P,
   so that 15 queue entries wait. Send a miss on line X in set 5, which becomes the 16th entry,
   then two requests for X on the next two cycles, so that the first of them holds at E3 with the
   queue full and the second holds in s1. After at least 10 cycles, return P's fill and then X's.
   Check that exactly one ``l2_req`` is sent for X, MISS_COUNT rises by 2 (P and X), and both
   later requests return X's data in order.

``prefetch_tag_write_after_fill``
   Fill set S so that ways 0 to 2 hold lines that were just hit (RRPV 0) and way 3 is invalid.
   Train a stride so that a prefetch of line P in set S commits into way 3. From the cycle after
   the commit, send a request on every cycle for other lines in other sets, so that the tag port
   has no idle slot, and return both beats of P with the shortest L2 latency. Then, still with no
   gap, send a miss for line Q in set S. After the stream stops, request P and Q. Check that each
   returns its own data, that Q's allocation did not take way 3, and that PREFETCH_ISSUED is 1.

``last_credit_back_to_back``
   Make the L2 model keep the credits of 7 requests while returning their fills, so that
   STATUS.CREDITS reads 1. Send two misses for different lines on consecutive cycles. Check that
   only one ``l2_req`` is sent, that the second miss holds until a credit is returned, and that the
   L2 model never has more than 8 requests without a returned credit. Repeat with a prefetch
   committing in the cycle after the first miss.

``core_reset_drain``
   This is the bench run of DR-6. With 8 misses outstanding, assert ``rst_n``, let the L2 model
   return every fill and credit while the reset is held, then release it. Check that
   STATUS.CREDITS reads 8 after the sweep, and that a new miss on miss buffer 0 returns its own
   line. The model's counterexample is a release while L2 still owes one credit, after which the
   count exceeds its reset value.

What the models leave out
-------------------------

The L2 link model looks up a request in one step, so it has no pipeline timing, and it writes a
fill beat in the step in which it arrives. The reset is a single step, without the two-flop
synchronizer.

The tag pipeline model has one set, so every record's set matches every lookup, and a record
applied to the wrong set would not be found. It has two ways, a queue of two, two miss buffers
and credits, and a filter and candidate buffer of one entry. It leaves out the reset and
invalidate sweeps (R2-5), the stride table (candidates are arbitrary lines), the selector and
leader sets (every demand fill inserts at RRPV 2), the event counters, the crossbar and the
AXI4-Lite registers. Each run is limited to three requests and two prefetches, or four requests
and one prefetch. A run with four requests and two prefetches did not finish within 300 s.
Neither model checks progress beyond deadlock, so a cycle of states that never drains is not
detected.
