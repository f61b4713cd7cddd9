Bank read-path slack
====================

``scripts/bank_slack.tcl`` (``make bank-slack``) reports, for each of the 16 data banks, the worst setup
slack at SS of the paths into its address pins (from the issue register copies) and of the paths out of its
read data (into the line register). The table below is the script's output on the final database of run
full-9 (RTL 725f631, flow 26676ee), with that run's extracted parasitics and propagated clocks. The figures
rest on the macro's typical-only view with its 10% derate, so they are estimates. The worst address path is
bank 2's at +324.7 ps and the worst read path bank 8's at +433.8 ps. Each bank's clock buffer now stands
beside its pin, and most banks are clocked 57 to 75 ps after the registers around them at SS, which gives
the address paths more time. Release 1.0's table, from full-7, gave +193.4 ps
and +394.3 ps. The block is not signed off (``README.rst``), so the table comes from its best routed database.

.. Worst setup slack at SS of each data bank on tl1_final.odb, parasitics from build/tl1/final/tl1_final.spef, propagated clocks

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Bank
     - Address path slack (ps)
     - Read path slack (ps)
   * - 0
     - 429.4
     - 467.2
   * - 1
     - 427.9
     - 473.3
   * - 2
     - 324.7
     - 487.6
   * - 3
     - 330.3
     - 487.9
   * - 4
     - 358.4
     - 475.8
   * - 5
     - 363.0
     - 475.5
   * - 6
     - 351.0
     - 614.2
   * - 7
     - 349.7
     - 617.2
   * - 8
     - 505.6
     - 433.8
   * - 9
     - 550.6
     - 449.9
   * - 10
     - 337.9
     - 455.0
   * - 11
     - 336.9
     - 455.7
   * - 12
     - 441.0
     - 454.7
   * - 13
     - 439.2
     - 456.0
   * - 14
     - 424.0
     - 586.5
   * - 15
     - 423.3
     - 565.9
