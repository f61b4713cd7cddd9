full-15: release run of 1.1
===========================

full-15 took the RTL of commit 725f631 through ``make signoff`` from an empty build folder at commit 586621f,
in a fresh clone beside the project's lock, on 8 threads and 12 for the router. It is full-14's flow with
one change in the slew stage. Its checkout moved forward to commit b63cc61 during the global route stage,
before any step that reads the new files. That commit changes ``flow/reports.mk`` (the violation picture's
report lookup) and run records only, so no stage input differs from 586621f, and the project's scripts
after sign-off ran at b63cc61.

Sign-off gives ``SIGNOFF OPEN (not signed off)`` with 27 checks passing and the DRC item open on its
``tool:`` row, the verdict of full-12. It is the release run of 1.1.

Slew stage
----------

Up to the route stage, full-15 gave the same figures as full-14, since no input of those stages changed.
The slew stage now takes every load of a driver whose own output is over its target, and places a macro's
load at its pin. It split 11 nets with 11 buffers, against full-14's 5. The six new splits are all hold buffers into
data bank write data pins, five of them into bank 8 and ``hold12113`` into bank 13.

.. code-block:: text

   slew: route has 6 slew misses
   slew: 11 nets with loads over 288.0 ps, 2 loads left for their setup slack
   slew: net11839 split, 1 loads to slew_split_0 at (59.0, 6.9) um
   slew: net11696 split, 1 loads to slew_split_1 at (59.2, 6.3) um
   slew: 11 buffers added, the wires of 63863 nets taken off

``input375/A``, an input buffer behind the port's hold cell ``hold20394``, stays over the target since a
buffer would cost its setup slack. It is counted twice in the line above, once as a load and once as the
load of ``hold20394/Y``, which is over the target too.

The second route converged as the first did, and the reroute stage's check left its one marker at bank 3's
read data pin to sign-off. The ECO's extraction read no slew or capacitance miss, and 5 Vt swaps took
setup at SS from -18.5 ps to +1.8 ps by its own extraction.

.. code-block:: text

   reroute: 0 shorts and spacing markers between two nets, 1 between a pin and a supply inside an SRAM, 1014 other markers left
   eco: routed in slow: setup WNS -18.5 ps, TNS -23.8 ps, hold WNS 31.6 ps, TNS 0.0 ps
   eco: routed: 0 slew and 0 capacitance misses
   eco: repaired in slow: setup WNS 1.8 ps, TNS 0.0 ps, hold WNS 31.6 ps, TNS 0.0 ps
   eco: 5 cells swapped (1 for hold, 4 for setup, 0 for slew), no cell added or moved, every wire kept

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
   * - full-12, route stage
     - 18,097
     - 2,464
     - 1,767
     - 10
     - 0
     -
     -
   * - full-12, slew stage
     - 18,013
     - 2,583
     - 1,751
     - 14
     - 0
     -
     -
   * - full-15, route stage
     - 18,111
     - 2,488
     - 1,765
     - 15
     - 2
     - 2
     - 0
   * - full-15, slew stage
     - 17,910
     - 2,653
     - 1,764
     - 14
     - 1
     - 1
     - 0

Sign-off
--------

.. code-block:: text

   slew/func/SS pass 0 pins over; worst _62679_/A1 0.2897 ns (at most 0.32)
   capacitance/func/SS pass 0 pins over; worst _57604_/Y 18.27 fF (at most 23.04)
   port_skew/func/SS/clk pass 0.03697 ns (at most 0.04445), u_fill.g_input_slice[5].slice_data[62]$_DFF_P_/CLK at 0.4046, mean 0.3677
   rule/M4.S.2 fail 58 of 'Min. horizontal spacing between M4 : 40nm' ... stock blocks have none
   SIGNOFF OPEN tl1 (not signed off): 27 passed; open: drc

The DRC item's row was tried again in this run, as every ``tool:`` row is, and gave the same 58 markers of
M4.S.2 inside the data banks' SRAM abstracts. ``make check-macro-pin-gaps`` matched each of them to a pin
gap of the abstract and failed on its planted marker as it should.

Before and after
----------------

