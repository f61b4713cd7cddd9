full-9: the port window, input hold and the route check
========================================================

full-9 takes full-8's fixes through the whole flow, and it is the closing run of this closure. It was made
by ``make`` from an empty build folder, synthesis to global route at commit 75a2c86 and the detailed route
at 95f226e (whose changes start after the route), on 8 threads and 12 for the router. The stages after the
route were made again by ``make signoff`` as the flow there changed, each from the stage that changed, last
at commit 26676ee, whose stage inputs from synthesis to the route are those of 75a2c86.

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
eaaacd3 makes the setup swaps in the ECO's own loop, as for hold (``swap_rounds`` since d9c4c0e), and they
brought setup to +4.0 ps with two swaps. The slew swaps mended 7 of the 22 slew misses. The other 15 hang mostly on one ``scan_en`` branch,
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

full-10
-------

Sign-off had read full-8's late registers 14.2 ps later than the estimate on global-route wires, which
put full-9's latest port register, at +29.7 ps by that estimate, near the 44.5 ps window. full-10 took
full-9's placement through a tree that judged each gate by its latest port register against a 20 ps
target and moved it up to two levels (commit 806c4d7). The tree made 15 moves, and the latest port
register came to +22.3 ps by placement estimate. Its global route stage then placed 329 input hold cells
and 183 hold buffers, and the incremental route after repair ended with congestion (GRT-0116). A copy of
the stage that allowed the congestion read +4.4 ps of hold at FF against full-9's +12.7 ps. Since full-9's
sign-off then read its latest port register at 38.7 ps, inside the window, full-10 went no further and
commit 0552ee9 backed the change out.

The slew buffer step
--------------------

Commit 65df5f8 added a step to the ECO that splits each net still over its slew limit with a buffer at the
centre of the loads over it, clears fill only where the buffer goes, and routes only the changed nets. On
full-9 it split the ``scan_en`` branch ``net19210`` (13 loads) and ``net8923`` (2 loads) and routed four
nets again, but the router's passes over the die then stalled.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 809.
   [INFO DRT-0199]   Number of violations = 721.
   [INFO DRT-0199]   Number of violations = 713.
   [INFO DRT-0199]   Number of violations = 713.
   Viol/Layer          M1     M2     M4
   Metal Spacing      265    443      5

These are the M1 and M2 spacing violations that stopped eco-2, spread over the die rather than at the two
buffers, so they come from the router working again on a routed database and not from the new cells. The
run was stopped after the fourth pass, and commit c8199ce turns the step off. The slew misses stay in
``signoff/pending`` after three attempts (slew repair at global route, the ECO's SLVT swaps, this step).

Sign-off
--------

``make signoff`` at commit c1ec591 made the swap ECO and the final stage again, and ``signoff run`` gave
``SIGNOFF OPEN (not signed off)``: 25 checks pass, and drc and electrical are open on the two rows of
``signoff/pending``. After the flow's repeated steps became procs (commit d9c4c0e), ``make signoff`` at
26676ee made the route check, the ECO, the final stage and sign-off again, and every figure of sign-off's
report came out the same, the bench's run time aside. The lock check was not applicable, since the run's worktree had no lock beside it, and
CI compares the lock. The project's scripts ran after it.

.. code-block:: text

   SIGNOFF OPEN tl1 (not signed off): 25 passed; open: drc, electrical; not applicable: lock, frozen, antenna,
   rebuilt, levels, faults, record
   fail slew/func/SS: 6 pins over; worst wire11063/A 0.3315 ns (at most 0.32)
   fail rule/M4.S.2: 58 of 'Min. horizontal spacing between M4 : 40nm' ...

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sign-off
     - full-7 (release 1.0)
     - full-9
   * - Setup WNS at SS, TT, FF
     - +16.1, +128.7, +162.9 ps
     - +12.4, +127.3, +166.4 ps
   * - Hold WNS at SS, TT, FF
     - +15.9, +7.9, -0.05 ps
     - +24.3, +15.8, +7.5 ps
   * - Hold WNS in shift mode at FF
     - -0.05 ps
     - +7.5 ps
   * - Latest port register after the mean at SS
     - 66.8 ps, 1 register over
     - 38.7 ps, none over
   * - Register clock slew at TT
     - 40.5 ps
     - 50.8 ps
   * - Slew misses at SS, TT, FF
     - 216, not recorded, 15
     - 6, 7, 13
   * - Capacitance misses
     - 1
     - none
   * - IR drop, VDD
     - 2.22%
     - 2.22%
   * - DRC
     - M4.S.2 58
     - M4.S.2 58
   * - Wire length, cell area
     - 781,887 um, 9,577 um2
     - 781,945 um, 9,589 um2

The worst setup path at SS runs from ``u_tag_pipe.s1_request[110]`` to ``u_pfctl.loaded_rrpv[3]``, and at
FF from ``l2_fill_valid`` to the enable of fill input slice 0's clock gate (+166.4 ps). The worst hold path
at FF runs from ``u_tag_pipe.g_copy[0].copy_address[0]`` to bank 9's address pin, and at SS from
``l2_fill_data[502]`` into fill input slice 7 (+24.3 ps). ``runs/layout.png`` is full-9's final database.

What failed or went unchecked
-----------------------------

The slew misses stand, as above. The run was not one ``make signoff`` from an empty build folder at a single
commit: its stages up to the route were made before the later stages changed, and the first route attempt
was lost to memory. Stage times, each measured once on a loaded machine, were 35 minutes to the global route
(beside another run's route), 40 minutes of detailed routing, 3 minutes of route check, 5 minutes of ECO, 6
of the final stage, 11 of sign-off and about 25 of the project's scripts. The deck's drc ran on 84 of the
416 windows, so spacing misses elsewhere were not seen by it, though the routing check read the whole die.
