Flow runs
=========

Each run below was made with the project's own flow at full size. The slacks are at the SS corner, with
ideal clocks up to placement and propagated clocks after the tree, 27 ps of setup uncertainty, 5% derates and 10% on the SRAM macros, and rest on the macros'
typical-only views, so they are estimates. Overflow and DRC count are blank for runs that stopped before
global or detailed routing.

The releases, each with its commit and the run that gave its figures, are in the releases table
(*OLONGAPO-TL1 releases*).

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cell area
     - Record
   * - place-1
     - 373fa4c, 32 entries
     - placement
     - -152.5 ps
     - -140.3 ns
     - -0.2 ps
     -
     -
     - 18,789 um2
     - place-1.rst
   * - place-2
     - 373fa4c, 32 entries
     - placement
     - -123.9 ps
     - -101.5 ns
     - -1.4 ps
     -
     -
     - 18,789 um2
     - in cts-1.rst
   * - cts-1
     - 373fa4c, 32 entries
     - clock tree, stopped in repair
     - -273 ps
     - -161.9 ns
     -
     -
     -
     -
     - cts-1.rst
   * - place-3
     - 06eacd9, 32 entries
     - placement
     - -144.9 ps
     - -35.4 ns
     - +0.6 ps
     -
     -
     - 19,086 um2
     - place-3.rst
   * - place-4
     - 4be2847, 48 entries
     - placement
     - -74.3 ps
     - -0.42 ns
     - -0.2 ps
     -
     -
     - 19,376 um2
     - place-4.rst
   * - place-5
     - 9f2228e, 48 entries
     - placement
     - +9.5 ps
     - 0
     - -1.4 ps
     -
     -
     - 19,391 um2
     - place-5.rst
   * - cts-2
     - 9f2228e, 48 entries
     - global route, detailed route stopped
     - -6.9 ps
     - -11.9 ps
     - +24.2 ps (FF -8.8 ps)
     - 0
     -
     - 20,864 um2 (54%)
     - cts-2.rst
   * - full-1
     - 117c401, 48 entries
     - detailed route, stopped in its second pass
     - -12.6 ps
     - -30.0 ps
     - +32.6 ps (FF -11.3 ps)
     - 0
     - 21,076 in pass 2
     - 20,849 um2 (54%)
     - full-1.rst
   * - full-2
     - 117c401, 48 entries
     - detailed route, stopped in its first pass
     - -38.9 ps
     - -122.9 ps
     - +23.3 ps (FF +13.7 ps)
     - 0
     -
     - 20,944 um2 (55%)
     - full-2.rst
   * - full-3
     - 117c401, 48 entries
     - detailed route, stopped in its second pass
     - -38.9 ps
     - -122.9 ps
     - +23.3 ps (FF +13.7 ps)
     - 0
     - 38,732 after pass 1
     - 20,944 um2 (55%)
     - full-3.rst
   * - place-6
     - 23418b4, 48 entries
     - placement
     - +13.4 ps
     - 0
     - +0.7 ps
     -
     -
     - 19,494 um2 (51%)
     - below
   * - full-4
     - 23418b4, 48 entries
     - GDS and whole sign-off run, detailed route capped at its first pass
     - -25.7 ps
     - -749 ps
     - +7.5 ps (FF -10.9 ps)
     - 0
     - 24,476 after pass 1
     - 20,947 um2 (55%)
     - full-4.rst
   * - cts-3
     - 23418b4, 48 entries
     - clock tree, with the early clock gates delayed
     - -25.3 ps
     - -28.4 ps
     - +19.3 ps (FF +5.1 ps)
     -
     -
     - 20,882 um2 (54%)
     - cts-3.rst
   * - full-5
     - 23418b4, 48 entries
     - GDS, sign-off's timing groups, detailed route capped at its first pass
     - -38.0 ps
     - -870 ps
     - +29.3 ps (FF -6.5 ps)
     - 0
     - 23,956 after pass 1
     - 20,947 um2 (55%)
     - full-5.rst
   * - route-1
     - 23418b4, 48 entries
     - full-4's global route routed in detail to no violation, outside ``make``
     -
     -
     -
     - 0
     - 0 after pass 8 (23,942 after pass 0)
     - 20,947 um2 (55%)
     - route-1.rst
   * - ir-1
     - 23418b4, 48 entries
     - full-4's final database with the tag column's grid, sign-off's ir group
     -
     -
     -
     -
     -
     -
     - ir-1.rst
   * - cts-4
     - 23418b4, 48 entries
     - clock tree with the clock gates copied by group, on full-4's placement
     - -2.0 ps
     - -3.1 ps
     - +23.5 ps (FF +12.3 ps)
     -
     -
     -
     - cts-4.rst
   * - eco-1
     - 23418b4, 48 entries
     - timing ECO on route-1's route, stopped in the ECO's second routing pass
     - -32.3 ps
     - -85.0 ps
     - +22.9 ps (FF +5.0 ps)
     -
     - 1,587 after the ECO's pass 0
     -
     - eco-1.rst
   * - full-6
     - 725f631, 48 entries
     - detailed route, stopped in its second pass, at commit 451784f
     - -9.6 ps
     - -25.7 ps
     - +19.9 ps (FF +7.9 ps)
     - 0
     - 18,379 after pass 0
     - 21,242 um2 (55%)
     - below
   * - full-7
     - 725f631, 48 entries
     - sign-off, at commit 9248d06
     - +16.1 ps
     - 0
     - +15.9 ps (FF -0.05 ps)
     - 0
     - 0 after pass 6
     - 21,242 um2 (55%)
     - full-7.rst
   * - eco-2
     - 725f631, 48 entries
     - reroute ECO on full-7's route, stopped in its fifth routing pass
     - +15.3 ps
     - 0
     - +17.5 ps (FF +12.2 ps)
     -
     - 1,583 after pass 4
     -
     - eco-2.rst
   * - sram-1
     - 725f631, 48 entries
     - global route, probe at 4 threads with reserved SRAM clock buffer sites
     - -0.8 ps
     - -1.2 ps
     - +23.6 ps (FF +9.9 ps)
     - 0
     -
     -
     - sram-1.rst
   * - full-8
     - 725f631, 48 entries
     - sign-off, flow of f4a4a81 with the ECO of c22db24
     - +24.0 ps
     - 0
     - +4.3 ps (FF -3.2 ps)
     - 0
     - 0 after pass 6, 1 by sign-off
     - 21,250 um2 (55%)
     - full-8.rst
   * - full-9
     - 725f631, 48 entries
     - sign-off, ``SIGNOFF OPEN``, stages to the route at 75a2c86, after it at 26676ee
     - +12.4 ps
     - 0
     - +24.3 ps (FF +7.5 ps)
     - 0
     - 0 after pass 4
     - 21,254 um2 (55%)
     - full-9.rst
   * - full-10
     - 725f631, 48 entries
     - global route, stopped on congestion, at commit 806c4d7
     - -0.7 ps
     - -0.7 ps
     - +21.7 ps (FF +4.4 ps)
     - congested
     -
     - 21,258 um2 (55%)
     - full-9.rst
   * - full-11
     - 725f631, 48 entries
     - sign-off, ``SIGNOFF FAIL`` on the stale slew row, one ``make signoff`` from an empty folder at aaa7cae
     - +11.3 ps
     - 0
     - +26.2 ps (FF +8.2 ps)
     - 0
     - 0 after pass 4, twice
     - 21,256 um2 (55%)
     - full-11.rst
   * - full-12
     - 725f631, 48 entries
     - sign-off, ``SIGNOFF OPEN``, one ``make signoff`` from an empty folder at 9acae60
     - +11.3 ps
     - 0
     - +26.2 ps (FF +8.2 ps)
     - 0
     - 0 after pass 4, twice
     - 21,256 um2 (55%)
     - full-11.rst
   * - full-13
     - 725f631, 48 entries
     - sign-off, ``SIGNOFF FAIL`` on clocks and electrical, 32 spare groups, ``make signoff`` from an empty folder at 1e60d5c, resumed at d6e0896
     - +1.6 ps
     - 0
     - +22.4 ps (FF +2.5 ps)
     - 0
     - 0 after pass 4, twice
     - 21,433 um2 (56%)
     - full-13.rst
   * - full-14
     - 725f631, 48 entries
     - sign-off, ``SIGNOFF FAIL`` on 2 slew misses, one ``make signoff`` from an empty folder at a4eedfc
     - +17.9 ps
     - 0
     - +22.1 ps (FF +8.1 ps)
     - 0
     - 0 after pass 6, twice
     - 21,444 um2 (56%)
     - full-14.rst
   * - full-15
     - 725f631, 48 entries
     - sign-off, ``SIGNOFF OPEN``, one ``make signoff`` from an empty folder at 586621f, the release run of 1.1
     - +22.6 ps
     - 0
     - +20.4 ps (FF +7.9 ps)
     - 0
     - 0 after pass 6, twice
     - 21,445 um2 (56%)
     - full-15.rst
   * - eco-3
     - 725f631, 48 entries, with the page rule's patch
     - page rule ECO on full-15's database, sign-off without its function and DRC checks, at 0054da3
     - +5.4 ps
     - 0
     - +20.1 ps (FF +7.9 ps)
     - 0
     - 0 in the scratch route
     - 21,445 um2 (56%)
     - eco-3.rst
   * - full-16
     - 725f631, 48 entries, and the page rule's patch for ``tl1_eco1``
     - sign-off of ``tl1`` and ``tl1_eco1``, ``SIGNOFF OPEN`` both, one ``make signoff`` from an empty folder at 9b91373, the release run of 1.2
     - +5.4 ps (``tl1`` +22.6 ps)
     - 0
     - +20.1 ps (FF +7.9 ps)
     - 0
     - 0 after pass 6, twice, and 0 in the ECO's scratch route
     - 21,445 um2 (56%)
     - full-16.rst
   * - gate-1
     - f02f74f with the data bank clock gates, 48 entries
     - global route
     - -6.9 ps
     -
     - +30.3 ps (FF +5.4 ps)
     -
     -
     -
     - gate-1.rst
   * - spin-1
     - 7c0a6fc, release 2.0's RTL
     - sign-off
     - -0.9 ps
     - -0.9 ps
     - +17.1 ps (FF +5.1 ps)
     - 0
     - 58
     - 21,779 um2
     - spin-1.rst
   * - full-17
     - a29310d, release 2.0's RTL
     - global route
     - -15.2 ps
     - -181.1 ps
     - +19.3 ps (FF +6.5 ps)
     -
     -
     - 21,783 um2
     - full-17.rst
   * - full-18
     - d125c42, release 2.0
     - sign-off
     - +16.6 ps
     - 0
     - +15.9 ps (FF +6.8 ps)
     - 0
     - 58
     - 21,752 um2
     - full-18.rst
   * - trial-1
     - 11ee380, ``tl1_1250`` at 800 ps
     - global route, stopped in repair
     - -52.2 ps
     - -7.9 ns
     - -24.6 ps (FF)
     -
     -
     -
     - trial-1.rst
   * - speed-1
     - 848b7da, trial-1's RTL
     - global route
     - -68.2 ps
     - -1.2 ns
     - +8.7 ps (FF)
     - 0
     -
     - 21,828 um2
     - speed-1.rst
   * - speed-2
     - 5833e70, E3 decision
     - global route
     - -135.1 ps
     - -2.5 ns
     - +4.0 ps (FF)
     - 0
     -
     - 21,808 um2
     - speed-1.rst
   * - speed-3
     - 23b7191, E3 decision
     - global route
     - -45.5 ps
     - -1.8 ns
     - -10.3 ps (FF)
     - 0
     -
     - 21,776 um2
     - speed-1.rst
   * - speed-4
     - f622bd8, request stage selects
     - global route
     - -377.4 ps
     - -13.9 ns
     - -39.5 ps (FF)
     - 0
     -
     - 21,918 um2
     - speed-1.rst
   * - speed-5
     - f622bd8, one padding cell
     - global route
     - -235.1 ps
     - -7.4 ns
     - -38.7 ps (FF)
     - 0
     -
     - 21,851 um2
     - speed-1.rst
   * - speed-6
     - 668f53e, repair after the padding
     - global route
     - -138.9 ps
     - -2.5 ns
     - -16.4 ps (FF)
     - 0
     -
     - 21,943 um2
     - speed-6.rst
   * - speed-7
     - 2d3ec9b to the route, slew stage of 127118a
     - slew stage
     - -263.4 ps
     - -19.5 ns
     - -37.6 ps (FF)
     - 0
     - 0
     -
     - speed-7.rst
   * - speed-8
     - 2d3ec9b's route, flow of 455ab00
     - sign-off
     - -64.7 ps
     - -0.80 ns
     - +10.2 ps (FF)
     - 0
     - 66
     - 21,993 um2
     - speed-8.rst
   * - speed-9
     - 2d3ec9b's route, flow of c5421eb
     - sign-off
     - -53.2 ps
     - -0.77 ns
     - +10.4 ps (FF)
     - 0
     - 66
     - 21,998 um2
     - speed-8.rst
   * - speed-10
     - speed-9's recovery, ECO of 60cbe4d
     - ECO, before its route
     - -23.7 ps
     - -0.12 ns
     - +12.3 ps (FF)
     -
     -
     -
     - speed-8.rst

