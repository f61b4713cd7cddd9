OLONGAPO-TL1 design review
==========================

The plan of OLONGAPO-TL1 was reviewed before design work by working concrete cases through it: area and
pins against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and
the pipeline's own hazards. Each fault below was shown with a failing case, and the plan was fixed as
stated. A second review of the fixed plan found five more cases (R2-1 to R2-5), and a review of the
flow after run full-4 found five in the flow (R3-1 to R3-5). Sign-off of full-8 and full-9 showed five more
faults of the flow (R4-1 to R4-5), and a review of the closed block for release found four more
(R5-1 to R5-4). A review of release 1.1 as released found four more (R6-1 to R6-4), and a review of the
plan for release 1.2's ECO found four faults in that plan (E-1 to E-4). A review of the plan of release 2.0
found four (P-1 to P-4), and a review of release 1.2 four more (R7-1 to R7-4). These four have sections of
their own below. Each row names the testbench run (``test=NAME``), the flow run or the model that covers it. The
tag pipeline model is the Murphi model of the tag pipeline described in the model document
(``doc/model.rst``).

All 12 testbench runs pass on the RTL from commit d2227dd on, through sign-off's bench check, and the Murphi
models pass. The flow has been run through placement (runs place-1 to place-5), and their placed timing reports
show the paths named in DR-11, DR-12 and R2-3. That timing uses the typical-only macro views, so it is an
estimate. Sign-off's IR drop check on a routed database has not been run, so DR-9 is not covered yet.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - A miss on line X in set 5 is followed one and two cycles later by two more requests for X. Both read
       the tags before the miss writes its tag, so X is allocated three times. A request for the line that
       the miss has just evicted hits the victim way and returns X's bytes.
     - high
     - Lookups in s1 and s2 are corrected by every recent allocation in their set. A match on the new tag
       is a hit on the allocated way, and a hit on a way just taken as a victim becomes a miss.
     - ``test=hazards``, ``test=random``, the tag pipeline model
   * - DR-2
     - A prefetch allocates line Y. A later demand for Y hits, finds the queue empty, bypasses it and
       reads the banks before the fill, returning the old line's bytes.
     - high
     - A request bypasses the queue, and the queue head issues, only when its line is not pending.
     - ``test=hazards`` (demand after its prefetch, fills before and after the demand reaches E3)
   * - DR-3
     - A fill beat is written in the cycle after its capture, but a hit that entered the issue register at
       the capture edge checked the banks before the beat was visible. Both use the banks at once.
     - high
     - Each beat is staged and written two edges after capture. The issue logic reads the input register,
       a cycle ahead of the write, and holds the read for that cycle.
     - ``test=hazards`` (beats at every phase of a hit stream), ``test=misses`` (both beat orders,
       interleaved lines)
   * - DR-4
     - A prefetch whose RRIP victim is pinned picks an unpinned way instead, evicts a line that was just
       hit and ages the set, so the pinned drop is never counted. With all ways pinned, or no miss buffer
       or credit, the prefetch holds the pipeline for an L2 round trip.
     - high
     - The prefetch victim is chosen among non-pending ways before aging. A pinned victim, or no such way,
       drops the prefetch with no RRPV change. A prefetch enters only with a free miss buffer and credit,
       never holds, and stays at the head of the candidate buffer if it has lost them at its decision.
     - ``test=prefetch_drops``, checked against the counters, the tag pipeline model
   * - DR-5
     - A prefetch looks up in an idle slot, but its tag write later takes a demand's slot. ``req_ready``
       falls, and a stream with one gap in 16 cycles loses a second request.
     - medium
     - The prefetch's tag write also waits for an idle tag slot.
     - ``test=hazards`` (periodic one-cycle gaps filled by prefetches, every offer accepted),
       ``test=prefetch_drops`` (at its end, the delayed tag write yielding to demand tag writes), the tag
       pipeline model
   * - DR-6
     - Eight misses are outstanding when ``rst_n`` pulses. After the sweep a new miss reuses miss buffer
       0, and the old fill for buffer 0 is returned as the new line. The old credits push the count above
       8.
     - high
     - The compute unit holds ``rst_n`` until L2 has returned every fill and credit. The block ignores
       fills and credits while in reset.
     - ``test=core_reset`` (L2 draining during reset), the integration notes
   * - DR-7
     - ``rst_n`` falls with ``req_valid`` high, and the registered ``req_ready`` still reads 1, so the
       address unit counts a request that the block drops. The AXI4-Lite readys behave the same.
     - medium
     - Each ready output is gated low by its domain's synchronized reset after its flip-flop. With R2-4
       the gating starts at the second edge, and a transfer accepted before it is discarded with the rest
       of the state.
     - ``test=core_reset``, ``test=axi_reset``
   * - DR-8
     - Requests arrive in every cycle and a miss at E3 finds all ways pinned. The ready seen at that edge
       was registered a cycle earlier, so a further request is accepted with no register to hold it.
     - high
     - A two-entry skid buffer at the west input. A holding stage reads its macro again, because read
       data are valid only in the cycle after a read.
     - ``test=hazards`` (holds from pinned sets, no credit and a full queue), the tag pipeline model
   * - DR-9
     - The targets are at SS, 0.63 V, but IR drop was budgeted at 0.7 V. At 0.63 V the 3% limit is
       18.9 mV and each data macro draws 6.35 mA, so a grid sized for 21 mV shows about 23 mV.
     - high
     - IR drop is budgeted and judged at the slow corner.
     - signoff ir at SS on the routed database, not run yet
   * - DR-10
     - Drops of levels add, but the block takes the whole 3% with an ideal feed at the compute unit's M8
       straps.
     - medium
     - Not adopted. The block is one level and the 3% is its own share. The feed assumption and the
       exclusion of the compute unit's own drop are stated for the compute unit.
     - the integration notes
   * - DR-11
     - Every bank's address pins are at the macro's outer end, about 226 um from an issue register at the
       band's west end, not the 140 um budgeted.
     - medium
     - One copy of the issue register per column pair on the band's centre line, with its own budget for
       the wire from the queue.
     - the placed timing reports of runs place-1 to place-5 (each bank's address path)
   * - DR-12
     - The budget used 50 ps clock-to-output and a 150 ps compare, but the SS Liberty gives 57 to 99 ps for
       ``SDFHx1`` and about 270 ps for the compare and hit.
     - medium
     - The budgets are restated with the Liberty figures.
     - the placed timing reports of runs place-1 to place-5
   * - R2-1
     - A committed prefetch's tag write waits for an idle slot. Meanwhile demands read the set, see the old
       line in the prefetch's way, and either allocate the prefetched line a second time or hit the old
       line and return the prefetched bytes. A window of two cycles does not cover a write that waits.
     - high
     - A ``prefetch_write`` record corrects s1 from the cycle after commit until the write, s2 keeps the
       corrected tags it captures, and only one prefetch is in flight at a time. Its way is reserved, so
       it is not a demand's victim until the write.
     - ``test=hazards``, ``test=prefetch_drops``, ``test=random``, the tag pipeline model
   * - R2-2
     - A demand miss holds at E3 for lack of a credit. An allocation in its set made while it holds is
       outside its forwarding window, so when it resumes it allocates a line that is already allocated, or
       hits a way that has been replaced.
     - high
     - s2 stores the corrected tags and hit vector it captures, including the allocation that its own
       decision makes at the capture edge. Only s2's decision allocates, so nothing can allocate while s2
       holds, and the stored values stay correct.
     - ``test=hazards`` (hold with no credit behind an allocation in the same set), ``test=random``, the tag
       pipeline model
   * - R2-3
     - ``clk`` and ``axi_clk`` arrive through separate buffers of the compute unit. With their rising edges
       apart by a few tens of picoseconds at the fast corner, the paths between the configuration registers
       and the core, timed with aligned edges, fail hold.
     - medium
     - At most 20 ps of skew between the two pins at every corner is required of the compute unit. The SDC
       adds 20 ps to the setup and hold uncertainty of every path between the clocks.
     - the integration notes, the placed timing reports of runs place-1 to place-5
   * - R2-4
     - The reset asserts asynchronously into flip-flops with synchronous reset logic. When ``rst_n`` falls
       just before an edge, some registers take their reset values at that edge and others one edge later.
       The miss buffers clear while the L2 request register still sends a request, and a ready output
       falls in the middle of a cycle.
     - medium
     - Assertion and release both pass through the two synchronizer flip-flops. The ready outputs are gated
       by that synchronized reset.
     - ``test=core_reset``, ``test=axi_reset``
   * - R2-5
     - The invalidate starts when the queue is empty and no line is pending. A miss then in s2 allocates
       after the sweep has passed its set, or a waiting prefetch tag write lands after it, and a valid line
       survives the invalidate.
     - high
     - The sweep starts only when the skid buffer, s0, s1, s2, both allocation records, the queue and the
       issue register are empty and no miss buffer is valid.
     - ``test=invalidate``
   * - R3-1
     - The flow stopped the detailed router after its first pass, so full-4's routed database kept 24,476
       router violations and sign-off failed routing, DRC and LVS on unfinished wiring.
     - high
     - The router runs its passes to the end from a global-route stage of its own, and each pass's count is
       written to ``route/passes.txt``. The access-limited gates AO221, AO222, OA222, AO32, AO33, OA33 and
       OA211, which held 1.2 and 0.57 violations a cell in the first pass, are kept out of synthesis.
     - full-7 (no violation after pass 6, and sign-off found no rule violation, short or open), route-1
   * - R3-2
     - The flow had no antenna repair after detailed routing.
     - low
     - The route stage runs check_antennas after routing, and while it finds a violation it runs
       repair_antennas and routes again, for up to three rounds. The kit's LEFs give no antenna rules, so
       the check finds nothing on this kit.
     - full-7's route stage, which found no net to repair, and sign-off, whose antenna check is not
       applicable on this kit
   * - R3-3
     - The layout picture in the README drew every metal layer, which hid the macros, the band, the channels
       and the cells.
     - low
     - ``scripts/layout_picture.py`` draws the die outline, the logic cells and each macro outlined and named,
       with no wiring. With the router's report it draws each violation over the cells, and ``make pictures``
       writes both pictures for each routed run.
     - full-7's final database (``runs/layout.png``), full-4's (``runs/full-4-violations.png``)
   * - R3-4
     - full-4 was routed on 10 threads while the settings said 8, and its detailed pass was resumed outside
       ``make``, so its figures could not be made again by ``make``.
     - medium
     - ``flow/config.mk`` pins 8 threads for each stage and 12 for the router, and every recorded figure from
       full-6 on comes from ``make``.
     - full-7, made by ``make`` from an empty build folder through sign-off
   * - R3-5
     - The flow held ``scan_en`` by case analysis after placement, so repair never saw its net. In full-5 a
       cloned clock gate's scan enable pin saw 522 ps of slew.
     - medium
     - Every stage after placement frees ``scan_en`` from case analysis and bounds its tree by the 3 ns shift
       window instead, so that repair buffers it by its load. Sign-off's modes still hold it at 0 and 1.
     - full-7 in part: no enable pin misses at SS or TT (316 ps at worst against 320 ps), but 15 enable pins
       read up to 335.6 ps at FF. full-8, with slew repair at global route, had no miss. full-9 in part:
       one ``scan_en`` branch of 28 enables, driven by a BUFx24 in SLVT, read up to 329 ps at SS on its far
       enables. full-12 in full: the slew stage (R4-5) split that branch, and no pin misses at any corner
   * - R4-1
     - The router's own count after its last pass covers only the places that it worked on. full-8's route
       ended at zero by that count and still held an M4 spacing miss between a signal wire and a VDD via
       stack, which sign-off's routing and drc items found.
     - medium
     - A reroute stage after the route checks the die in 40 um tiles with the router's rules and routes the
       nets of each short or spacing marker between two nets again.
     - full-8's route, on which the check found that miss, and full-9, on which it found none and sign-off's
       routing check passed
   * - R4-2
     - The flow reads hold on input paths against a reference register that a two-corner session chooses,
       and sign-off, timing FF alone, chooses one that arrives earlier there. full-7 lost 6 ps to it and
       missed hold at FF by 0.05 ps.
     - medium
     - The global route stage puts a delay cell in front of each register that an input reaches within 30 ps
       of hold at FF, and the clock stage moves the gate of late port registers up the tree.
     - full-9 (hold at FF +7.5 ps, on an internal path)
   * - R4-3
     - The hard blockages over the reserved SRAM clock buffer sites kept fill out, so the 16 bank clock
       buffers' n-wells reached no tap.
     - medium
     - The final stage fills the reserved sites with plain fillers and connects their supplies.
     - full-9 (lvs and grid pass)
   * - R4-4
     - repair_timing's threshold-voltage move crashed in the global router's callback on the routed
       database, the first time that the ECO had a setup miss to repair.
     - medium
     - The ECO swaps cells for setup in its own loop, as it does for hold, under a hold guard.
     - full-9 (setup at SS from -21.3 ps to +4.0 ps by the ECO's extraction, +12.4 ps at sign-off)
   * - R4-5
     - A few nets carry up to three times the wire on the extracted route that global routing gave them, so
       their loads read up to twice the estimated slew. full-9 kept 6 slew misses at SS and 13 at FF after
       slew repair at global route with a 25% margin, and a detailed route over the old wires after the
       ECO's buffers stalled at about 700 M1 and M2 spacing violations over the whole die.
     - medium
     - A slew stage after the route extracts it, gives each group of loads within 10% of the limit a buffer
       between the driver and the group, takes every wire off and routes the block again from its guides.
     - full-11 and full-12 (22 misses on the extracted route to 2 after the stage, none after the ECO and
       none at sign-off)
   * - R5-1
     - The layout has no spare cells. A logic fix found after the base layers are made, even one gate,
       then needs a full respin.
     - high
     - The placement stage places 32 groups of 31 spare cells over the logic, in proportion to its cells,
       with inputs tied, outputs open, fixed and kept out of repair. ``check_floorplan`` holds their count,
       mix and spread, and fails on a database with one group removed.
     - full-15, the release run of 1.1, with ``check_floorplan`` on its placed database, its sign-off
       (``SIGNOFF OPEN``, drc alone open on its ``tool:`` row) and the spare table of its hand-off views.
       CI's floorplan fault case fails on a database with group 5 removed
   * - R5-2
     - The integration notes give release 1.0's figures (full-7), not those of the closed block, so the
       chip top would budget for misses that are gone.
     - medium
     - ``doc/integration.rst`` gives the release run's figures, each naming its run, and a section on the
       spare cells.
     - full-15 and its hand-off views
   * - R5-3
     - The picture of the router's violations reads the first route's report, while the slew stage routes
       the block again, so it shows violations of a route that the layout no longer has.
     - low
     - ``make pictures`` reads the last detailed route's report: the reroute stage's last round, else the
       slew stage's route, else the route stage's. A reroute stage without rounds made the lookup fail in
       full-14, which commit b63cc61 mends.
     - full-13 (the reroute stage's round 2), full-15 (the slew stage's route)
   * - R5-4
     - The README carries the closure's history and has grown to 361 lines, so a reader cannot find the
       release, its verdict and what is open.
     - low
     - The README gives the design, the release note, the targets and the use of the repository, and the
       history moves to ``runs/closure.rst``.
     - the README of release 1.1

Release 1.1 review
------------------

This review worked through release 1.1's records, what CI runs and the reroute stage's check, after the
release run full-15. Three of its fixes wait on work that is not yet written, and their rows say so with
a placeholder.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R6-1
     - Releases 1.0 and 1.1 are marked by the git tags ``v1.0`` and ``v1.1`` where they were made, but
       the tags are not carried into the main line. In the main line's history the two releases exist only in the
       records' text, and a reader cannot tell which commit a release is.
     - medium
     - A releases table in the run records names each release's commit with its run, verdict and date, and
       the README points at it.
     - the releases table (*OLONGAPO-TL1 releases*)
   * - R6-2
     - The reroute stage's check on full-15's route leaves 1,014 other markers, outside the shorts and
       spacing markers between two nets and the pin-to-supply markers inside an SRAM, and nothing classifies
       them. Sign-off's DRC item checks about a fifth of the die in sampled windows, so a real violation
       among them outside the windows would go unseen.
     - high
     - The markers are classified from the release run's report by rule, layer and place against
       sign-off's 84 windows. 366 lie in a window. The deck flags line-end spacing of two nets on adjacent
       M4 and M5 tracks at 7 places and V1.S.4 at 2, both rules that sign-off does not judge, and these
       stand on the README's open list. The rest is router-only where the deck looked, and the 648 markers
       outside every window stay unjudged.
     - the run record *full-15: the reroute check's other markers*
   * - R6-3
     - CI runs no script that needs a routed database, since it runs the flow through placement only. A
       missing quote in ``scripts/scan_netlist.tcl`` passed CI and stopped the hand-off, scan shift and
       four-state runs of full-13.
     - medium
     - CI writes the scan netlist of its placed database and shifts all 16 chains through it, then the
       same with chains 3 and 8 swapped, runs the four-state simulation and the same with the reset input
       behind ``s_axi_bvalid`` open, and runs the netlist writer on a copy with one chain cut. The missing
       quote of full-13, planted in a copy, fails three of these steps. The hand-off and timing models,
       the macro pin gap check, the swap ECO's check, the pictures and every ``tl1_eco1`` step need a
       routed database and run only in ``make signoff``, and the placed netlist has none of the tree's,
       the hold repair's or the slew stage's cells.
     - CI steps ``scan-shift``, ``four-state`` and ``scan-netlist-fault``
   * - R6-4
     - The reroute stage leaves a marker between a pin and a supply inside an SRAM to sign-off's DRC item,
       and this filter has no planted fault case. A filter that matched too widely would leave a short
       between two signal nets inside an SRAM outline, or a supply marker outside every SRAM, with its nets
       not routed again.
     - medium
     - A fault case plants a marker between two signal nets inside an SRAM outline and a supply marker
       outside any SRAM, and the reroute stage must act on both.
     - ``make check-reroute-filter`` (``tests/cases/reroute_filter_fault.tcl``), a CI step, which also
       fails on copies of the filter with its SRAM test inverted, its supply test removed or its outline
       grown

Release 1.2 ECO plan review
---------------------------

Release 1.2 adds the prefetch page rule (plan, section Page rule) as a metal-only ECO on release 1.1's
routed database, level ``tl1_eco1``, using spare cells alone. Its plan was worked through against the
rule's arithmetic, the placed timing, the spare groups and the router before the ECO was made.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E-1
     - The plan said that a quarter of the candidates cross a page at a stride of 8 lines and ``DISTANCE``
       3. The offset is then 8 x 4 = 32 lines, a whole page, so every candidate crosses and that stride
       never prefetches.
     - medium
     - The plan gives the crossing fraction as ``|stride| * (DISTANCE + 1) / 32`` of the demand line's
       places in its page, capped at all of them, with its consequences. The loss is accepted.
     - ``test=page`` of the ``tl1_eco1`` bench, with stride 8 at ``DISTANCE`` 3 (no prefetch) and stride 8
       at ``DISTANCE`` 0 (prefetches only from the first 24 lines of a page)
   * - E-2
     - The plan put a 28-bit compare of the candidate's page against the demand line's behind the
       adder's outputs. The adder's path, ``u_stride.sum_line`` to ``u_stride.candidate_line``, was the
       worst placed path (+9.5 ps in place-5), and the compare would add about 250 ps behind it.
     - high
     - The in-page bit is formed from register outputs only, by the carry of the low five bits, all-zero
       and all-one detects of the offset's high 13 bits and a select (plan, section Forming the in-page
       bit). The plan's fallback flip-flop is dropped. The slack that the added loads on the adder's inputs
       cost is measured on release 1.1's routed database first.
     - Sign-off timing of the ECO database at SS, FF and TT in full-16, and the stride paths before and
       after in *full-16: release run of 1.2* (``sum_offset[1]`` +38.6 ps before, +5.4 ps after, the block's
       worst at SS)
   * - E-3
     - The plan counted 48 NAND2 and 48 NOR2 in four spare groups and said that they cover a 28-bit
       compare with room for its gating. Four groups hold 24 NAND2 and 24 NOR2, and 24 XNOR2 and 8 XOR2
       against the compare's 28 XNOR2. Every flip-flop, ``DFFHQN`` and ``SDFH``, has an inverted output
       only.
     - medium
     - The counts are corrected (plan, section Spare cells). The short form of E-2 needs no XOR-type cell,
       about 46 NAND2, NOR2, inverter, AOI and OAI cells, and no flip-flop.
     - The ECO's spare map, checked against the ECO database by ``make eco1-check-spares`` in full-16 (46
       used, the rest tied and open), which fails on a map that leaves out a used spare
       (``make eco1-check-spares-fault``)
   * - E-4
     - The plan wired the new branches with a plain incremental route, which cannot hold M5 to M9. The
       router moves neighbouring wires and clock trunks whatever their wire type, the clock tree is wired
       on M5, and the tapped nets have segments on M5 to M7. The flow's existing ECO route also takes off
       the whole wire of any net that it touches and places fill and antenna diodes again.
     - high
     - A script in ``eco/`` connects the chosen spares on release 1.1's final database by query and takes
       their used inputs off the tie cells. A scratch session read from the DEF holds every other net as
       special with its own shapes and routes only the new branches, on M2 to M4. The tapped nets keep
       their wires, and the new wiring is spliced back. No fill is removed or placed and no antenna diode
       is added, so masks M5 to M9 and V4 to V9 stay and at most M1 to M4 and V1 to V3 are made again.
     - The frozen check of sign-off's ``tl1_eco1`` configuration (release 1.1's final database as start,
       its ports, pins, outline, placement, base layers, clock tree and layers M5 to M9 and V4 to V9 kept,
       no cell added, removed or moved), on the trial database of eco-3 (18 of 18 items) and in the
       release run full-16 (18 of 18 items, 0 cells added, removed or moved)

