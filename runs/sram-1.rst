sram-1: a buffer site beside each SRAM clock pin
================================================

full-7's physical report read the data banks' clock pins at 74.3 to 85.6 ps of slew at TT, against the
60 ps target. Each bank's clock pin sits at the outer end of its pair channel (``clk`` at y 41.664 um of
the 42 um abstract, in the orientations that the plan fixes), while its BUFx12 stood at the band's edge,
46 to 49 um away, because the pair channels hold no rows. The router lays that run on M3, about 1.5 kOhm
into the 25 fF pin, and the extraction rules give M3 one resistance at any width. sign-off's clock slew
item judges only the register clock pins, so it did not show this.

Fix
---

The floorplan reserves two rows at each end of each pair channel, between the halos, with a tap in the
middle of each row, and a few sites east of each tag way in its clock pin's row, all under hard blockages.
``buffer_macro_clocks`` places each SRAM clock buffer in the reserved site nearest its pin, fixed. A buffer
more than 20 um from every leaf driver takes its clock from a feed buffer at the band's edge, which the two
banks of a channel share, and a register more than 80 um from its clock driver gets a leaf buffer of its
own (``u_xbar.tex_valid`` stood 124.8 um from its branch driver on this placement). ``check_floorplan``
now fails on any cell in a pin channel other than a tap or an SRAM clock buffer.

Runs
----

The probe ran floorplan, placement, the tree and global route at 4 threads in a worktree from full-7's
synthesis, first without the feed buffers (v1), then with them (v2). A probe route of only the 20 SRAM
clock nets was extracted at TT. full-8 then made the same stages at commit f4a4a81 by ``make`` on 8 threads
from an empty build folder, with slew repair at global route added, and its placement and tree gave the
same figures.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - By estimate unless named
     - full-7
     - sram-1 v2
     - full-8
   * - SRAM clock pin slew at TT
     - 88.0 ps after the tree, 74.3 to 85.6 ps routed
     - 19.8 to 20.2 ps, 19.5 to 21.1 ps on the probe route
     - not measured
   * - Buffer to pin
     - 46.3 to 48.7 um
     - 2.5 to 3.4 um
     - same sites
   * - Worst register clock slew at TT after the tree
     - 33.7 ps
     - 47.8 ps
     - not measured
   * - ``clk`` arrival spread at SS after the tree
     - 52.3 ps
     - 65.6 ps
     - not measured
   * - Tree, setup WNS at SS and hold WNS at FF
     - -2.3 ps, +11.0 ps
     - +0.2 ps, +7.0 ps
     - +0.2 ps, +7.0 ps
   * - Global route after repair, setup WNS and TNS at SS, hold WNS at FF
     - -9.6 ps, -25.7 ps, +7.9 ps
     - -0.8 ps, -1.2 ps, +9.9 ps
     - -0.9 ps, -1.7 ps, +9.1 ps

full-8's global route stage found 184 slew and 4 capacitance misses with its 25% and 10% margins and
inserted 318 buffers before timing repair.

What was not checked
--------------------

No route or sign-off has run with the reserved sites. The ``clk`` spread after the tree is 13 ps wider
than full-7's, from the tree that the builder made on the new placement. The SRAM clocks of banks 0 to 5
and 8 to 13 arrive 71 to 84 ps after nearby registers at SS through the feed stage, against -57 to
+112 ps in full-7, and their effect on the bank paths was judged only by placement estimates.