Slacks of the runs from cts-2 to full-3 are those at global route after repair, with propagated clocks.
full-4's and full-5's slacks are sign-off's, on the extracted layout, and cts-3's are those after the tree's
repair.
place-6 is the first placement of the RTL with the fill input register gated in eight slices, with the
padded placement of full-2. It was made by ``make check-floorplan BUILD_DIR=build/r4``, whose floorplan
check passed on it, and gave 46,368 cells, 7.5% of them SLVT. No clock tree has been built on it.
Cell area is the placed design area that OpenROAD reports, macros included. place-2 reran place-1's RTL after
changes to the flow scripts, among them the supply check. Its synthesis gave 41,193 cells against 41,248,
and the cause of that difference was not traced.
full-6 is the first run of the changed RTL, with the gates of poor pin access kept out, the frozen outline,
the tag column's grid, the copied clock gates and ``scan_en`` free for repair. It was made by ``make`` in a
build folder of its own that started empty, each stage made again as its inputs changed, last at 451784f. Synthesis gave 50,082 cells (45,537 with those gates), placement 50,832 with WNS
+19.0 ps and TNS 0, and the tree 61,540 with -2.3 ps setup at SS and +11.0 ps hold at FF. Its slacks in the
table are those at global route after repair. Its detailed route ran its first pass on 12 threads and left
18,379 violations, against full-4's 24,476 and route-1's 23,942 on the older netlist. Its second pass
had brought them to 12,940 at half way, after 25 minutes, when the route was stopped,
so full-6 has no routed database yet.

