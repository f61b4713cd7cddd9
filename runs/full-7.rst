full-7: the closing run
=======================

full-7 took the RTL of commit 725f631 from an empty build folder to a signed-off check list by ``make``
alone. ``make groute`` and ``make route`` ran at commit e16afd1, and ``make signoff`` at commit 9248d06,
whose changes touch only the timing ECO, the sign-off script and their test case, so every stage up to the
route is that of both commits. Each stage ran on its pinned thread count, 8 for each stage and 12 for the
router. Nothing else shared the machine during the route. The whole sign-off was run again at commit
b7c849c from the same database, with the pending list rewritten for this run, and that run wrote
``runs/signoff.csv``.

.. image:: layout.png
   :width: 600
   :alt: full-7's final database, macros outlined and named, logic cells in grey

Verdict
-------

The recorded sign-off gives ``SIGNOFF OPEN tl1 (not signed off): 24 passed; open: drc, slack, clocks,
electrical``. Routing, LVS and IR drop pass, and setup is met at every corner. Four items fail and are
listed in ``signoff/pending``, which turns them into open items, and the DRC item is open with a ``tool:``
reason. The first sign-off, at commit 9248d06 with full-4's pending list, gave ``SIGNOFF FAIL``, since
full-4's rows for routing, LVS, IR drop and setup no longer had anything to match.

.. code-block:: text

   fail hold/func/FF: -5.3e-05 ns (at least 0), l2_fill_data[171] to u_fill.g_input_slice[2].slice_data[43]$_DFF_P_/D; 1 of 22159 endpoints miss
   fail port_skew/func/SS/clk: 0.066756 ns (at most 0.04445), u_xbar.tex_valid$_SDFF_PP0_/CLK at 0.4171, mean 0.3504; 1 of 1562 port registers over
   fail slew/func/SS: 216 pins over; worst _66896_/A1 0.4648 ns (at most 0.32)
   fail capacitance/func/SS: 1 pins over; worst hold12910/Y 23.09 fF (at most 23.04)
   fail rule/M4.S.2: 58 of 'Min. horizontal spacing between M4 : 40nm' at (169.25, 40.67) in tl1 ... stock blocks have none

Routing
-------

The router converged to no violation after its seventh pass, in 69.9 minutes on 12 threads with a peak
of 29.2 GB. The first pass left 18,379 violations, against 24,476 in full-4 and 23,942 on full-4's
netlist in route-1, since the gates of poor pin access are kept out of synthesis. Antenna repair found no
net to repair, as the kit's LEFs carry no antenna rules. Sign-off found no rule violation, short or open
in the route, and LVS found no short or open.

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - Violations
     - 18,379
     - 2,578
     - 1,639
     - 17
     - 1
     - 1
     - 0

The route stage's ``route/passes.txt`` listed passes 4 to 6 as pass 3, because the router names its later
passes differently. Commit 78271d1 fixes the count, and the table above was read from the route log with
the fixed pattern.

DRC
---

The DRC deck ran on 84 of the die's 416 windows and found 58 markers of one rule, M4.S.2, which sign-off
judges. Each marker is the 24 nm gap between two pins of the kit's ``fakeram_256x64`` abstract on one M4
track, a signal pin at x 0 to 0.024 um (``rd_out[0]``, ``rd_out[4]`` and so on, 35 in each bank) beside a
VDD or VSS rectangle that starts at x 0.048 um. No routing takes part in it, and it occurs in every bank.
Sign-off compares the rule with stock blocks, which do not use this abstract, so the item stays open with a
reason that starts with ``tool:``. ``make check-macro-pin-gaps`` stands in for it. It matched all 58
markers to such gaps, 8 each on banks 3, 6, 9, 10 and 12 and 18 on bank 14, in all four orientations, and
it fails on a planted marker in the channel between banks 8 and 9.

Timing
------

The swap ECO read the route's extracted wires and found setup and hold met in every scene, so it swapped no
cell.

.. code-block:: text

   eco: routed in slow: setup WNS 15.3 ps, TNS 0.0 ps, hold WNS 17.5 ps, TNS 0.0 ps
   eco: routed in fast: setup WNS 156.1 ps, TNS 0.0 ps, hold WNS 5.9 ps, TNS 0.0 ps
   eco: routed: 231 slew and 0 capacitance misses
   eco: 0 cells swapped (0 for hold), no cell added or moved, every wire kept