Release 2.0 plan review
-----------------------

Release 2.0 is the low-power spin of ``tl1``. It reads only the data banks that a request needs, gates each
data bank's clock by its chip enable, and recovers leakage after routing (plan, section Needed banks). Its
plan was worked through against the release runs' records, the flow's settings and the kit's Liberty
before design work. The rows name the release run of 2.0, full-18 (*full-18: release run of 2.0*), and the
trial layout spin-1 before it (*spin-1: the first layout of release 2.0's RTL*).

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P-1
     - Leakage recovery may bring a stride path to +15 ps. The page rule's taps cost those paths 31 to 33
       ps in full-16 (+38.6 to +5.4 ps), so the same metal-only fix on release 2.0 would leave about -18 ps,
       which no metal change can win back.
     - high
     - The guard band is 35 ps of setup slack at SS, sized from that measured cost. A path under it is not
       touched, and a path above it stays above it.
     - full-18's recovery stage: 44,055 swaps, each listed with its path's slack before and after, and no
       swapped cell's path under 35.0 ps as sign-off's estimate. Setup at SS +16.6 ps at sign-off, on a tag
       pipeline path
   * - P-2
     - The guard band named no timer or stage. After routing the flow's timer reads 10 to 21 ps below
       sign-off's (full-15: -18.5 ps against +22.6 ps), and downsizing before routing lost up to 20 ps to
       routing (full-13).
     - medium
     - The guard band is on sign-off's timer, with the measured offset carried into the stage. Recovery
       runs only after the detailed route, on extracted parasitics, by swaps that keep the footprint.
       Nothing is downsized before routing.
     - full-18: the stage carried -1.5 ps, and ``make recover-offset`` measured 0.00 to +1.87 ps over the
       500 worst endpoints on full-18's final database (spin-1: 0.00 to +0.29 ps), so the guard held on
       sign-off's timer
   * - P-3
     - A swap to a higher threshold raises a driver's transition by about 20%. The hold buffers before the
       banks' write-data pins sat at 313 ps of slew against 320 ps in full-11, and with hundreds of ps of
       setup slack the rule would pick them first.
     - medium
     - A swap keeps its net's slew and capacitance within the slew stage's 10% margin. The write-data hold
       buffers and the cells that the slew repair touched are left alone, and the power swaps run before
       the ECO stage's repair swaps.
     - full-18's stage refused 16 cells for slew, judging slew one logic stage beyond each swap, and left
       1,540 write-data hold buffers and 64 slew-stage cells alone. Sign-off's electrical check passed at
       every corner, worst 263.5 ps at FF on a slice gate's test enable. spin-1's 17 test-enable misses came
       from the slew stage's new route, not from a swap (*full-18: release run of 2.0*, section Cause and
       fix)
   * - P-4
     - The plan put the bank clock gate at the channel mouth on a leaf, and the only wrapper names
       ``ICGx1``. The ``BUFx12`` stands in a reserved site beside the pin behind a feed buffer, and
       ``ICGx1`` into the 25 fF pin is about 43 ps later than ``BUFx12`` at FF, where the worst hold path
       runs from an issue copy's address to a bank's address pin (+7.9 ps).
     - medium
     - The gate takes the ``BUFx12``'s reserved site behind a ``BUFx16f`` feed buffer, through its own
       wrapper ``tl1_bank_clock_gate``, which names ``ICGx8DC``, since ``ICGx4DC`` arrived 6 to 12 ps late
       with twice the slew (*gate-1: data bank clock gates in the reserved sites*). The floorplan check
       accepts it there and fails on a gate off its site.
     - gate-1's clock tree stage, and full-18's sign-off with hold +6.8 ps at FF and SRAM clock-pin slew up
       to 24.0 ps at TT