full-7 is the closing run of release 1.0. It repeated full-6 from an empty build folder by ``make``, and
gave the same figures up to the first routing pass (18,379 violations). Its detailed route then converged
to no violation after pass 6 in 69.9 minutes, and the swap ECO found nothing to swap. Its slacks in the
table are sign-off's, and ``runs/full-7.rst`` gives its sign-off items, its causes and its wall time.

sram-1 and full-8 carry the flow on ``main`` after release 1.0, with a reserved site beside each SRAM clock
pin and slew repair at global route. sram-1's slacks are those at global route after repair. full-8 was
made by ``make`` from an empty build folder, its detailed route later from its saved global
route, and its slacks are sign-off's (``runs/full-8.rst``). full-9's slacks are sign-off's (``runs/full-9.rst``). full-10 took full-9's placement through a tree
that moved the clock gates of late port registers up to two levels, and its global route stage stopped on
congestion (GRT-0116) after placing 329 input hold cells. A copy of the stage that allowed the congestion
gave the slacks in the table, and the change was backed out.

full-11 adds the slew stage, which splits the nets near the slew limit on the extracted route and routes
the block again, and it was made by one ``make signoff`` from an empty build folder. Its sign-off failed only
on the slew row of ``signoff/pending``, which no item matched any more. full-12 repeats the command from an
empty build folder after that row was removed, and it is the closing run of this closure
(``runs/full-11.rst``).

