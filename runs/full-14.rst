full-14: release run of 1.1, second try
=======================================

full-14 took the RTL of commit 725f631 through ``make signoff`` from an empty build folder at commit a4eedfc,
in a fresh clone beside the project's lock, on 8 threads and 12 for the router. It carries the fixes that
full-13's databases pointed to (``runs/full-13.rst``, Traced after the run). It ended in ``SIGNOFF FAIL`` on
two slew misses alone, so it is not the release run either. Its one remaining cause is fixed in commit
586621f, and full-15 is the next release run.

Fixes since full-13
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Stage
     - Change
   * - Global route and slew
     - ``finish_global_route`` keeps the incremental route's guides and routes every net afresh only when the
       incremental route fails on congestion
   * - Clock tree
     - ``advance_port_leaves`` moves the leaf buffer of a lone port register that arrives more than a stage
       late onto the branch above
   * - Reroute
     - A marker between a net and a supply that reaches inside an SRAM outline is left to sign-off's drc item
   * - Hand-off, scan shift, four-state
     - The missing quote in ``scripts/scan_netlist.tcl`` is closed

The first start, at commit a0a8146, moved no leaf buffer. The procedure named the loop variable of its
clock list ``clock``, the same as its clock argument, so every arrival was looked up under the last clock
of the list. That start was stopped in its clock tree stage, and full-14 began again from an empty build
folder at a4eedfc. On the tree, the move now reads as below.

.. code-block:: text

   clock: u_xbar.tex_valid$_SDFF_PP0_ 121.8 um from the driver of clknet_5_5_0_clk_regs, leaf buffer added halfway
   clock: u_xbar.tex_valid$_SDFF_PP0_ 37.4 ps after the mean, its leaf buffer moved from clknet_5_5_0_clk_regs to clknet_3_1_0_clk_regs
   cts: 1 leaf buffers of late port registers moved up the tree

Stages
------

The global route stage ended its incremental route without congestion and kept the guides. Its estimate read
-19.5 ps of setup at SS on ``l2_fill_data[189]`` through its input hold cell into fill input slice 2, and
+7.5 ps of hold at FF. The extracted route then held 6 slew misses, against full-13's 47, and the slew stage
split 5 nets with 5 buffers. The reroute stage's check left its one marker at bank 3's read data pin to
sign-off and routed nothing.

.. code-block:: text

   groute: incremental route ended without congestion
   slew: route has 6 slew misses
   slew: 5 buffers added, the wires of 63863 nets taken off
   reroute: 0 shorts and spacing markers between two nets, 1 between a pin and a supply inside an SRAM, 1059 other markers left
   eco: routed: 4 slew and 0 capacitance misses
   eco: repaired: 2 slew and 0 capacitance misses

.. list-table::
   :header-rows: 1
   :widths: 40 9 9 9 9 9 9 9

   * - Router violations after pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - full-14, route stage
     - 18,111
     - 2,488
     - 1,765
     - 15
     - 2
     - 2
     - 0
   * - full-14, slew stage
     - 18,258
     - 2,589
     - 1,745
     - 27
     - 2
     - 2
     - 0

Sign-off
--------

``signoff run`` gave ``SIGNOFF FAIL`` with 26 checks passing. Clocks now pass. ``u_xbar.tex_valid`` arrives
at 350.2 ps at SS on the final SPEF, 17.3 ps before the port registers' mean of 367.5 ps, and the latest
port register is fill input slice 5, 36.8 ps after it. The branch net ``clknet_3_1_0_clk_regs`` now
carries 27.5 fF, against 11.4 fF in full-13, and its buffer's delay rose from 32.4 to 36.0 ps.

.. code-block:: text

   port_skew/func/SS/clk pass 0.036774 ns (at most 0.04445), u_fill.g_input_slice[5].slice_data[62]$_DFF_P_/CLK at 0.4042, mean 0.3675
   slew/func/SS fail 2 pins over; worst hold11839/Y 0.3276 ns (at most 0.32), hold11696/Y 0.326 ns (at most 0.32)
   SIGNOFF FAIL tl1 (not signed off): 26 passed; failed: electrical; open: drc

Both misses are hold buffers (``HB4xp67``) that drive a data bank's write data pin, ``hold11839`` into
bank 8's ``wd_in[59]``. The SRAM pin has no slew limit of its own, so the miss shows only at the buffer's
output. The slew stage listed them at the top of its target list, at 379.5 and 377.5 ps, but it took only
input pins over the target and passed them by. The ECO's Vt swaps brought them to 327.6 and 326.0 ps.

Commit 586621f makes the slew stage take every load of a driver whose own output is over the target, and
place a macro's load at its pin rather than at the macro's origin. It was not run on full-14's route.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Sign-off
     - full-12
     - full-13
     - full-14
   * - Setup WNS at SS, TT, FF
     - +11.3, +130.1, +169.7 ps
     - +1.6, +123.6, +164.4 ps
     - +17.9, +117.8, +156.3 ps
   * - Hold WNS at SS, TT, FF, both modes
     - +26.2, +15.6, +8.2 ps
     - +22.4, +13.3, +2.5 ps
     - +22.1, +15.9, +8.1 ps
   * - Latest port register after the mean at SS
     - 38.0 ps
     - 58.5 ps (limit 44.5)
     - 36.8 ps
   * - Register clock slew at TT
     - 50.2 ps
     - 48.0 ps
     - 50.9 ps
   * - Slew misses at SS
     - none
     - 36
     - 2
   * - IR drop, VDD
     - 2.22%
     - 2.22%
     - 2.22%
   * - Power at SS in the workload
     - 159.1 mW
     - 159.4 mW
     - 159.4 mW
   * - Wire length
     - 781,810 um
     - 792,650 um
     - 788,240 um
   * - Cell area
     - 9,590.5 um2
     - 9,772.1 um2
     - 9,779.1 um2
   * - DRC
     - M4.S.2 58
     - M4.S.2 58
     - M4.S.2 58, the retry of the ``tool:`` row in this run

Wall time
---------

The flow took 1 hour 50 minutes from 20:59 to the GDS at 22:49, and sign-off 10 minutes more.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Stage
     - Ended at
     - Minutes
   * - Synthesis and floorplan
     - 21:00
     - 1
   * - Placement
     - 21:07
     - 7
   * - Clock tree
     - 21:13
     - 6
   * - Global route
     - 21:19
     - 6
   * - Detailed route
     - 21:59
     - 39
   * - Slew stage, extraction and second route
     - 22:40
     - 41
   * - Reroute check, ECO, final
     - 22:49
     - 9
   * - Sign-off
     - 22:59
     - 10
