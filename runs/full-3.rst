full-3: detailed routing of full-2 on more threads
==================================================

This run repeated full-2's routing stage on its clock-tree database, on 10 threads in place of 6, to reach
a routed database sooner (``make route BUILD_DIR=build/r4 THREADS=10 DETAIL_ROUTE_ITERATIONS=1``). full-2
itself was stopped at 35% of its first detailed pass to give this run the memory. The lower iteration
setting was meant to stop the router after its first pass. The router takes it as the index of its last
pass, so it went on into a second pass, and the run was stopped there. It gave no routed database.

Global route and its repair gave exactly full-2's figures on the other thread count. Pin access took
6 minutes and the first pass 51 minutes, and left 38,732 violations against full-1's 43,212::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      0      0    566      0    335      0
   EOL                  0   2796      0    633      0    322      0     27
   Metal Spacing       11   1050      0   2240      0    763      0    180
   Recheck              9   2520      0   1904      0    795      0    214
   Short                0   3920    189   1320     40    867     35    195
   eolKeepOut           0  13227      0   2194      0   1816      0    144

.. list-table::
   :header-rows: 1

   * - After the first detailed pass
     - full-1, no padding
     - full-3, padded
   * - Violations
     - 43,212
     - 38,732
   * - M2 end-of-line keep-outs
     - 14,229
     - 13,227
   * - Signal wire length
     - 702,596 um
     - 920,210 um
   * - Vias
     - 846,727
     - 936,991
   * - Time of the pass
     - 58 min on 8 threads
     - 51 min on 10 threads

Padding took only a tenth of the violations away, and they stay on M2 and M3 in both runs, so crowded
cells were not their main cause. The router puts 52% of the wire on M2 and M3 and 11% on M6 and M7. The
report file that would place the violations on the floorplan is written only at the end of detailed
routing, so where they gather has not been seen.

Global route alone, on full-2's clock-tree database, shows where the wiring can go instead. With the
adjustment raised on the lower layers and lowered on the upper ones, the demand on M2 falls by 45% and
on M3 by 28%, the wire length grows by 3.5%, and no layer overflows. The next run routes with these
settings (``ROUTING_ADJUSTMENT`` in ``flow/config.mk``).

.. list-table::
   :header-rows: 1

   * - Global route demand
     - 0.25 on M2 to M7
     - 0.6, 0.5, 0.3 on M2 to M4, 0.15 above
   * - M2
     - 357,096 (47.2%)
     - 195,193 (53.3%)
   * - M3
     - 494,226 (50.1%)
     - 353,566 (54.0%)
   * - M4
     - 305,911 (40.5%)
     - 355,041 (52.5%)
   * - M5 to M7
     - 416,688
     - 714,729
   * - Wire length
     - 1,052,638 um
     - 1,089,501 um
   * - Overflow
     - 0
     - 0

Not run: the rest of detailed routing, the final stage, the GDS, the project's own scripts on a final
database, and a whole ``signoff`` run.