full-13 adds 32 groups of spare cells in the placement stage. Its first try stopped on an underflowed usage
count in the incremental global route, and the run from an empty build folder after the fix stopped in the
reroute stage, whose router churned on its own markers. It went on from that stage after a fix, and its
sign-off failed on one port register's window and 36 slew misses. Its slacks in the table are sign-off's
(``runs/full-13.rst``).

full-14 carries the fixes traced on full-13's databases, a kept guide set in the slew stage's global route,
the leaf move of ``u_xbar.tex_valid`` and the reroute stage's SRAM pin markers. Its clocks passed, and its
sign-off failed only on two hold buffers whose outputs the slew stage did not take (``runs/full-14.rst``).

full-15 adds the slew stage's split of hold buffers that miss at their own output. Its sign-off gave
``SIGNOFF OPEN`` with only the DRC item's ``tool:`` row open, the verdict of full-12, and it is the release
run of 1.1 (``runs/full-15.rst``).

eco-3 tries release 1.2's page rule ECO on full-15's final database, first on a trial edit of two spares and
then whole, through make, into a folder of its own. Its frozen check passed, and its slacks are sign-off's
(``runs/eco-3.rst``).

full-16 is the release run of 1.2. It built ``tl1`` with every figure of full-15, then ``tl1_eco1`` on its
final database with the figures of eco-3, and signed off both (``runs/full-16.rst``).

