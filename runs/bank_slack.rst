Bank read-path slack
====================

``scripts/bank_slack.tcl`` reports, for each of the 16 data banks, the worst setup slack at SS of the
paths into its address pins (from the issue register copies) and of the paths out of its read data (into
the line register). The figures below come from the placed database of run place-5 at commit 9f2228e,
with ideal clocks and placement estimates of the wires, so they are a first version. They rest on the
macro's typical-only view with its 10% derate, so they are estimates. The table is to be made again from
the routed database with extracted parasitics once routing has run.

.. list-table::
   :header-rows: 1

   * - Bank
     - Address slack (ps)
     - Read data slack (ps)
   * - 0
     - 468.6
     - 508.5
   * - 1
     - 466.3
     - 547.4
   * - 2
     - 588.0
     - 579.1
   * - 3
     - 516.2
     - 580.8
   * - 4
     - 541.1
     - 582.9
   * - 5
     - 539.3
     - 587.6
   * - 6
     - 512.4
     - 581.9
   * - 7
     - 510.3
     - 576.2
   * - 8
     - 564.7
     - 523.8
   * - 9
     - 562.7
     - 544.5
   * - 10
     - 614.1
     - 558.2
   * - 11
     - 589.1
     - 566.6
   * - 12
     - 620.5
     - 580.5
   * - 13
     - 618.5
     - 585.6
   * - 14
     - 532.3
     - 579.5
   * - 15
     - 530.4
     - 573.1

The worst bank is bank 1 on its address path (+466.3 ps) and bank 0 on its read path (+508.5 ps). Banks
0 and 1 and their south neighbours 8 and 9 form the west column pair, nearest the tag pipeline, where the
band is most crowded. None of the banks is near the limit at this stage, so the read path does not bind
the clock at placement. Clock skew at the bank clock pins, which the tree sets, is not in these figures.