Sign-off's own extraction agrees on setup (+16.1 ps at SS) but reads the worst fast-corner hold path 6 ps
lower, at -0.05 ps. It runs from ``l2_fill_data[171]`` through its input buffer into fill input slice 2.
The input's delay counts from the clock of its reference register at 192.6 ps, while the slice's gated
clock arrives at 223.0 ps, so the path has no cell that a swap could slow. The ECO's hold margin of 5 ps
did not cover the gap between the two extractions.

The one port register outside its window is ``u_xbar.tex_valid``, 66.8 ps after the mean at SS. Its
clock leaf ``clknet_leaf_275_clk_regs`` also drives the clock buffers of banks 14 and 15, which the flow
hangs on the nearest leaf after the tree is balanced. The extra load delays that leaf and its registers.

Electrical
----------

216 pins exceed the 320 ps slew limit at SS on the extracted wires, and 15 at FF. The worst are scan flops
of the crossbar's line words (SDFHx1, QN) that drive seven loads over 78 um, and hold buffers with 32 um of
wire. The global route stage repairs setup and hold but not slew, so slew was last repaired on placement
estimates, and the swap ECO cannot add buffers. The 15 misses at FF are on ``scan_en``'s enable pins at up
to 335.6 ps. One hold buffer drives 23.09 fF against its 23.04 fF limit.

Project scripts
---------------

``make signoff`` ran the project's scripts after sign-off, and all 13 passed beside their bad inputs. The
scan shift moved a stream through all 16 chains (10,355 scan flip-flops) of the final netlist, the
four-state reset simulation passed, and the hand-off views were written. Each timing model matched the
block on all 2,053 port checks, inputs within 1.0 ps and outputs within 8.0 ps at FF. The model drops the
SDC's derates, so at FF it shows ``l2_fill_data[171]`` with +12.2 ps of input hold where the derated block
has -8.6 ps, as ``doc/integration.rst`` warns. ``make check-macro-pin-gaps`` and its fault case came after
commit 9248d06 and ran apart from ``make signoff`` on this run's database and report.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item, sign-off
     - full-4
     - full-7
   * - Router violations
     - 24,476, stopped after pass 0
     - 0 after pass 6
   * - Routing shorts, LVS shorts
     - 1,855, 839
     - 0, 0
   * - DRC markers judged
     - 976 in 15 rules
     - 58 in M4.S.2, all inside the SRAM abstract
   * - Setup at SS
     - -25.7 ps, 65 endpoints
     - +16.1 ps
   * - Hold at FF, TT, shift
     - -10.9 ps, -0.4 ps, -45.3 ps
     - -0.05 ps (1 endpoint), +7.9 ps, -0.05 ps
   * - Clock pin slew at TT
     - 169.6 ps
     - 40.5 ps
   * - Port registers outside the window
     - 66 of 1,561
     - 1 of 1,562
   * - Slew misses at SS
     - 75, worst 375.3 ps
     - 216, worst 464.8 ps
   * - IR drop, VDD and VSS
     - 3.36%, within
     - 2.22% (14.0 mV), 1.64%
   * - Power at SS
     - 159.2 mW
     - 158.7 mW
   * - Wire, cell area
     - 817,288 um, 9,282 um2
     - 781,887 um, 9,577 um2

Wall time
---------

The clean rebuild took 1 hour 53 minutes of stage time from an empty build folder to the GDS, 2 hours
9 minutes to the end of sign-off, and 2 hours 36 minutes with the project's scripts and the hand-off views
that ``make signoff`` runs after it. The make commands ran one after another as separate commands, and the
minutes between them are not counted.

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - Synthesis and floorplan
     - 2.2
   * - Placement
     - 11.8
   * - Clock tree
     - 11.5
   * - Global route, repair and fill
     - 9.4
   * - Detailed route
     - 69.9
   * - ECO and final views
     - 7.8
   * - Sign-off
     - 16.6
   * - Project scripts and hand-off views
     - 26.4

What failed or went unchecked
-----------------------------

Hold at FF, the port register window, slew and capacitance fail, and the DRC item is open, as above. The DRC
deck ran on a sample of windows, so markers outside them were not seen. The ECO's in-place swaps were
exercised only on the clock tree database with placement estimates, and the run made no swap.

Sign-off's clock slew item judges the register clock pins only. The physical report, on the final SPEF,
reads the data banks' clock pins at 74.3 to 85.6 ps at TT, over the 60 ps target, and the tag ways at
26.1 to 33.3 ps. Each bank's clock buffer stands about 48 um from its pin across a pin channel with no
rows, as cts-4 found.