gate-1 takes the data bank clock gates of release 2.0 to global route in a build folder of its own, with the
gates' enable still release 1.2's chip enable. Its slacks are those at global route after repair
(``runs/gate-1.rst``).

spin-1 is the first layout of release 2.0's RTL, with the needed-bank mask, the gated data bank clocks and
the sliced line register. It went on from its reroute stage with the leakage recovery stage and the ECO of
commit c47b40e, and its slacks are sign-off's. Its power was 134.3 mW against 159.4 mW in full-16, and its
sign-off failed on one input path, the clocks and the test-enable slew (``runs/spin-1.rst``).

full-17 was the first try at the release run of 2.0, and it stopped when its detailed route was killed for
memory beside spin-1's. Its slacks are those at global route after repair (``runs/full-17.rst``).

full-18 is the release run of 2.0, one ``make signoff`` from an empty build folder at commit d125c42, with
the clock, slew and recovery fixes for spin-1's sign-off misses. Its sign-off is ``SIGNOFF OPEN`` with only
the DRC item open on its ``tool:`` row, and its power 134.1 mW against full-16's 159.4 mW
(``runs/full-18.rst``).

trial-1 is the first build of ``tl1_1250`` at 800 ps, release 2.0's RTL and flow at the level's commit. Its
global route stage stopped in setup repair on GRT-0229, so its slacks are the clock tree database's on a new
global route before repair, with the constraints read over the wires (``runs/trial-1.rst``). speed-1 to
speed-5 take ``tl1_1250`` to global route with the flow's fixes for 800 ps and the RTL's restructuring, and their slacks are those at global route after repair (``runs/speed-1.rst``).
