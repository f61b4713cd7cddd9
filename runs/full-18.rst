full-18: release run of 2.0
===========================

full-18 is one ``make signoff`` from an empty build folder, in a fresh clone of commit d125c42, on 8 threads
for the flow and 12 for its router, alone on the machine but for a light load. It built ``tl1`` from
release 2.0's RTL with the needed-bank mask, the gated data bank clocks, the sliced line register and the
leakage recovery, signed it off with ``--record``, and ran the project's scripts, the hand-off and the
pictures on its final database.

Cause and fix
-------------

spin-1, the trial layout of the same RTL, failed sign-off on four items (*spin-1: the first layout of
release 2.0's RTL*). Probes on spin-1's databases found the cause of three of them, and commit d125c42 fixed
each in the flow before this run.

``u_xbar.tex_valid`` sat 80.2 ps from the port registers' mean at SS. Its leaf buffer stands 115 um from its
branch buffer, and the clock stage moves such a lone leaf up the tree. On spin-1 the same leaf also clocked
two spare flip-flops and the feed buffer of data banks 14 and 15, so the move was skipped. The clock stage
now counts neither spares nor dummy loads against the move, and hangs no SRAM clock feed on a leaf that
clocks a lone port register.

.. code-block:: text

   clock: u_xbar.tex_valid$_SDFF_PP0_ 43.6 ps after the mean, its leaf buffer moved from clknet_5_7_0_clk_regs to clknet_3_1_0_clk_regs

Fill input slice 0's clock pins reached 78.9 ps of slew at TT. The tree builder's H-tree for the slice's
gated clock left four leaf buffers 52 to 73 um from their registers. The clock stage now moves a leaf buffer
whose registers' centre lies more than 40 um away onto that centre, before the SRAM clocks are hung.

.. code-block:: text

   clock: clkbuf_3_5_0_u_fill.g_input_slice\[0\].slice_clk moved 51.9 um onto the centre of its 9 sinks
   cts: 5 leaf buffers farther than 40 um from their sinks moved onto them

17 test-enable pins stood up to 329.4 ps at FF against 320 ps. The scan-enable net that feeds the crossbar's
slice gates has 83 loads. It read 268.0 ps at FF on spin-1's route, under the slew stage's target of 288 ps,
and 330.1 ps after the slew stage routed the block again, before any threshold swap. The recovery had not
caused it. The slew stage now holds a net of 32 loads or more to 240 ps, which on spin-1's route adds 16
scan-enable nets to its list. The recovery's slew check now also reaches the output nets of the logic cells
that a swapped cell drives, and on spin-1's reroute database it then refused the ``BUFx24`` buffers of that
tree that it had swapped before.

.. code-block:: text

   slew: net11056 with 83 loads held to 240.0 ps
   slew: 56 nets with loads over 288.0 ps, or over 240.0 ps on nets of 32 loads or more, 2 loads left for their setup slack

The fourth item, setup at SS 0.9 ps short on an input path behind a hold delay cell, had no fix of its own.
spin-1 kept its first global route, with hold misses that the global route stage now repairs, so its paths
are not those of this run.

Leakage recovery
----------------

The recovery stage swapped 44,055 of 47,427 candidates in 17 minutes, 3,571 from SLVT to LVT and 40,484
from LVT to RVT, and refused 3,372. The guard was 35 ps at SS on sign-off's timer, 36.5 ps on the stage's
with the offset of -1.5 ps carried, and no swapped cell's path came out under it. It left the 64 cells of
the slew stage alone, against 43 in spin-1, since the slew stage now also split 21 nets of 32 loads or more.

.. code-block:: text

   candidates 47427, swapped 44055 (SL to L 3571, L to R 40484; 4 on no constrained path), refused 3372
     (guard before_swap 273, guard after_swap 2421, guard input_driver 662, slew after_swap 16)
   leakage at SS by the stage's power report: standard cells 1.2116 mW before, 0.6367 mW after
   worst setup slack through a swapped cell 36.5 ps on the stage's timer, 35.0 ps as sign-off's estimate

The ECO then swapped 5 cells, 3 for hold and 2 for setup, and none for slew. ``make recover-offset`` measured
the flow's timer against sign-off's on the final database. Over the 500 worst endpoints at SS the offset ran
from 0.00 to +1.87 ps, so the carried -1.5 ps was on the safe side.

.. code-block:: text

   recover offset in slow: 500 worst sign-off endpoints of 23501, sign-off 16.6 to 47.7 ps,
     offset least -0.00 ps, median 0.00 ps, most 1.87 ps; worst setup sign-off 16.6 ps, flow 16.4 ps

The ECO's own timer read the recovered database at -4.0 ps of setup at SS, where the recovery stage's last
timing of the same database read +10.6 ps and sign-off later +16.6 ps, and its two setup swaps answer that
reading. The ECO reads the constraints before the extracted wires, which the recovery stage's comment names
as worth up to 21 ps on port paths in full-16. The difference was not traced further in this run.

Results
-------

Sign-off ran with ``--record`` and gave ``SIGNOFF OPEN tl1 (not signed off): 27 passed; open: drc; not
applicable: frozen, antenna, rebuilt, levels, faults, record``. Slack, clocks and electrical pass in both
modes at every corner, and the power goal of 140 mW passes with 134.1 mW. The DRC item's only failing row is
M4.S.2 with the same 58 markers inside the SRAM abstract, and ``make check-macro-pin-gaps`` matched all 58.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure, sign-off unless named
     - Release 1.2, ``tl1_eco1`` in full-16
     - Release 2.0, full-18
   * - Power at SS, ``power_mw``
     - 159.4 mW
     - 134.1 mW
   * - of which the fixed macro allowance
     - 68.0 mW
     - 68.0 mW
   * - of which the macros' views, their clock energy
     - 63.9 mW, 3.02 mW internal per macro
     - 42.3 mW, 1.66 to 1.72 mW internal per data bank and 3.02 mW per tag macro
   * - of which standard cells
     - 27.5 mW (crossbar 11.0, clock 6.8)
     - 23.8 mW (crossbar 7.7, clock 6.7)
   * - Internal, switching, leakage
     - 75.1, 12.5, 3.8 mW
     - 52.5, 10.3, 3.2 mW
   * - Clock, sequential, combinational (cells)
     - 6.8, 8.4, 12.3 mW
     - 6.7, 7.8, 9.3 mW
   * - Cell leakage at SS
     - 1.23 mW
     - 0.66 mW
   * - Setup at SS, TT, FF
     - +5.4, +119.1, +158.5 ps
     - +16.6, +122.9, +172.3 ps
   * - Worst setup path at SS
     - ``u_stride.sum_offset[1]`` to ``candidate_line[31]``
     - ``u_pfctl.use_held`` to ``u_tag_pipe.s2_tags[63]``
   * - Hold at SS, TT, FF
     - +20.1, +15.8, +7.9 ps
     - +15.9, +12.0, +6.8 ps
   * - Worst hold path at FF
     - inside the tag pipeline
     - ``u_pfctl.rrpv[402]`` to a filter entry's scan input
   * - Port registers of ``clk`` from the mean at SS, TT, FF
     - 37.0 ps at SS
     - 24.5, 22.0, 23.4 ps
   * - Register clock-pin slew at TT
     - 51.1 ps
     - 53.2 ps
   * - Worst signal slew at FF
     - met
     - 263.5 ps on a slice gate's test enable, against 320 ps
   * - Static IR drop, VDD and VSS
     - 2.22% (14.0 mV), 1.64%
     - 2.22% (14.0 mV), 1.64%
   * - Threshold mix of logic cells
     - SLVT 6.6%, the rest LVT
     - LVT 37.5%, SLVT 1.0%, RVT 61.4%
   * - Logic cells without spares
     - 62,856
     - 64,763
   * - Wire, vias
     - 789,354 um, 811,073
     - 776,014 um, 820,159
   * - Router markers after the reroute stage
     - 0
     - 0

The data banks' views fell from 3.02 to 1.66 to 1.72 mW of internal power each, since a bank's gated clock
runs only in the cycles that read or write it. The tag macros still draw 3.02 mW each. The crossbar fell by
3.3 mW with the line register's slices, and the recovery saved 0.57 mW of cell leakage by the stage's own
report.

.. image:: layout.png
   :width: 600
   :alt: full-18's final layout, data banks in two rows around the crossbar band, tag macros in the west column

The picture is full-18's final database drawn by ``make pictures``, the same as the README's.

The clock stage hung data banks 14 and 15 on another leaf, since their old one clocks
``u_xbar.tex_valid`` alone among the registers. Their pins now arrive within 5 ps of the registers around them
at SS and FF, where the other data banks arrive 61 to 157 ps after theirs, and their gates' clock pins have the
worst clock slew of the block's flip-flops and gates at TT, 57.5 ps, by the physical report. The 20 SRAM clock
pins see at most 24.0 ps of slew at TT, as in spin-1.

.. code-block:: text

   instance                       driver               clock    near       SS   offset       FF   offset
   g_bank[14].u_data_bank.u_macro ICGx8DC_ASAP7_75t_L  clk       315    359.7     -4.2    216.1     +3.0
   g_bank[15].u_data_bank.u_macro ICGx8DC_ASAP7_75t_L  clk       318    360.1     +1.4    216.5     +5.5
   g_bank[7].u_data_bank.u_macro  ICGx8DC_ASAP7_75t_L  clk       278    510.4   +157.1    326.9   +119.5

Pins and pin orders
-------------------

The hand-off views of full-18 were compared with those written from release 1.2's floorplan, rebuilt from
commit 084aeb3, since full-16's build folder did not survive the move to this machine. The four pin order
files are identical but for the line that names the database that they came from, with 145, 543, 556 and
144 pins on the west, east, south and north edges. The abstracts
``tl1.lef`` have the same size, 251.64 by 159.30 um, and the same 1,388 signal pins, each on the same layer
with the same shapes. Ports, pin places and pin orders are therefore those of release 1.2. ``make handoff``
wrote every view and checked both timing models against the block at SS and FF.

Route markers
-------------

``make route-markers`` sorted the reroute check's 1,038 markers on 301 places against sign-off's 84 DRC
windows, as for full-15. None lies on a supply shape or fill, and 2 lie inside an SRAM outline on M6. 394
markers lie in a window, and the deck found something at 7 of them, on 3 places on M4, each a stock rule
(M4.S.5) that sign-off does not judge. It found nothing at the other 387. 644 markers lie outside every
window and stay unjudged, as in full-15.

.. code-block:: text

   route_markers: 1038 markers, 394 in a window, 644 outside every window (47 in a margin)
   route_markers: deck found something at 7 markers in windows on 3 places, nothing at 387

Wall time
---------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Step
     - From
     - Time
   * - Flow to the GDS, with the recovery stage (17 min)
     - 18:32:32
     - 2 h 35 min 45 s
   * - Sign-off
     - 21:08:17
     - 10 min 55 s
   * - The project's scripts and their faults
     - 21:19:12
     - 22 min 5 s
   * - Hand-off (4 min 30 s), its faults and the pictures
     - 21:41:17
     - 5 min 35 s
   * - Whole ``make signoff``
     - 18:32:32
     - 3 h 14 min 20 s

A CI rehearsal ran at low priority beside the first detailed route. full-16, the release run of 1.2, took
3 h 4 min for two levels, of which 2 h 5 min for ``tl1``'s flow to the GDS.

What failed or went unchecked
-----------------------------

One of the 24 steps of ``scripts/signoff_run.sh`` failed. ``make physical-report-fault`` could not plant
its fault, since it swaps LVT cells to SLVT until 40% of the cells are SLVT, and after the recovery only
24,739 cells were LVT. The fault case now swaps RVT cells too, and run afterwards on full-18's final database
it planted 40.0% SLVT and the physical report failed on it as it should. The release run's own step stays a
miss.

.. code-block:: text

   Error: vt_fault.tcl, 39 vt_fault: swapped 23619 cells, needed 25695
   signoff-run: misses: physical-report-fault
   signoff-run: 23 passed, 1 failed

These were not checked or stay open.

- The DRC item stays open on its ``tool:`` row, with the 58 M4.S.2 markers inside the SRAM abstract, and the
  block is not signed off. The deck ran on 84 of the die's 416 windows.
- 644 of the reroute check's 1,038 markers lie outside every DRC window and are not judged.
- The ECO's timer read setup at SS about 15 ps below the recovery stage's and sign-off's on the same
  database. Its two setup swaps were harmless, but the cause was not traced.
- Hold at FF is +6.8 ps, the thinnest margin of the block.
- The hand-off's model check times the derated block without input drivers, and there two L2 fill inputs
  miss hold at FF, ``l2_fill_data[319]`` by 8.58 ps and ``l2_fill_data[252]`` by 1.66 ps. Sign-off, with
  the SDC's ``BUFx2`` driver on every input, meets hold. The integration guide tells the integrator so.
- The gate-against-``BUFx12`` comparison of the plan's Clock structure was not repeated on full-18.