Release 1.2 review
------------------

This review worked through release 1.2's records and the plan of release 2.0.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R7-1
     - The README of release 1.2 runs to about 350 lines, with both levels' history, so the release's
       verdict and what is open are hard to find.
     - low
     - The README of release 2.0 is its release note, at most about 150 lines, and the history moves to
       ``runs/``.
     - The README, the release note of 2.0 at 149 lines with one targets table of release 1.2
       against full-18, and the history in ``runs/``
   * - R7-2
     - No record said whether any of sign-off's sampled DRC windows held the ECO's new wiring, and the 70
       markers of the splice check's small boxes were not traced.
     - medium
     - ``scripts/route_markers.py`` repeats the sort of full-15's markers from files, and
       ``make signoff`` runs it on every release run. On full-16, three windows held 21% of the new wire
       and the deck found nothing new there. Of the 70 markers, 64 predate the ECO and 6 lie on one new
       branch outside every window, which stay unjudged.
     - *full-16: the ECO's wiring against sign-off's windows*, ``make route-markers-fault``, and full-18's
       sort of 1,038 markers, where the deck found only stock-rule markers on 3 places
   * - R7-3
     - The plan's Clock structure put each SRAM clock buffer at the channel mouth, while the flow places
       it 2.2 to 3.2 um from the pin in a reserved site behind a feed buffer.
     - low
     - The plan describes the reserved site and the feed buffer, with full-16's figures.
     - The plan, section Clock structure, against full-16's and full-18's clock tree stage logs
   * - R7-4
     - The power figures did not say that 68 mW of each is the fixed allowance per macro that the IR drop
       target assumes, added on top of the SRAM views' own clock energy.
     - low
     - The plan, the power record and the README say so, and ``scripts/power_breakdown.py`` checks that
       the views and the allowance add up to sign-off's macro part.
     - *power-1: where release 1.2's power goes*, full-18's power breakdown (68.0 mW of 134.1 mW), and
       ``make power-breakdown-fault``

