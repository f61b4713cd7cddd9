full-4: first routed database and first whole sign-off run
==========================================================

This run took the frozen RTL of commit 23418b4 (the fill input register gated in eight slices) through the
flow of commit 6320665 to a GDS, and through a whole ``signoff run signoff/tl1.toml``. It reused the
synthesis of place-6, whose stamp matched, and ran on 8 threads to the tree and 10 threads from global
route on. Against full-3 it has three changes. The L2 fill control pins sit between column pairs 1 and 2,
at the middle of the bank array. Global routing takes 0.6, 0.5 and 0.3 of M2, M3 and M4 and 0.15 above.
The SRAM clock nets are routed at double width and spacing.

Detailed routing was first started with 20 passes. Its first pass took 43 minutes and left 24,476
violations, 37% fewer than full-3's 38,732. The second pass had done 20% after 13 minutes, a third of the
first pass's pace, so the run was stopped and the router capped at its first pass
(``DETAIL_ROUTE_ITERATIONS = 0``, commit 8e3aa04). To save the 13 minutes of global route and repair, the
capped pass was resumed outside ``make`` from the stage's own checkpoint ``route/tl1_global_route.odb``, with
route.tcl's settings and its steps from the fill on. It gave the same 24,476 violations, so the router
repeats exactly at 10 threads. A clean ``make final`` runs global route and repair again first.

The final stage ran for the first time on a routed database and stopped twice. Its sum of the signal wire
length met a wire length that OpenROAD's Tcl binding gives as an opaque pointer, and ``report_power``
wants a scene when both corners are loaded (STA-0103). Commits 4c3c495 and 6320665 fixed both, and the
third attempt wrote the database, DEF, LEF abstract, netlist, SPEF and GDS in 6 minutes.

.. list-table::
   :header-rows: 1

   * - Stage
     - SS setup WNS / TNS
     - SS hold
     - FF setup
     - FF hold
     - Cells
   * - place, ideal clocks
     - -43.1 / -970 ps
     - +8.0 ps
     -
     -
     - 46,558
   * - tree, before repair
     - -195.2 / -14,814 ps
     - -143.0 ps (worst corner)
     -
     -
     -
   * - tree, repaired
     - -34.3 / -120.4 ps
     - -16.4 ps
     - +117.2 ps
     - -20.1 ps
     - 58,249
   * - global route, before repair
     - -60.0 / -4,830 ps
     - -5.2 ps
     - +121.4 ps
     - -10.2 ps
     -
   * - global route, repaired
     - -46.2 / -1,177 ps
     - +24.8 ps
     - +123.1 ps
     - +12.5 ps
     - 20,947 um2 (55%)
   * - routed, extracted (final stage)
     - -25.7 / -790 ps
     - +20.7 ps
     - +135.8 ps
     - -7.9 ps
     - 58,791
   * - sign-off, func mode
     - -25.7 ps, 65 endpoints
     - met
     - met
     - -10.9 ps, 12 endpoints
     -

Placement lost 56 ps against place-6 on a tag-queue path, from ``read_select`` to ``read_word_sel``
through two long-wire buffers. After global route the worst endpoint was the gating check of fill input
slice 1, whose registers arrived 63 ps before the register mean (``runs/cts-3.rst``). At sign-off the
worst setup path is again the tag-queue path. It ends on a register behind the sideband gate, which the
tree clocks 30 ps early::

   0.4781 ^ u_tag_pipe.u_queue.read_select[15]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
   1.0142 v place6421/Y (BUFx6f_ASAP7_75t_SL)
   1.1984 v clone10871/Y (BUFx8_ASAP7_75t_SL)
   1.2531 ^ u_tag_pipe.read_word_sel[34]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
   1.2780 ^ u_tag_pipe.read_word_sel[34]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   1.2274   data required time
  -0.0257   slack (VIOLATED)

The worst hold path at FF is an L2 fill data input into slice 7 of the fill input register, 10.9 ps short.
The input delay counts from the register nearest the mean arrival, and slice 7's registers are clocked
32 ps after that one. At SS the same path holds by 7.5 ps::

   FF  0.2489 ^ u_pfctl.unused_mark[209]$_SDFFE_PP0P_/CLK (reference pin of the input delay)
   FF  0.2998 v u_fill.g_input_slice[7].slice_data[58]$_DFF_P_/D
   FF  0.2971 ^ u_fill.g_input_slice[7].slice_data[58]$_DFF_P_/CLK
   FF -0.0109   slack (VIOLATED)
   SS  0.0075   slack (MET)

