cts-2: clock tree on place-5, routing stopped
=============================================

The clock tree and routing stages were run on run place-5's database (commit 9f2228e). The tree was built
three times, and routing was stopped in its first detailed iteration, so there is no routed database, GDS
or DRC count from this run.

The first tree hung the SRAM clock pins on the nearest ungated leaf after the tree. No ungated register
sits near the banks' pin channels, so banks landed 34 to 154 um from their buffer, arrived up to 633 ps at
SS against a register mean near 500 ps, and 979 bank ``wd_in`` pins failed hold. The ``axi_clk`` tree, with
81 sinks, came out about 280 ps shallower than ``clk``'s, so paths from ``axi_clk`` to ``clk`` failed hold
by 251 ps. The third tree left the SRAMs to the tree builder and delayed ``axi_clk`` at its root by a chain
of 13 BUFx8 placed in a line, measured after legalization.

.. list-table::
   :header-rows: 1

   * - Stage
     - SS setup WNS / TNS
     - SS hold
     - FF setup
     - FF hold
     - Cells
   * - place-5, ideal clocks
     - +9.5 / 0 ps
     - -1.4 ps
     -
     -
     - 45,835
   * - tree, before repair
     - -122.9 / -7,079 ps
     - -157.1 ps
     -
     -
     -
   * - tree, repaired
     - -67.0 / -122 ps
     - +15.4 ps
     - +131.7 ps
     - +12.9 ps
     - 58,085
   * - global route, repaired
     - -6.9 / -11.9 ps
     - +24.2 ps
     - +147.5 ps
     - -8.8 ps
     - 58,435

Global route had no overflow. Repair after the tree added 1,277 hold buffers (+4.8% of area). The mean
register arrival was 483.5 ps for ``clk`` and 564.9 ps for ``axi_clk`` at SS, so ``axi_clk`` is still
81 ps late. The port registers sat about -25 to +40 ps from the mean, the L2 request registers close to
the 44 ps limit. The banks' clock pins arrived 476 to 603 ps at SS, up to about 90 ps after the mean.

Detailed routing spent 7 minutes on pin access and reached half of its first iteration after 23 minutes with
11,243 interim violations, and was stopped. Three causes for the next run came out of this one. The
``scan_en`` buffer drives 10,445 loads with no buffering, which will break slew and capacitance limits in
shift mode. About 3,500 scan inputs failed hold after the tree, because chain neighbours sit on different
clock-gate branches, so the chains should be stitched again after the tree by branch. The ``axi_clk`` delay
chain needs a final trim, and the bank clocks need to arrive earlier. Fill, extraction, the final reports and
the GDS were not run.
