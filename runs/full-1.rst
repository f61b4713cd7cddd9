full-1: first pass from placement to detailed routing
======================================================

This run took the RTL of commit 117c401 through the flow of commit 820d5ff, from synthesis to detailed
routing, in one ``make final`` on 8 threads. It was the first run with ``scan_en`` buffered and with the
SRAM clock pins kept out of the tree builder. Its detailed routing was stopped in its second pass, so it
gave no routed database, GDS or sign-off run.

Placement gave the same timing as place-5, with WNS +9.5 ps and TNS 0 at SS on ideal clocks. The scan
enable, which had driven 10,445 pins from one buffer, was buffered by ``repair_design`` once its case
analysis was lifted for the repair.

The tree was built without the SRAM clock pins, and each pin was then joined to the nearest leaf of
``clk`` that passes no clock gate. No such leaf lies near a data bank's pin, because the pins sit at the
banks' outer corners about 40 um from the band, so the banks hung 28 to 99 um from their leaves. The
physical report on this database measured their clock at 387 to 622 ps at SS against a register mean of
450 ps, with 368 ps of slew at TT on the worst bank and 223 ps on a register that shares its leaf. The
limit on clock-pin slew at TT is 60 ps. The ``axi_clk`` delay chain came out 69 ps long after
legalization.

.. list-table::
   :header-rows: 1

   * - Stage
     - SS setup WNS / TNS
     - SS hold
     - FF setup
     - FF hold
     - Cells
   * - place, ideal clocks
     - +9.5 / 0 ps
     - -1.4 ps
     -
     -
     - 45,990
   * - tree, before repair
     - -97.2 / -1,254 ps
     - -182.4 ps (worst corner)
     -
     -
     -
   * - tree, repaired
     - -7.2 / -21.1 ps
     - +16.1 ps
     - +137.4 ps
     - -3.9 ps
     - 57,535
   * - global route, before repair
     - -91.7 / -8,153 ps
     - +1.7 ps
     - +148.0 ps
     - -24.0 ps
     -
   * - global route, repaired
     - -12.6 / -30.0 ps
     - +32.6 ps
     - +148.0 ps
     - -11.3 ps
     - 20,849 um2 (54%)

Global route had no overflow. Detailed routing took 7 minutes for pin access and 58 minutes for its first
pass, which ended with 43,212 violations, most of them on M2::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   EOL                  0   2920      0    767      0    472      0     49
   Metal Spacing       13   1213      0   2112      0    763      0     98
   Short                0   4685    190   1315     37    996     35    167
   eolKeepOut           0  14229      0   2495      0   2607      0    255

The second pass was at 90% with 21,076 violations after 69 minutes and 28.5 GB, and was stopped to give
the memory to run full-2. The flow placed cells with no padding, so neighbouring cells' M1 pins left the
router too little room on M2. The next run, full-2, pads each cell by one site at detailed placement and two at global placement, gives
each SRAM clock pin its own ``BUFx12`` at the mouth of its pin channel, and caps detailed routing at 20
passes.
