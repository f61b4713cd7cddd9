cts-1: first clock tree, stopped in repair
==========================================

The clock tree script was tried on the placement of the first committed RTL (WNS -123.9 ps at placement).
Its first attempt stopped in detailed placement with DPL-0036: the root buffers of the tree were placed
under the clock pins on the north edge, over the north banks, where there are no rows. With
``-obstruction_aware`` on ``clock_tree_synthesis`` and a 60 um limit on the legalizer's displacement, the tree
was built and legalized.

::

   [INFO RSZ-0094] Found 1865 endpoints with setup violations.
          0* |  ... | -272.963 |  -161888.0 |  -125345.1 |   1865 | u_pfctl.u_filter.g_entry\[16\].u_entry_gate.u_cell/ENA

With propagated clocks the worst slack was -273 ps, again at the filter's clock-gate enables. Setup repair
at both corners had not finished its first iteration after 25 minutes, so the run was stopped. The lesson is
the one from placement: the RTL's E3 paths must close first, because repair of a design that misses by a
third of the period does not converge in useful time. Routing, the final report and the GDS were not run.
