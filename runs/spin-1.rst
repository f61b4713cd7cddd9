spin-1: the first layout of release 2.0's RTL
=============================================

This run took the RTL of release 2.0, with the needed-bank mask, the gated data bank clocks and the sliced
line register, through the whole flow, and then through the leakage recovery stage and a whole sign-off
run. It is a trial and not the release run. It began as ``make signoff`` at commit 7c0a6fc at eight threads
and ran to the reroute stage with that commit's flow. Its checkout then moved to commit d48804a, and
``make -o build/tl1/reroute/tl1_reroute.odb final`` went on from the reroute database through the new
recovery stage, the ECO and the final stage, followed by ``signoff run`` and the project's scripts.

Cause and fix
-------------

The global route stage's incremental route ended with GRT-0116, as on full-13. The old fallback ended
the incremental route a second time and crashed OpenROAD in ``dbBlockCallBackObj::removeOwner``. The
fallback now routes every net afresh without a second end (commit 7c0a6fc). The fresh route then took
the clock leaf net that feeds data banks 6 and 7 on a longer path, 45 ps later at FF, and left their
write data 28.5 ps short of hold at FF after the repair on the incremental route had passed it.

.. code-block:: text

   groute: incremental route failed (GRT-0116), every net routed afresh
   groute: repaired at fast: setup WNS 158.4 ps, TNS 0.0 ps, hold WNS -28.5 ps, TNS -323.6 ps

The global route stage now repairs hold once more after a fresh route, and routes the new buffers
incrementally (commit 0d724ba). On spin-1's clock tree database that gave +6.5 ps of hold at FF with
setup unchanged, and full-17 repeated the figure. spin-1 itself kept its first global route, so its hold
misses at FF reach the ECO, whose hold swaps may now take a cell from LVT to RVT.

Leakage recovery
----------------

The recovery stage ran on the extracted reroute database in 17 minutes. It swapped 44,165 of 47,790
candidates, 3,591 from SLVT to LVT and 40,574 from LVT to RVT, and refused 3,625. The guard was 35 ps at
SS on sign-off's timer, 36.5 ps on the stage's with the offset of -1.5 ps carried from full-16, and no
swapped cell's path came out under it.

.. code-block:: text

   candidates 47790, swapped 44165 (SL to L 3591, L to R 40574; 4 on no constrained path), refused 3625
     (guard before_swap 407, guard after_swap 2349, guard input_driver 851, slew after_swap 18)
   left alone: physical 118199, dont_touch 928, clock 13461, twin_views 2266, bank_write_hold 1534, slew_stage 43
   leakage at SS by the stage's power report: standard cells 1.2115 mW before, 0.6356 mW after
   worst setup slack through a swapped cell 36.5 ps on the stage's timer, 35.0 ps as sign-off's estimate

The ECO then made 19 swaps, 11 for hold, 7 for setup and 2 for slew. Its first try took the launch clock's
buffers and gates of ``axi_clk`` to RVT for hold, since a path's pins include its clock network, and left
hold at SS 6.6 ps short. The ECO now leaves the clock network out of its swaps (commit c47b40e), and its
second try, from the same recovered database, gave +1.8 ps of setup at SS and +5.0 ps of hold at FF on its
own timer.

``make recover-offset`` then compared the flow's timer with sign-off's on the final database. Over the 500
worst endpoints at SS the offset ran from 0.00 to +0.29 ps, with sign-off at -0.9 ps and the flow at
-1.2 ps, so the carried offset of -1.5 ps was on the safe side by about 1.5 ps.

.. code-block:: text

   recover offset in slow: 500 worst sign-off endpoints of 23501, sign-off -0.9 to 44.9 ps,
     offset least -0.00 ps, median 0.00 ps, most 0.29 ps; worst setup sign-off -0.9 ps, flow -1.2 ps

Results
-------

