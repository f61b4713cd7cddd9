full-13: release 1.1 with spare cells
=====================================

full-13 was to be the release run of 1.1. It took the RTL of commit 725f631 through ``make signoff`` from an
empty build folder at commit 1e60d5c, in a fresh clone beside the project's lock, on 8 threads and 12 for
the router. It is full-12's flow with 32 groups of spare cells placed after global placement, one
extraction procedure shared by the slew stage and the ECO, and a fresh global route after each incremental
one. It did not complete as a release run, so release 1.1 has no release run yet.

Spare cells
-----------

The placement stage splits the placed logic cells into 32 parts of equal count and puts a group of 31
spare cells and four tie cells at the middle cell of each part (``doc/plan.rst``, Floorplan). The groups
follow the logic, 12 in the prefetch controller, 8 in the tag pipeline and queue, 8 in the crossbar band and
4 on the fill path.

.. code-block:: text

   place: 32 spare groups of 1120 cells, 32 of them flip-flops
   ok   all 10355 scan flip-flops outside the spare groups are on a chain
   ok   32 spare groups, 992 spare cells, farthest logic cell 25.8 um from a group (limit 30 um)

``check_floorplan`` held the count, mix and spread on the placed database, and failed as it should on a
copy with group 5 removed (``31 spare groups, expected 32``). A signoff run of equiv and structure on a
probe of the placed database with the spares passed before the release run started.

First try
---------

The first try, at commit 9843d8f, stopped in the global route stage. The incremental global route after
repair ended with ``GRT-0116``.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M6              745183       1433427          192.36%            65528 /  0 / 1245032

65,528 tracks of overflow on one edge is 8 below 65,536, which reads as a usage count that went below zero
in 16 bits and not as congestion. A fresh ``global_route`` of the same database gave no overflow on any layer and 25.3%
of M6 in use. The flow now ends each incremental global route (global route and slew stages) with
``-allow_congestion`` and then routes every net afresh, failing only on that route's congestion
(``finish_global_route`` in ``flow/common.tcl``, commit 1e60d5c). full-13 started again from an empty
build folder on that commit.

Route and slew stages
---------------------

Both detailed routes converged as full-12's did.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Router violations after pass
     - 0
     - 1
     - 2
     - 3
     - 4
   * - full-12, route stage
     - 18,097
     - 2,464
     - 1,767
     - 10
     - 0
   * - full-13, route stage
     - 18,335
     - 2,612
     - 1,703
     - 43
     - 0
   * - full-13, slew stage
     - 18,445
     - 2,281
     - 1,568
     - 12
     - 0

The global route stage ended at -12.5 ps setup at SS and +4.5 ps hold at FF by its own estimate, and the
extracted route held 47 slew misses, against full-12's 22. The slew stage split 21 nets with 24 buffers.

.. code-block:: text

   groute: repaired at slow: setup WNS -12.5 ps, TNS -39.2 ps, hold WNS 25.3 ps, TNS 0.0 ps
   groute: repaired at fast: setup WNS 162.2 ps, TNS 0.0 ps, hold WNS 4.5 ps, TNS 0.0 ps
   slew: route has 47 slew misses
   slew: 24 buffers added, the wires of 63746 nets taken off
   slew: 0 violations after routing again

Reroute stage
-------------

The route check found one metal spacing marker between two nets, the read data wire
``g_bank[3].u_data_bank.read_data[16]`` beside a VSS shape at bank 3's M4 pin. It is the first run in which
the reroute stage had a net to route again. Its router then held 770 violations after pass 0 and again
after pass 1, 10 minutes a pass, as the ECO routes of eco-2 and full-9 had. Those are the checker's own
markers over the whole die (931 besides the one acted on, end-of-line keep-outs, single-net and corner
spacing), which sign-off's routing check has passed in every run. The stage had 62 more passes to go, so
the run was stopped at 18:24.

