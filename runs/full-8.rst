full-8: the reserved SRAM clock sites through sign-off
=======================================================

full-8 is the first whole run with the SRAM clock buffer sites and the slew repair at global route. Its
stages up to the route were made by ``make`` at commit f4a4a81 from an empty build folder, the detailed
route on 12 threads and the rest on 8. Its ECO and final stages ran with the swap ECO of commit c22db24,
which also speeds up the drivers of slew misses, patched into that worktree, and ``make signoff`` judged
the result. The project's scripts after sign-off were stopped after the scan shift, so full-8 has no
physical report, bank slack or hand-off views.

Route and repair
----------------

The detailed route converged in seven passes, as full-7's did.

.. code-block:: text

   pass 0 violations 17881
   pass 1 violations 2456
   pass 2 violations 1745
   pass 3 violations 16
   pass 4 violations 1
   pass 5 violations 1
   pass 6 violations 0

The slew repair at global route left nothing for the ECO. On the extracted route the ECO read 0 slew and
0 capacitance misses, against full-7's 231, so its new slew step made no swap. Hold at FF read +3.1 ps by
the ECO's extraction, on ``l2_fill_data[358]`` into fill input slice 5, and the ECO's 12 hold swaps did not
reach that path, which holds only an input buffer and a hold buffer that are LVT already.

Sign-off
--------

``signoff run`` gave ``SIGNOFF FAIL``, 21 checks passing. The electrical item failed only because its two
pending rows had nothing left to match, since no pin breaks a slew or capacitance limit.

.. code-block:: text

   fail port_skew/func/SS/clk: 0.061593 ns (at most 0.04445), u_fill.g_input_slice[5].slice_data[62]$_DFF_P_/CLK
        at 0.4317, mean 0.3701; 66 of 1561 port registers over
   fail hold/func/FF: -0.00316 ns (at least 0), l2_fill_data[358] to u_fill.g_input_slice[5].slice_data[38]$_DFF_P_/D;
        4 of 22159 endpoints miss
   fail wells: 16 n-wells reach no tap (fill every row)
   fail rules/Metal_Spacing/M4: 1 in routing/violations.txt: VDD and _22329_ at 143.103 96.951 um
   fail rule/M4.S.1: 2 of 'Min. vertical spacing between M4 : 24nm' at (143.10, 96.96) in tl1, (143.10, 96.94) in tl1

Three causes lie behind the five misses.

Fill input slice 5's registers arrive late. The tree builder hung the slice's clock gate behind two delay
buffers of its own, and the gate's three-level tree brought its 64 registers to 61.6 ps after the mean at
SS, where the placement estimate had read 45.0 ps. The same late capture clock costs the input paths into
the slice their hold at FF and TT (+1.7 ps at TT).

The reserved clock sites hold no fill. The hard blockages that keep logic out of the pin channels kept the
global route stage's fill out too, so the n-wells of the 16 bank clock buffers stand apart from their rows'
taps.

The router left one spacing miss. Its count after pass 6 covers only the places that it worked on, and at
(143.10, 96.95) um the end of a wire of net ``_22329_`` sits 18 nm above the corner of a VDD via stack on
M4, overlapping it by 1 nm. Sign-off's routing and drc items both found it.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sign-off
     - full-7
     - full-8
   * - Setup WNS at SS
     - +16.1 ps
     - +24.0 ps
   * - Hold WNS at FF and TT
     - -0.05 ps, +7.9 ps
     - -3.2 ps, +1.7 ps
   * - Port registers outside the window
     - 1 of 1,562, 66.8 ps
     - 66 of 1,561, 61.6 ps
   * - Register clock slew at TT
     - 40.5 ps
     - 58.2 ps (limit 60)
   * - Slew and capacitance misses
     - 216 at SS, 15 at FF, 1 capacitance
     - none
   * - IR drop, VDD
     - 2.22%
     - 2.22%
   * - Routing, LVS
     - pass
     - 1 spacing miss, 16 untapped wells
   * - DRC beyond M4.S.2
     - none
     - 2 markers of M4.S.1 at the same spot

Fixes
-----

Each cause has a fix on ``main``, and full-9 carries the first two from the tree onwards.

* The clock stage moves the clock gate of late port registers onto the input net of its driving buffer,
  and the global route stage puts a delay cell in front of each register that an input reaches within
  30 ps of hold at FF (commit 75a2c86).
* The final stage fills the reserved sites with plain fillers after routing (commit 95f226e). On full-8's
  ECO database it placed 1,044 fillers, and ``signoff run --only lvs`` then passed 7 of 7 items.
* A reroute stage checks the route with the router's own rules in 40 um tiles and routes the nets of
  shorts and spacing markers between two nets again (commit 8f9af4a). On full-8's route the checker gave
  884 markers, of which this miss was the only short or spacing marker between two nets.

What was not checked
--------------------

The reroute stage's second routing was not run on full-8. Sign-off's drc item ran on 84 of the 416
windows, so spacing misses of the router elsewhere on the die were not seen. The 58 M4.S.2 markers in the
SRAM abstracts stand as in full-7, and the retry of drc with signoff 1.6d on full-7's GDS gave the same 58.
