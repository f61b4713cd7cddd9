speed-8 to speed-10: the repaired slew stage through sign-off
=============================================================

These three runs take speed-7's route of commit 2d3ec9b through the slew stage and every later stage to a
sign-off run, to measure the repairs for the seven items that sign-off of 2d3ec9b's final database failed.
Each run starts from the same route database, which the route stage wrote at 2d3ec9b. The clock tree stage
was run again with commit 823678a's ``flow/clock.tcl`` and wrote a database byte for byte equal to the old
one, so the global route and route stages were kept. Every stage ran on 8 threads, and the detailed router
on 12.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Run
     - Commit
     - What it ran
   * - speed-8
     - 455ab00
     - The committed slew stage, with late port registers moved up the clock tree, then the reroute check,
       recovery, swap ECO and final stages
   * - speed-9
     - c5421eb
     - As speed-8, with the slew stage taking every load over half the target on the nets it splits
   * - speed-10
     - 60cbe4d
     - speed-9's recovered database, with the ECO stage repairing by the resizer and routing the changed
       nets again

Cause and fix
-------------

Port window. ``u_xbar.g_slice[6].slice_words[28]`` is the last register of scan chain 13, so its output to
``scan_out[13]`` makes it a port register. It arrived 44.0 ps after the mean at SS on the route, behind
crossbar slice 6's gate, which takes its clock through a delay buffer. The slew stage now moves the clock pin
of a port register that is later than the window onto the net above its leaf buffer, one stage earlier,
unless its data input has less setup slack than it would lose. The register's data comes from its SRAM with
337.4 ps of setup slack, and it stands 3 um from its old leaf buffer, whose input net it joined. In speed-8 sign-off read
no port register outside the window, the latest at 38.5 ps after the mean.

.. code-block:: text

   clock: u_xbar.g_slice\[6\].slice_words\[28\]$_DFF_P_ 44.0 ps after the mean, clock pin moved from
     clknet_3_3_0_u_xbar.g_slice\[6\].slice_clk to clknet_0_u_xbar.g_slice\[6\].slice_clk

Signal slew. speed-8's stage buffered every load over the 320 ps limit and left 14 pins over it after the
new route, up to 407.4 ps. Ten of them were on ``net10829``, whose BUFx5 drove 16 loads 40 to 110 um away.
The stage had split off the 7 loads over its 288 ps target, and the 9 left on the driver went from 173.6 to
283.0 ps on the route to 326.4 to 407.4 ps on the new route, with the new buffer's input at 327.3 ps. Two more
were the hold cells that drive ``wd_in[5]`` and ``wd_in[29]`` of bank 13's SRAM, which read 382 and 399 ps at
their outputs. The SRAM pins, which have no limit, read under 320 ps, so the stage had left them for their
setup slack. speed-9's stage takes every other load
of a split net over half the target as well, and counts the driver's slew when it leaves a load. It took
890 more loads and added 177 buffers against 149, and left 3 pins over the limit after the new route.

Setup. The swap ECO could not recover what the slew stage's buffers and the recovery left. speed-8's ECO
ended at -64.7 ps at SS, through the crossbar's lane selects, where ``u_xbar.line_lane_mask[2]`` drives a
NAND2x2 whose 130 ps and two slew buffers of up to 125 ps lie on the path, and speed-9's at -53.2 ps on the
same path. The reroute ECO (``ECO_MOVES = reroute``) adds buffers and resizes cells on the extracted wires
and routes the changed nets again. In speed-10 it added 72 cells and resized 89 on speed-9's recovered
database and read -23.7 ps at SS before its route. Its first run, on speed-8's database, stopped on DPL-0050,
since its filler list had no RVT filler once the recovery had made cells RVT, and commit 60cbe4d adds them.
speed-10's route did not end, so the flow keeps the swap ECO (commit 21d87b0).

Results
-------