Commit d6e0896 gives each round of the reroute stage one router pass, and ``make signoff`` went on in the
same build folder from the reroute stage, since make's content stamps showed no change in the inputs of any
earlier stage. That run is therefore not one ``make signoff`` from an empty build folder at one commit.
In the resumed run, round 1 routed the net again with one router pass, and the check found the same marker
in the same place, 61 by 24 nm on M4 where the wire meets bank 3's read data pin. Its 24 nm height is the
gap between a read data pin and the supply rectangle beside it inside the kit's ``fakeram_256x64``
abstract, the gap that sign-off's M4.S.2 markers show, so the router takes the same access point each time.
Round 2 repeats round 1, and the stage keeps the marker for sign-off to judge.

Round 2's router held 1,540 violations after pass 0 and the same after pass 1, and the check still found
the one marker. The ECO's extraction of that route then read 49 slew misses and -20.7 ps of setup at SS, where
full-12's read 2 and -12.8 ps. Its swaps left 36 slew misses, up to 423.9 ps on the loads of crossbar line word
registers, and hold at FF of +2.5 ps by its own extraction, under its 12 ps margin.

.. code-block:: text

   eco: routed in slow: setup WNS -20.7 ps, TNS -20.7 ps, hold WNS 29.2 ps, TNS 0.0 ps
   eco: routed: 49 slew and 0 capacitance misses
   eco: repaired in fast: setup WNS 153.5 ps, TNS 0.0 ps, hold WNS 2.5 ps, TNS 0.0 ps
   eco: repaired: 36 slew and 0 capacitance misses
   eco: 19 cells swapped (1 for hold, 2 for setup, 16 for slew), no cell added or moved, every wire kept

The slew stage's own extraction is not kept after its split, so it is not known whether these nets came
out long from the slew stage's route or from the reroute rounds' whole-die router passes. The two rounds'
passes worked over the whole die (770 and 1,540 violations), so they are the first suspect, ahead of the
spare cells.

Sign-off
--------

``signoff run`` on full-13's final database gave ``SIGNOFF FAIL`` with 25 checks passing, so full-13 is not
a release run. It failed the clock and electrical items, and the DRC item stayed open on its ``tool:`` row
with the same 58 M4.S.2 markers, which is the retry of that row in this run.

.. code-block:: text

   port_skew/func/SS/clk fail 0.058516 ns (at most 0.04445), u_xbar.tex_valid$_SDFF_PP0_/CLK at 0.424, mean 0.3655
   slew/func/SS fail 36 pins over; worst _64964_/B2 0.4239 ns (at most 0.32)
   capacitance/func/SS fail 1 pins over; worst hold11731/Y 23.31 fF (at most 23.04)
   SIGNOFF FAIL tl1 (not signed off): 25 passed; failed: clocks, electrical; open: drc

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sign-off
     - full-12
     - full-13
   * - Setup WNS at SS, TT, FF
     - +11.3, +130.1, +169.7 ps
     - +1.6, +123.6, +164.4 ps
   * - Hold WNS at SS, TT, FF, both modes
     - +26.2, +15.6, +8.2 ps
     - +22.4, +13.3, +2.5 ps
   * - Latest port register after the mean at SS
     - 38.0 ps
     - 58.5 ps on ``u_xbar.tex_valid`` (limit 44.5)
   * - Register clock slew at TT
     - 50.2 ps
     - 48.0 ps over 10,391 pins, the 32 spare flip-flops among them
   * - Slew misses at SS, TT, FF
     - none
     - 36, 18, 18 (worst 423.9 ps at SS)
   * - Capacitance, worst
     - 21.93 fF
     - 23.31 fF on ``hold11731/Y`` (limit 23.04)
   * - IR drop, VDD and VSS
     - 2.22%
     - 2.22%, 1.64%
   * - Power at SS in the workload
     - 159.1 mW
     - 159.4 mW
   * - Routing, LVS, equiv, structure, gate simulation
     - pass
     - pass
   * - DRC
     - M4.S.2 58
     - M4.S.2 58
   * - Wire length, cell area
     - 781,810 um, 9,590.5 um2
     - 792,650 um, 9,772.1 um2