The table sets full-15 against full-12, the last run with the same verdict and no spare cells. Figures are
sign-off's unless a row names the physical report. Where full-12's figure was not kept, the cell says so.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - full-12
     - full-15
   * - Setup WNS, func, at SS, TT, FF
     - +11.3, +130.1, +169.7 ps
     - +22.6, +119.1, +158.6 ps
   * - Setup WNS, shift, at SS
     - not kept
     - +1,892.2 ps
   * - Hold WNS at SS, TT, FF, func and shift alike
     - +26.2, +15.6, +8.2 ps
     - +20.4, +15.8, +7.9 ps
   * - Worst slew at SS, and pins over
     - 313.0 ps on a hold buffer's output, none over
     - 289.7 ps on ``_62679_/A1``, none over
   * - Worst capacitance at SS
     - 21.93 fF against 23.04 fF
     - 18.27 fF on ``_57604_/Y`` against 23.04 fF
   * - Latest port register after the mean at SS
     - 38.0 ps (fill input slice 5)
     - 37.0 ps (fill input slice 5)
   * - Register clock slew at TT, worst
     - 50.2 ps
     - 51.1 ps on ``u_xbar.tex_valid``
   * - SRAM clock-pin slew at TT, physical report
     - 19.5 to 21.2 ps
     - 19.5 to 21.2 ps
   * - Static IR drop, VDD and VSS
     - 2.22% (14.0 mV), VSS not kept
     - 2.22% (14.0 mV), 1.64% (10.3 mV)
   * - Power at SS in the workload
     - 159.1 mW
     - 159.4 mW
   * - Cells after the tree and repair, physical report
     - 62,174 logic cells, no spare cells, fill not kept
     - 62,856 logic cells, 1,120 spare cells and their ties, 115,031 fillers and decaps, 2,678 taps
   * - Cell area
     - 9,590.5 um2
     - 9,780.1 um2, 124.1 um2 of it spare cells and their ties
   * - Wire length
     - 781,810 um
     - 788,089 um
   * - Router violations
     - 0 after pass 4 in both routes
     - 0 after pass 6 in both routes (table above)
   * - DRC, LVS
     - 58 M4.S.2 on the ``tool:`` row, LVS clean
     - 58 M4.S.2 on the ``tool:`` row, LVS clean

Wall time
---------

``make signoff`` took 2 hours 20 minutes 39 seconds, 1 hour 58 minutes of it to the GDS. Its first hour
shared the machine with full-14's sign-off and scripts and a CI rehearsal, so its placement and global
route stages took longer than full-14's.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Step
     - Ended at
     - Minutes
   * - Synthesis and floorplan (from 22:53)
     - 22:55
     - 2
   * - Placement
     - 23:03
     - 8
   * - Clock tree
     - 23:09
     - 6
   * - Global route
     - 23:17
     - 8
   * - Detailed route
     - 23:58
     - 41
   * - Slew stage, extraction and second route
     - 00:42
     - 44
   * - Reroute check, ECO, final
     - 00:51
     - 9
   * - Sign-off
     - 01:01
     - 10
   * - Project scripts before the hand-off
     - 01:10
     - 9
   * - ``make handoff``, both timing models checked at SS and FF
     - 01:13
     - 4
   * - Fault cases of the hand-off and the pictures
     - 01:14
     - 1

Project scripts
---------------

All 17 steps of ``scripts/signoff_run.sh`` passed: the flow, sign-off, the macro pin gaps, the ECO's
fault case, scan shift, the four-state simulation, the physical report, bank slack, the hand-off and the
pictures, each fault case failing on its bad input as it should. ``make check-floorplan`` on full-15's
placed database, run after the release run, held every target, the spare groups among them.

.. code-block:: text

   ok   all 10355 scan flip-flops outside the spare groups are on a chain
   ok   32 spare groups, 992 spare cells, farthest logic cell 25.8 um from a group (limit 30 um)
   signoff-run: handoff passed at 01:13:22
   signoff-run: 17 passed, 0 failed

Not checked
-----------

The DRC item stays open on its ``tool:`` row, so the block is not signed off. Hold at FF is +7.9 ps, the
thinnest margin of the run. The shift mode's setup figure of full-12 was not kept, so its row has no
comparison. CI does not run the scripts that need a final database, so a fault in them shows only in a
run like this one.
