full-2: padded placement and buffered SRAM clocks
==================================================

This run took the RTL of commit 117c401 through the flow of commit 925c0e4 from placement on, reusing
full-1's synthesis and floorplan, on 6 threads (``make route BUILD_DIR=build/r3 THREADS=6``). It answers
full-1's two faults. Cells are padded by two sites at global placement and one at detailed placement, to
leave the router room on M1 and M2. Each SRAM clock pin gets a ``BUFx12`` of its own at the mouth of its
pin channel.

The padding spread the band, and the one-hot queue select that drives the 80-bit word-select register
came out 130 ps short at placement. The tree's setup repair recovered it, and left one endpoint, the
gating check of the fill input clock gate, 34 ps short at SS. That gate holds 516 flip-flops, so it sits
near the root of its subtree and its clock arrives 295 ps before the register mean, which leaves no room
after the L2 input budget of 485 ps::

   533.3  533.3   clock network delay (propagated)
   485.0 1018.3 ^ input external delay
          1033.1 ^ l2_fill_valid (in)
          1081.3 ^ u_fill.u_input_gate.u_cell/ENA (ICGx1_ASAP7_75t_L)
   238.0 1127.0   clock network delay (propagated)
   -57.7 1042.3   library setup time
          -38.9   slack (VIOLATED)

The fix lies in the RTL, which can split the gate into slices of 64 flip-flops that the tree builder
places near their leaves.

.. list-table::
   :header-rows: 1

   * - Stage
     - SS setup WNS / TNS
     - SS hold
     - FF setup
     - FF hold
     - Cells
   * - place, ideal clocks
     - -129.8 / -6,896 ps
     - +10.7 ps
     -
     -
     - 46,741
   * - tree, before repair
     - -190.0 / -28,080 ps
     - -125.5 ps (worst corner)
     -
     -
     -
   * - tree, repaired
     - -34.3 / -540 ps
     - -32.9 ps
     - +121.1 ps
     - -27.3 ps
     - 58,251
   * - global route, before repair
     - -71.7 / -8,036 ps
     - -34.5 ps
     - +126.9 ps
     - -28.9 ps
     -
   * - global route, repaired
     - -38.9 / -122.9 ps
     - +23.3 ps
     - +126.9 ps
     - +13.7 ps
     - 20,944 um2 (55%)

The ``axi_clk`` delay stages, now spaced by a cell's width, gave 11 stages of 23.2 ps and brought the
chain to within 1 ps of ``clk``'s mean at SS (470.1 against 469.2 ps). The physical report on the tree's
database, with placement estimates, gives these clock figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - full-1
     - full-2
   * - SRAM clock-pin slew at TT, worst
     - 368 ps
     - 87.6 ps
   * - Flip-flop clock-pin slew at TT, worst
     - 223 ps
     - 147.7 ps (fill input register)
   * - Data banks against their neighbours at SS
     - -85 to +156 ps
     - -45 to +107 ps
   * - ``clk`` registers on port paths at SS, spread
     - 104.5 ps
     - 101.1 ps

Both slews stay above sign-off's 60 ps at TT. The bank buffers drive 40 um of wire into a 25 fF pin, and
most banks arrive 70 to 107 ps after their neighbours, since each buffer adds its own delay to a leaf's.

Detailed routing on 6 threads reached 35% of its first pass after 15 minutes, with 9,898 interim
violations, and was stopped to give its memory to run full-3, which repeated the stage on 10 threads.
Not run: the rest of detailed routing, the final stage, the GDS and a whole ``signoff`` run.