At FF the worst setup path is the gating check of fill input slice 1 from ``l2_fill_valid``, +145.1 ps.
In shift mode the asynchronous reset inputs miss hold into their synchronizers' first stage by up to
45.3 ps at SS, because the shift constraints time them as synchronous inputs.

Detailed routing
----------------

The first pass left these violations (router's report)::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    341      0    456      0     99      0     18      0
   EOL                  0   1216      0    112      0    247      0     22      0      3      0      1
   Metal Spacing       15    459      0    875      0    564      0    180      0     41      0     37
   Recheck             10   2732      0   2002      0   1092      0    488      0    169      0     22
   Short                0    974     31    217     25    547     51    375     38    236     23     14
   eolKeepOut           0   8739      0    415      0   1356      0    159      0     12      0      6

Counted on a 20 um grid, they cover the whole band and the west region, 200 to 900 in each square, and
gather most at the east half of the band (x 160 to 220 um, y 60 to 100 um), where the read data of all
sixteen banks meets the texel output register. No square is free of them, so they come from the density of
M2 and M3 wiring everywhere rather than from a single hot spot. The router laid 817,288 um of signal wire
with 811,236 vias, 11% less wire than full-3.

Results
-------

The whole run gave ``SIGNOFF FAIL``: 21 checks pass, 7 fail and 6 have nothing to judge. It took 34
minutes (``signoff run signoff/tl1.toml -D build=... --record``), and its figures are in
``runs/signoff.csv``. Every failing item has a row in ``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Class
     - Checks
     - Result
   * - Function
     - bench, coverage, mutants, gatesim
     - Pass. Coverage 100% of lines and 99.4% of branches, mutants 30 of 30 and 19 of 20 in control
   * - Logic
     - size, equiv, rtl, structure, crossings
     - Pass. 45,528 cells synthesized
   * - Timing, setup
     - slack
     - Fail at SS in func mode, -25.7 ps on 65 endpoints. Met at TT (+95.8 ps) and FF (+145.1 ps), and in
       shift mode
   * - Timing, hold
     - slack
     - Fail in func mode at FF (-10.9 ps) and TT (-0.4 ps), met at SS (+7.5 ps). Fail in shift mode at every
       corner, worst -45.3 ps at SS on the reset inputs
   * - Timing, clocks
     - clocks
     - Fail. Port registers up to 64.7 ps from the mean at SS (limit 44.5 ps), clock-pin slew 169.6 ps at TT
       (limit 60 ps)
   * - Timing, constraints
     - corners, parasitics, sdc, constrained, exceptions
     - Pass
   * - Electrical
     - electrical
     - Fail. 75 pins over 320 ps of slew at SS, one output 1% over its capacitance, ``scan_in[7]`` unbuffered
   * - Layout
     - placement, macros, grid, routing, power, ir
     - Routing fails (17,030 violations by sign-off's checker, 1,855 shorts). IR drop fails, 21.2 mV on VDD
       (3.36%, limit 3%). Power 159.2 mW at SS, of which 132.3 mW in the SRAM macros. Placement, macros,
       grid and power pass
   * - Decks
     - drc, lvs
     - Fail. DRC 976 markers in 84 sampled windows of 416, LVS 839 shorted net groups
   * - Project
     - lock, goals
     - Pass

The project's own scripts ran on the final database in the run's build folder, each beside its bad input.
All eight steps gave the expected result.

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - Scan shift through all 16 chains (``make scan-shift``)
     - Pass. The swapped-chain fault fails as it should
   * - Four-state reset simulation (``make four-state``)
     - Pass. None of the 12 control outputs is unknown from reset release to cycle 400, while 8 ``scan_out`` bits stay unknown in functional mode. The opened reset fails as it should
   * - Physical report (``make physical-report``)
     - 55% utilization, SLVT 6.5% of cells against 32%. The SLVT fault fails as it should
   * - Bank slack table (``make bank-slack``)
     - Address paths +257.2 to +472.3 ps, read paths +352.7 to +558.2 ps at SS. The cut bank fails as it
       should

The physical report puts the SRAM clock pins' slew at 75.0 to 83.3 ps at TT with the double-width nets,
against 84.7 to 87.6 ps in the estimates of full-2. The banks' clocks arrive up to 114.7 ps after the
registers around them at SS, which the read paths' margin absorbs.

Not run: the timing ECO on the routed database (``make eco``), which would redo detailed routing on every
touched net among 24,476 violations. The router's later passes were not run, so no figure here shows a
clean route. The SRAM macros have typical-only views, so every path through them is an estimate.
