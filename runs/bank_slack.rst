Bank read-path slack
====================

``scripts/bank_slack.tcl`` (``make bank-slack``) reports, for each of the 16 data banks, the worst setup
slack at SS of the paths into its address pins (from the issue register copies) and of the paths out of its
read data (into the line register). The table below is the script's output on the final database of run
full-12 (RTL 725f631, flow 9acae60), with that run's extracted parasitics and propagated clocks. The figures
rest on the macro's typical-only view with its 10% derate, so they are estimates. The worst address path is
bank 2's at +325.4 ps and the worst read path bank 8's at +435.0 ps. Each bank's clock buffer stands
beside its pin, and most banks are clocked 59 to 76 ps after the registers around them at SS, which gives
the address paths more time. Release 1.0's table, from full-7, gave +193.4 ps and +394.3 ps. The block is
not signed off (``README.rst``), since the DRC item stays open on its ``tool:`` row.

.. Worst setup slack at SS of each data bank on tl1_final.odb, parasitics from build/tl1/final/tl1_final.spef, propagated clocks

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Bank
     - Address path slack (ps)
     - Read path slack (ps)
   * - 0
     - 429.1
     - 465.9
   * - 1
     - 427.6
     - 470.6
   * - 2
     - 325.4
     - 485.6
   * - 3
     - 331.0
     - 486.0
   * - 4
     - 360.4
     - 473.7
   * - 5
     - 365.0
     - 473.5
   * - 6
     - 353.6
     - 612.5
   * - 7
     - 352.2
     - 616.2
   * - 8
     - 504.4
     - 435.0
   * - 9
     - 550.6
     - 450.9
   * - 10
     - 337.7
     - 455.3
   * - 11
     - 336.6
     - 456.0
   * - 12
     - 439.8
     - 454.7
   * - 13
     - 437.9
     - 456.0
   * - 14
     - 425.6
     - 587.0
   * - 15
     - 424.9
     - 565.8