The slew stage's figures are its own, on the new route that it extracted, with the constraints read again
over the wires. The ECO figures are the ECO stage's. The sign-off figures are ``signoff run``'s on each final
database, and the ``tl1_1250`` rows of ``runs/signoff.csv`` are speed-9's, recorded by that run.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure, SS unless named
     - speed-8
     - speed-9
     - speed-10
   * - Slew stage, buffers added
     - 149
     - 177
     - (speed-9's)
   * - Slew stage, setup after the new route
     - -135.9 ps, TNS -3,750.2 ps
     - -128.3 ps, TNS -3,194.2 ps
     - (speed-9's)
   * - Slew stage, hold at FF after the new route
     - +9.7 ps
     - +7.7 ps
     - (speed-9's)
   * - Slew stage, pins over 320 ps after the new route
     - 14
     - 3
     - (speed-9's)
   * - ECO stage, setup at its end
     - -64.7 ps, TNS -785.3 ps (swaps)
     - -53.2 ps, TNS -752.8 ps (swaps)
     - -23.7 ps, TNS -119.0 ps, before its route
   * - Sign-off, setup
     - -64.7 ps on 58 endpoints, TNS -797.4 ps
     - -53.2 ps on 60 endpoints, TNS -768.6 ps
     - not reached
   * - Sign-off, hold at FF
     - +10.2 ps
     - +10.4 ps
     - not reached
   * - Sign-off, signal slew over 320 ps
     - 9 pins, up to 393.0 ps (4 at TT and FF)
     - 3 pins, up to 416.7 ps (1 at TT and FF)
     - not reached
   * - Sign-off, register clock pin slew at TT
     - 47.4 ps
     - 56.0 ps
     - not reached
   * - Sign-off, port register farthest from the mean
     - 38.5 ps
     - 37.9 ps
     - not reached
   * - Sign-off, DRC M4.S.2 markers
     - 66, all matched by the stand-in
     - 66, all matched by the stand-in
     - not reached
   * - Sign-off, leakage
     - 3.54 mW
     - 3.46 mW
     - not reached

.. code-block:: text

   speed-9  slew: 890 more loads over 144.0 ps taken from the same nets
   speed-9  slew: new route has 3 slew and 0 capacitance misses
   speed-9  fail setup/func/SS: -0.053224 ns (at least 0), u_xbar.line_lane_mask[2]$_DFF_P_/QN to
              u_xbar.tex_data[82]$_SDFF_PP0_/D; 60 of 22863 endpoints miss, by 0.7686 ns in all
   speed-9  fail slew/func/SS: 3 pins over; worst u_xbar.g_slice[13].slice_words[51]$_DFF_P_/SI 0.4167 ns
   speed-10 eco: repaired in slow: setup WNS -23.7 ps, TNS -119.0 ps, hold WNS 32.3 ps, TNS 0.0 ps
   speed-10 eco: 72 cells added, 0 removed, 89 resized, 0 moved, 368 nets to route again

What failed or was not checked
------------------------------

- Setup at SS is not met in speed-8 or speed-9, and signal slew is not met on 3 pins at SS and 1 at TT and FF
  in speed-9, in both modes. Both items are on the pending list with speed-9's figures.
- speed-10's ECO stage did not finish its detailed route. Its first pass left 3,700 violations and its second
  1,014, and in its third the router stopped on DRT-1231, since the scan-enable pin of
  ``u_tag_pipe.u_queue.g_entry[0].stored_word_sel[17]`` had no access point. The flow's detail step then
  started a second route with that net taken off, and it was stopped there for lack of time. Its setup after
  the route and at sign-off is not known.
- The pins left over the slew limit lie on nets that the slew stage did not split, such as the scan path
  from ``u_xbar.g_slice[14].slice_words[61]`` into ``u_xbar.g_slice[13].slice_words[51]``, whose input
  read 416.7 ps at SS in speed-9. The resizer in speed-10's ECO stage left them, 3 pins before its repair
  and 3 after by the stage's own count, and why it did not buffer them was not traced. A second split on the
  new route, or a split of the extracted misses inside the ECO, is not in the flow.
- speed-8's first ECO stage was stopped by hand to free memory for speed-9's detailed route, and ran again
  with the same figures. speed-10's first ECO stage ran on speed-8's recovered database, to -23.5 ps by its
  own estimate, and stopped on DPL-0050. Its second, on speed-9's recovered database, was killed for memory in
  its detailed route beside a CI rehearsal and speed-9's sign-off, and the third ran alone until it was
  stopped in its detailed route.
- The clock tree stage ran again with commit 823678a's change to ``flow/clock.tcl`` and wrote a database
  equal byte for byte to the one of 2d3ec9b. Its files were given back their earlier dates, so that make kept
  the global route and route stages that 2d3ec9b's flow had made from it.
- ``make signoff``'s other steps (hand-off, scan shift, four-state and the rest) were not run on these
  databases. ``make check-macro-pin-gaps`` matched all 66 DRC markers of speed-8's and of speed-9's sign-off.
- The clock tree stage still lists every scan flip-flop as a port register, as speed-7 noted.
