Bank read-path slack
====================

``scripts/bank_slack.tcl`` (``make bank-slack``) reports, for each of the 16 data banks, the worst setup
slack at SS of the paths into its address pins (from the issue register copies) and of the paths out of its
read data (into the line register). The table below is the script's output on the final database of run
full-7 (RTL 725f631, flow 9248d06), the database of release 1.0, with that run's extracted parasitics and
propagated clocks. The figures rest on the macro's typical-only view with its 10% derate, so they are
estimates. The worst address path is bank 7's at +193.4 ps and the worst read path bank 15's at +394.3 ps.
The block is not signed off (``README.rst``), so the table comes from its best routed database.

.. Worst setup slack at SS of each data bank on tl1_final.odb, parasitics from build/tl1/final/tl1_final.spef, propagated clocks

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Bank
     - Address path slack (ps)
     - Read path slack (ps)
   * - 0
     - 328.2
     - 448.7
   * - 1
     - 327.5
     - 464.0
   * - 2
     - 234.6
     - 479.4
   * - 3
     - 360.3
     - 483.1
   * - 4
     - 461.4
     - 480.7
   * - 5
     - 353.7
     - 601.5
   * - 6
     - 222.6
     - 578.6
   * - 7
     - 193.4
     - 599.5
   * - 8
     - 332.1
     - 532.3
   * - 9
     - 335.9
     - 541.3
   * - 10
     - 265.0
     - 447.0
   * - 11
     - 272.3
     - 444.0
   * - 12
     - 481.8
     - 424.9
   * - 13
     - 479.6
     - 429.8
   * - 14
     - 446.4
     - 395.3
   * - 15
     - 446.3
     - 394.3