Release 2.0 review and the 1.25 GHz plan
----------------------------------------

This review worked through release 2.0's records and the plan of the 1.25 GHz grade, level ``tl1_1250``.
Rows whose covering run is still to come say so.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S-1
     - The draft limits of ``tl1_1250`` scaled the port budgets with the period, where the specification
       keeps 355, 400, 485 and 890 ps. The south inputs then keep about 263 ps at SS inside the block, and
       in spin-1 ``l2_fill_data[430]`` missed setup by 0.9 ps at 889 ps through one 197 ps ``HB4xp67``.
     - high
     - The limits keep the specification's budgets. Each register after an input takes the smallest of
       ``BUFx2``, ``HB1xp67``, ``HB2xp67`` and ``HB3xp67`` that brings its hold to the margin at FF, and
       ``HB4xp67`` is out of the hold cells. The clock stage no longer delays the gate of port registers
       that are not early at FF.
     - trial-1's table by path class (south inputs 22 endpoints, -253.2 ps before repair); the release
       run's setup at SS and hold at FF on the ``l2_*`` inputs is still to come
   * - R8-1
     - The ECO stage read setup at SS -4.0 ps on full-18's recovered database, where the recovery stage read
       +10.6 ps and sign-off +16.6 ps. It read the constraints before the extracted wires, so the port
       budgets' reference register was chosen without them.
     - medium
     - The ECO stage reads the wires before and after the constraints, as the recovery stage and sign-off
       do, and stops when its timer differs from the recovery stage's 500 worst endpoints at SS by more than
       2 ps. ``make eco-offset`` measures it against sign-off's on the final database with the same limit.
       The global route stage and ``make path-classes`` read the constraints again over their wires too.
     - ``make check-eco-agreement-fault`` (shifted endpoints must stop the stage); the release run's
       ``make eco-offset`` is still to come
   * - R8-2
     - The hand-off's model check, timing the block without input drivers, found ``l2_fill_data[319]``
       8.58 ps and ``l2_fill_data[252]`` 1.66 ps short of hold at FF in full-18.
     - medium
     - A scene at FF without input drivers, in a mode of its own, joins the global route stage's hold
       repair, the input hold padding and the ECO's hold swaps.
     - The release run's hand-off model check is still to come
   * - R8-3
     - Banks 14 and 15 arrived within 5 ps of their registers in full-18, the other banks 61 to 157 ps
       after theirs, and the gate against ``BUFx12`` comparison (P-4) was not repeated.
     - low
     - ``make bank-slack`` lists each bank's clock-pin arrival at SS and FF against the launch register of
       its worst address path and the capture register of its worst read path, with both slacks, each
       corner in a session of its own. Banks 14 and 15 share a feed buffer whose only register leaf within
       40 um clocks ``tex_valid`` alone, which the port-leaf rule refuses, so they hang on a leaf of the clock
       gate tree, four buffers from the port.
     - ``make bank-slack`` on trial-1's clock tree (banks 14 and 15 2 to 45 ps before their registers at
       SS, the others 53 to 136 ps after), ``make bank-slack-fault`` and the plan's section Clock
       structure. The release run's table is still to come
   * - R8-4
     - ``runs/full-16.rst`` named helpers' probe runs, and other records spoke of working sessions and work
       done by hand.
     - low
     - The records speak of the project's runs alone.
     - The run records, the releases table, this review and the README
   * - R8-5
     - One of the 24 steps of full-18's ``make signoff`` failed (the SLVT fault case), fixed after the
       release commit.
     - medium
     - The release of ``tl1_1250`` is made only from a run whose every step passes.
     - The release run of 3.0, still to come
