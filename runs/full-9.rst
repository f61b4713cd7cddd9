full-9: the port window, input hold and the route check
========================================================

full-9 takes full-8's fixes through the whole flow. It was made by ``make`` from an empty build folder,
synthesis to global route at commit 75a2c86 and the detailed route at 95f226e (whose changes start after
the route), on 8 threads and 12 for the router. The later stages were made again as the flow after the
route changed, each from the stage that changed, and the figures below name the commit of each.

Clock tree and global route
---------------------------

The clock stage moved the clock gates of fill input slice 5 and fill staging cluster 3 off the tree
builder's delay buffer ``delaybuf_2_clk`` onto its input, and six prefetch filter gates up one level, since
their port registers arrived more than a stage after the mean. By the estimate on global-route wires the
latest port register came from full-8's +47.4 ps to +29.7 ps after the mean.

.. code-block:: text

   clock: u_fill.g_input_slice\[5\].u_input_gate.u_cell registers 38.8 ps after the mean, clock pin moved
          from delaynet_2_clk to delaynet_1_clk
   cts: 8 clock gates of late port registers moved up the tree
   groute: 172 registers after inputs given a delay cell for hold below 30 ps at FF
   groute: repaired at fast: setup WNS 138.9 ps, TNS 0.0 ps, hold WNS 12.7 ps, TNS 0.0 ps

The detailed route converged in five passes, from 18,097 violations after pass 0 to none after pass 4, in
40 minutes. It was made twice, since the first attempt was stopped by the machine running out of memory
while other jobs ran beside it. The reroute stage's check then found no short or spacing marker between two
nets among its 927 markers.

ECO
---

The first ECO, at commit c22db24's flow, found one setup miss at SS that placement had not shown.

.. code-block:: text

   eco: routed in slow: setup WNS -21.3 ps, TNS -21.3 ps, hold WNS 30.4 ps, TNS 0.0 ps
   eco: routed: 22 slew and 0 capacitance misses

The path runs from ``l2_fill_data[436]`` through a hold buffer of the global route stage, an HB4 that
drives 14.7 fF of wire with 280 ps of slew and 194 ps of delay, into fill input slice 6. repair_timing's
threshold-voltage move then crashed in the global router's callback on the first swapped cell. Commit
eaaacd3 makes the setup swaps in the ECO's own loop, as for hold, and they brought setup to +4.0 ps with two
swaps. The slew swaps mended 7 of the 22 slew misses. The other 15 hang mostly on one ``scan_en`` branch,
whose driver is already a BUFx24 in SLVT, so no swap can mend them.

Sign-off of the swap ECO
------------------------

``signoff run`` on the swap ECO's layout gave ``SIGNOFF FAIL``, 22 checks passing. Hold, the port window
and the capacitance items passed, so their pending rows had nothing left to match.

.. code-block:: text

   clocks port_skew/func/SS/clk 0.038716 ns (at most 0.04445), u_fill.g_input_slice[5].slice_data[62]$_DFF_P_/CLK
          at 0.4048, mean 0.366; 0 of 1561 port registers over
   fail slew/func/SS: 6 pins over; worst wire11063/A 0.3315 ns (at most 0.32)
   fail pins: 2088 supply pins are on no net of their kind (global_connect ties cells that were added late):
        FILLER_0_1301/VDD, ...

The grid item failed on the fillers that the final stage placed in the reserved clock sites without
connecting their supply pins, which commit 65df5f8 mends with the supply check.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sign-off
     - full-8
     - full-9, swap ECO
   * - Setup WNS at SS
     - +24.0 ps
     - +12.4 ps
   * - Hold WNS at FF and TT
     - -3.2 ps, +1.7 ps
     - +7.5 ps, +15.8 ps
   * - Latest port register after the mean at SS
     - 61.6 ps, 66 registers over
     - 38.7 ps, none over
   * - Register clock slew at TT
     - 58.2 ps
     - 50.8 ps
   * - Slew misses at SS, TT and FF
     - none
     - 6, 7 and 13
   * - Routing, LVS
     - 1 spacing miss, 16 untapped wells
     - pass
   * - DRC
     - M4.S.2 58, M4.S.1 2
     - M4.S.2 58
   * - IR drop, VDD
     - 2.22%
     - 2.22%