The port register ``u_xbar.tex_valid`` is the one that full-7 also left outside its window. The 32 spare
flip-flops joined the ungated tree, whose balance moved. That cause was read from the item and the plan,
not traced in the tree.

The routing check passed, so sign-off's routing rules do not count the reroute stage's marker at bank 3's
pin. Of the project's scripts after sign-off, macro-pin-gaps and its fault case passed before this record
was written. The rest, the hand-off among them, had not finished.

Wall time
---------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Stage
     - Ended at
     - Minutes
   * - Synthesis and floorplan (from 16:06)
     - 16:07
     - 1
   * - Placement
     - 16:14
     - 7
   * - Clock tree
     - 16:21
     - 6
   * - Global route
     - 16:31
     - 11
   * - Detailed route
     - 17:15
     - 44
   * - Slew stage, extraction and second route
     - 17:59
     - 44

The first try at 9843d8f reached global route in 22 minutes before it stopped.

Traced after the run
--------------------

full-13's kept databases, read after the run, gave both causes. The fixes are in commit a0a8146, and
full-14 is the run that carries them.

The slew misses come from the slew stage's route. Its fresh global route (``finish_global_route`` as of
1e60d5c) gave every net new guides, and the detailed route that followed made 110 of the 19,708 nets over
5 um more than half as long again. The placement was the same in both databases. The reroute rounds changed
none of these nets.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Net
     - Placed span
     - Route stage
     - Slew stage
   * - ``net11731``, hold buffer to bank 9
     - 39.7 um
     - 44.5 um
     - 91.5 um
   * - ``_03099_``, line word 923 to 6 loads
     - 43.4 um
     - 70.5 um
     - 142.7 um
   * - ``net8666``, ``BUFx5`` to 16 loads
     - 81.7 um
     - 130.6 um
     - 205.8 um
   * - ``_26702_``, ``AND3x1`` to one load
     - 74.8 um
     - 74.9 um
     - 140.6 um

``finish_global_route`` now keeps the incremental route's guides and routes every net afresh only when the
incremental route fails on congestion, as on full-13's first try.

``u_xbar.tex_valid`` updates every cycle, so it hangs on the ungated tree, but it stands by the east edge
among the texel register's gated leaves. The flow's far-sink step gave it a leaf buffer of its own, 56 um
from the register, at the end of the 190 um branch net ``clknet_5_5_0_clk_regs`` with 41.5 fF on it. The
register's clock path at SS on full-13's final SPEF:

.. code-block:: text

     11   41.5   51.6   36.8 1191.2 ^ clkbuf_5_5_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
      1   15.3   39.1   85.4 1276.6 ^ u_xbar_tex_valid__SDFF_PP0__leaf_buffer11159/Y (BUFx8_ASAP7_75t_L)
                 49.3    9.8 1286.4 ^ u_xbar.tex_valid$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)

The clock tree stage now moves the leaf buffer of a lone port register that arrives more than a stage late
onto the branch above, as it already did for the clock gates of late port registers
(``advance_port_leaves`` in ``flow/clock.tcl``).

The reroute stage's marker lies in the kit's pin-to-supply gap inside bank 3's outline, so the stage now
leaves a marker between a net and a supply that reaches inside an SRAM outline to sign-off's drc item, and
counts it apart.

The hand-off, scan shift and four-state runs had failed on a missing quote in ``scripts/scan_netlist.tcl``
(``extra characters after close-quote``), added with the spare flip-flops' count. With the quote closed,
all three and their fault cases passed on full-13's final database, and both timing models matched the
block on all 2,053 port checks at SS and FF. CI did not catch it, since none of them runs without a final
database.

Not checked
-----------

During the run, no hand-off view of a layout with spare cells was made and the cause of the
36 slew misses was not traced. Both were done after the run (above). The
signoff figures of full-13 were not recorded in ``runs/signoff.csv``, which keeps full-12's.