Sign-off ran on the final database without ``--record``, and gave ``SIGNOFF FAIL tl1 (not signed off): 24
passed; failed: slack, clocks, electrical, record; open: drc``. The record item fails only because the
figures were not written. The power goal of 140 mW passed with 134.3 mW.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2, ``tl1_eco1`` in full-16
     - spin-1
   * - Power at SS, ``power_mw``
     - 159.4 mW
     - 134.3 mW
   * - of which the fixed macro allowance
     - 68.0 mW
     - 68.0 mW
   * - of which the macros' views
     - 63.9 mW (3.02 mW internal per macro)
     - 42.3 mW (1.66 to 1.72 mW internal per data bank)
   * - of which standard cells
     - 27.5 mW (crossbar 11.0, clock 6.8)
     - 24.0 mW (crossbar 7.7, clock 6.7)
   * - Cell leakage at SS
     - 1.23 mW
     - 0.66 mW
   * - Setup WNS at SS, TT, FF
     - +5.4, +119.1, +158.5 ps
     - -0.9, +110.0, +157.0 ps
   * - Hold WNS at SS, TT, FF
     - +20.1, +15.8, +7.9 ps
     - +17.1, +10.1, +5.1 ps
   * - Register clock-pin slew at TT
     - 51.1 ps
     - 78.9 ps on 30 pins over 60 ps
   * - Port registers of ``clk`` from the mean at SS
     - 37.0 ps
     - 80.2 ps at ``u_xbar.tex_valid``
   * - SRAM clock-pin slew at TT
     - 19.5 to 21.2 ps
     - up to 24.0 ps
   * - Static IR drop, VDD
     - 2.22% (14.0 mV)
     - 2.22% (14.0 mV)
   * - Threshold mix of logic cells
     - SLVT 6.6%, the rest LVT
     - LVT 37.7%, SLVT 1.0%, RVT 61.3%
   * - Logic cells without spares
     - 62,856
     - 65,095
   * - Wire
     - 789,354 um
     - 781,910 um

The data banks' views fell from 3.02 to about 1.7 mW each, since a bank's gated clock now runs only in
the cycles that read or write it. The tag macros still draw 3.02 mW each. The crossbar fell by 3.3 mW with
the line register's slices. The leakage recovery saved 0.58 mW at SS by the stage's own report.

.. image:: spin-1.png
   :width: 600
   :alt: spin-1's final layout, logic cells in grey and spare cells in yellow

The picture is spin-1's final database drawn by ``make pictures``.

What failed or went unchecked
-----------------------------

Sign-off failed on four items, each to be fixed before the release run.

- Setup at SS misses by 0.9 ps from ``l2_fill_data[430]`` into fill input slice 6. The input's hold delay
  cell, an ``HB4xp67`` that the hold repair put in, drives 15 fF at 290 ps of slew and takes 197 ps, and the
  slice's gated clock arrives 37 ps before the port budgets' reference. Neither cell was swapped by the
  recovery.
- ``u_xbar.tex_valid``'s register is 80.2 ps from the mean clock arrival at SS, against 44.5 ps. A probe on
  the final database at SS shows its leaf ``clkbuf_leaf_275_clk_regs`` taking 117.5 ps, against 42.5 ps for
  a leaf near the mean, behind a parent that drives 45.7 fF at 51.1 ps of slew.
- 30 flip-flop clock pins of fill input slice 0 reach 78.9 ps of slew at TT, against 60 ps. gate-1 had read
  83 ps at global route with placement estimates. The same probe shows the slice's buffer
  ``clkbuf_3_5_0_u_fill.g_input_slice[0].slice_clk`` driving 10 pins on 19.4 fF, with 21.7 ps of wire delay
  to ``slice_data[61]`` at 77.4 ps of slew at SS.
- 17 test-enable pins of the scan enable tree, among them those of the crossbar's new slice gates, reach
  329.4 ps of slew at FF against 320 ps. The buffer that drives the worst of them, ``wire11056``, is SLVT and
  was not swapped, but the recovery did take other ``BUFx24`` buffers of the tree to RVT, and whether one of
  them lies upstream of these pins was not traced. The recovery judges only a swapped cell's own output
  nets, not the nets one stage further on.

spin-1 kept its first global route, with the write-data hold misses that the new global route stage now
repairs, so its route and hold figures are not those that the flow now gives. Its wall time is not given,
because its slew stage was killed for memory five times beside full-17 and ran again each time. The
hand-off views, the scan shift and the four-state simulation were not run on spin-1.
