full-16: the ECO's wiring against sign-off's windows
====================================================

Release 1.2 (run full-16) builds ``tl1_eco1`` on release 1.1's routed database. Its metal-only ECO adds the
page rule with 46 spare cells and routes 79 nets on M2 to M4. This record answers two questions from full-16's
reports. Did any of the DRC windows that sign-off sampled for ``tl1_eco1`` hold the ECO's new wiring, and what
did the deck find there? Where do the 70 markers of the splice's check lie that a box of their own did not
repeat? It reads reports and databases only. No flow stage, checker or sign-off ran for it.

How to repeat it
----------------

``scripts/route_markers.py`` repeats the method of ``runs/full-15-markers.rst`` from files. It parses a
checker report in either of its two forms, the router's own (``check_1.rpt``) or the splice's listing
(``splice_drc_box.rpt``), and fails on any line that it cannot read. It places each marker in an SRAM outline,
on the supply grid, on a fill or tap cell, or on signal wiring with one net or two. It places each of sign-off's
``windowN.gds`` on one cell of the 26 by 16 grid by the extent of its via shapes, holds each marker to the
windows and to the deck's markers, groups the markers into places (boxes within 50 nm) and prints the class
table and one line per place. A listed marker carries no nets, so the reader takes the nets of the wires,
pins and supply shapes that touch its box on its layer.

For an ECO it also takes the database before the ECO and the ECO's net list. A rewired or new net's whole
wire counts as new, and a tapped net's new wiring is the part that the earlier database lacks. The reader
fails unless that wiring equals the route summary's ``wire added`` and ``vias added``. Run it with
``make route-markers``, which has no database prerequisite and so never starts the flow.

.. code-block:: text

   make route-markers ROUTE_MARKERS_REPORT=$F/tl1/reroute/check_1.rpt ROUTE_MARKERS_DB=$F/tl1/final/tl1_final.odb \
     ROUTE_MARKERS_DRC=$F/signoff/tl1/drc ROUTE_MARKERS_OPTIONS="--log $F/tl1/reroute/reroute.log"

   make route-markers ROUTE_MARKERS_REPORT=$G/tl1_eco1/eco/splice_drc_box.rpt \
     ROUTE_MARKERS_DB=$G/tl1_eco1/final/tl1_final.odb ROUTE_MARKERS_DRC=$G/signoff/tl1_eco1/drc \
     ROUTE_MARKERS_OPTIONS="--before-database $G/tl1/final/tl1_final.odb --eco-nets $G/tl1_eco1/eco/eco_nets.txt \
       --route-summary $G/tl1_eco1/eco/route_summary.txt --earlier-report $G/tl1/reroute/check_1.rpt \
       --earlier-drc $G/signoff/tl1/drc --trace"

Here ``$F`` is full-15's build folder and ``$G`` full-16's. The reader wrote nothing into either. These files
of full-16 were read.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - File
     - What was read from it
   * - ``tl1_eco1/eco/splice_drc_box.rpt``
     - The 70 markers (rule, layer, box)
   * - ``tl1_eco1/eco/scratch/check_0.rpt``
     - The same 70 markers with the checker's nets, to hold the nets that the reader found to them
   * - ``tl1_eco1/eco/eco_nets.txt``, ``route_summary.txt``
     - The 79 changed nets by kind, and the wire and vias that the route added
   * - ``tl1_eco1/final/tl1_final.odb``, ``tl1/final/tl1_final.odb``
     - The wires of both levels, macro outlines, cells, pins and the supply grid
   * - ``tl1/reroute/check_1.rpt``
     - ``tl1``'s 1,015 checker markers, to find the 70 that predate the ECO
   * - ``signoff/tl1_eco1/drc/``, ``signoff/tl1/drc/``
     - The window files, the deck's markers and ``report.json`` of each level
   * - ``signoff/tl1_eco1/routing/tile*.rpt``
     - The 180 raw markers of sign-off's own run of the router's checker

The reader on full-15
---------------------

On full-15's files the reader gives every count of ``runs/full-15-markers.rst``. Its output on full-16's
``tl1`` is the same, but for the file names.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Record
     - Reader
   * - Other markers, after the stage's own sort (0 acted on, 1 left to sign-off)
     - 1,014
     - 1,014
   * - Windows, and their cells
     - 84, the record's list
     - 84, the same file on the same cell
   * - Deck markers inside one window
     - 40,850
     - 40,850
   * - Markers in a window, outside every window, in a margin
     - 366, 648, 44
     - 366, 648, 44
   * - Places, and places in windows where the deck found something
     - 300, 9
     - 300, 9
   * - Markers with a deck finding, and with none, in windows
     - 22, 344
     - 22, 344
   * - SRAM outline, M1, M2, M3, M4, M5 one net
     - 7, 6, 386, 312, 126, 81
     - 7, 6, 386, 312, 126, 81
   * - Two nets on M2 and M3, M4 and M5, M6 and M7
     - 60, 32, 4
     - 17 + 43, 26 + 6, 3 + 1
   * - Clock nets, one signal net, farthest from the 3.99 um grid
     - 54, 918, 53 nm
     - 54, 918, 53 nm

The flagged places, their windows and rules equal the record's open list. Two details of the method had to be
settled to get there. Bank 3's two pin markers end on the macro's outline at x = 131.760 um and do not overlap
it, so a marker that names a macro counts as inside its outline, too. Without that rule the SRAM row has 5 and
the M4 row 128. The record's 246 deck markers in a margin are 200 in a margin and 46 across the edge between
two windows side by side, which the reader counts apart and does not count as inside.

Sign-off's windows over the ECO's wiring
----------------------------------------

``tl1_eco1``'s deck ran on the same 84 grid cells as ``tl1``'s. Seven files carry other numbers, since
``tl1_eco1``'s files 56 to 62 hold ``tl1``'s cells of files 62 and 56 to 61. The window numbers below are
``tl1_eco1``'s. The new wiring is 6,425 shapes of 79 nets, M2 274.03 um, M3 854.94 um and M4 228.60 um with
234, 1,036 and 345 vias, the route summary's figures. It spans (4.82, 91.40) to (33.25, 142.08) um.

Three windows hold 285.57 um of the 1,357.57 um of new wire (21.0%), on 31 of the 79 nets. The lengths are
of the wires' centre lines inside the window's cell.

.. list-table::
   :header-rows: 1
   :widths: 12 12 30 12 10 24

   * - Window
     - Cell
     - New wire, um
     - Via cuts V1, V2, V3
     - Nets
     - Deck markers on the new shapes
   * - 56
     - (1, 11)
     - M2 34.20, M3 103.39, M4 72.98 (15.5%)
     - 16, 110, 59
     - 25
     - 18 (LIG.S.4-5 11, V1.S.4 3, M1.S.2 2, LIG.LISD.S.7 2)
   * - 55
     - (3, 13)
     - M2 11.05, M3 51.97, M4 1.60 (4.8%)
     - 8, 46, 16
     - 12
     - 7 (LIG.S.4-5 4, M1.S.2 2, M1.S.6 1)
   * - 44
     - (2, 12)
     - M2 0.43, M3 9.96 (0.8%)
     - 0, 6, 0
     - 1
     - 2 (LIG.S.4-5)
   * - Total
     -
     - M2 45.68, M3 165.32, M4 74.58
     - 24, 162, 75
     - 31
     - 27

The three windows' files hold the new wiring. A KLayout XOR of each file with ``tl1``'s file on the same
cell, run apart from the reader, leaves 0.89, 3.53 and 2.57 um² on M2, M3 and M4 in window 56, 0.39, 1.50 and
0.20 um² in window 55 and 0.31 um² of M3 in window 44. The deck found nothing new. Its 41,096 markers in
``tl1_eco1`` are the same rules and boxes as in ``tl1``, none new and none gone. The 27 deck markers whose boxes
touch a new shape in plan view were all in ``tl1``'s result already. They are local interconnect, M1 and V1
markers of the cells under new M2, M3 and M4 wire, under rules that sign-off counts as stock. No deck marker
on the layer of a new shape touches it. Window 65 touches the box around the new wiring but holds none of it,
and its file equals ``tl1``'s on M1 to M5.

The splice check's 70 markers
-----------------------------

The splice checked the new wiring in one box, its extent 2 um wider on each side, (2.82, 89.40) to
(35.25, 144.08) um. A listed marker has no nets. The nets that the reader found in the final database equal
the checker's own in ``scratch/check_0.rpt`` for all 70, and the reader gives the same result on
``tl1_routed.odb``, the database that the splice checked.

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 12 12 26

   * - Class
     - Layer
     - Markers
     - In a window
     - Outside
     - What the deck found
   * - Signal wiring, one net, metal spacing on a clock net
     - M1
     - 2
     - 0
     - 2
     - Not checked
   * - Signal wiring, one net (EOL keep-out, EOL spacing, metal spacing)
     - M2
     - 27
     - 5
     - 22 (4 in a margin)
     - Nothing at the 5
   * - Signal wiring, one net (same rules)
     - M3
     - 40
     - 4
     - 36
     - Nothing at the 4
   * - Signal wiring, two nets (corner spacing)
     - M3
     - 1
     - 0
     - 1
     - Not checked
   * - Inside an SRAM outline, supply grid, fill or tap
     - any
     - 0
     - 0
     - 0
     -
   * - Total
     -
     - 70
     - 9
     - 61
     - Nothing at the 9

The 70 markers fall on 17 places. 64 of them, on 16 places, are the same rule and box as a marker of
``tl1``'s reroute check, so they predate the ECO. All 64 lie on held wiring of nets that the ECO did not change.
The other 6 lie on one place, on the new branch of ``_01035_``, the tapped ``QN`` net of ``sum_offset[5]``.
Every one of the 70 lies within 30 nm of a line of the checker's 3.99 um region grid, like full-15's markers.

.. list-table::
   :header-rows: 1
   :widths: 6 16 6 8 30 10 10 14

   * - Place
     - Centre, um
     - Layer
     - Markers
     - Nets
     - Wiring
     - In ``tl1``
     - Window
   * - 1
     - (3.97, 93.52)
     - M3
     - 4
     - ``net6328``
     - held
     - 4
     - none
   * - 2
     - (3.97, 114.69)
     - M3
     - 4
     - ``_01060_``
     - held
     - 4
     - none
   * - 3
     - (3.98, 120.32)
     - M1
     - 2
     - ``clknet_leaf_155_clk_regs``
     - held
     - 2
     - none
   * - 4
     - (7.98, 108.71)
     - M3
     - 1
     - ``_37636_``, ``_37806_``
     - held
     - 1
     - none
   * - 5
     - (8.00, 129.50)
     - M3
     - 6
     - ``_01035_``
     - ECO branch
     - 0
     - none
   * - 6
     - (8.00, 138.85)
     - M3
     - 3
     - ``_36592_``
     - held
     - 3
     - none
   * - 7
     - (12.52, 103.76)
     - M2
     - 4
     - ``net6339``
     - held
     - 4
     - none
   * - 8
     - (16.95, 111.70)
     - M2
     - 5
     - ``net16914``
     - held
     - 5
     - 56, nothing
   * - 9
     - (19.83, 111.70)
     - M2
     - 4
     - ``_05293_``
     - held
     - 4
     - margin of 56
   * - 10
     - (21.30, 111.70)
     - M2
     - 4
     - ``clknet_2_0__leaf_u_pfctl.u_stride.g_wave[4].u_wave_gate.gated_clk``
     - held
     - 4
     - none
   * - 11
     - (26.52, 111.70)
     - M2
     - 5
     - ``_05287_``
     - held
     - 5
     - none
   * - 12
     - (27.32, 139.67)
     - M2
     - 5
     - ``_01253_``
     - held
     - 5
     - none
   * - 13
     - (27.91, 101.31)
     - M3
     - 4
     - ``_02091_``
     - held
     - 4
     - none
   * - 14
     - (27.91, 112.22)
     - M3
     - 6
     - ``net18256``
     - held
     - 6
     - none
   * - 15
     - (27.91, 118.59)
     - M3
     - 4
     - ``_00138_``
     - held
     - 4
     - none
   * - 16
     - (31.94, 118.83)
     - M3
     - 5
     - ``clknet_leaf_20_clk``
     - held
     - 5
     - none
   * - 17
     - (31.94, 135.78)
     - M3
     - 4
     - ``_36407_``
     - held
     - 4
     - 55, nothing

Each marker, by its line in ``splice_drc_box.rpt``, follows. Wiring ``eco`` means that only new shapes touch
the marker's box, and ``held`` that only wiring of ``tl1`` does. ``tl1`` ``same`` means that ``tl1``'s check
has the same rule and box. No deck marker touches any of the 70.

.. code-block:: text

   Line  Place  Layer  Rule            Box, um                                    Wiring  tl1   Window
      1      4  M3     corner spacing  (7.9740, 108.7010) - (7.9920, 108.7150)    held    same  none
      2      5  M3     metal spacing   (7.9920, 129.4970) - (8.0100, 129.4990)    eco     new   none
      3      1  M3     metal spacing   (3.9600, 93.5150) - (3.9780, 93.5230)      held    same  none
      4      7  M2     metal spacing   (12.5150, 103.7520) - (12.5230, 103.7700)  held    same  none
      5      2  M3     metal spacing   (3.9600, 114.6830) - (3.9780, 114.6910)    held    same  none
      6      3  M1     metal spacing   (3.9600, 120.3140) - (3.9780, 120.3210)    held    same  none
      7      3  M1     metal spacing   (3.9780, 120.3140) - (3.9870, 120.3210)    held    same  none
      8      8  M2     metal spacing   (16.9430, 111.6900) - (16.9510, 111.7080)  held    same  56
      9      9  M2     metal spacing   (19.8230, 111.6900) - (19.8310, 111.7080)  held    same  margin of 56
     10     10  M2     metal spacing   (21.2990, 111.6900) - (21.3070, 111.7080)  held    same  none
     11     11  M2     metal spacing   (26.5190, 111.6900) - (26.5270, 111.7080)  held    same  none
     12     12  M2     metal spacing   (27.3110, 139.6620) - (27.3190, 139.6800)  held    same  none
     13     16  M3     metal spacing   (31.9320, 118.8290) - (31.9500, 118.8310)  held    same  none
     14     17  M3     metal spacing   (31.9320, 135.7790) - (31.9500, 135.7870)  held    same  55
     15     13  M3     metal spacing   (27.9000, 101.3090) - (27.9180, 101.3170)  held    same  none
     16     14  M3     metal spacing   (27.9000, 112.2170) - (27.9180, 112.2190)  held    same  none
     17     15  M3     metal spacing   (27.9000, 118.5890) - (27.9180, 118.5970)  held    same  none
     18      5  M3     EOL spacing     (7.9920, 129.4970) - (8.0100, 129.4990)    eco     new   none
     19      8  M2     EOL spacing     (16.9430, 111.6900) - (16.9510, 111.7080)  held    same  56
     20     11  M2     EOL spacing     (26.5190, 111.6900) - (26.5270, 111.7080)  held    same  none
     21     12  M2     EOL spacing     (27.3110, 139.6620) - (27.3190, 139.6800)  held    same  none
     22     14  M3     EOL spacing     (27.9000, 112.2170) - (27.9180, 112.2190)  held    same  none
     23      5  M3     EOL keep-out    (7.9920, 129.4970) - (8.0100, 129.4990)    eco     new   none
     24      5  M3     EOL keep-out    (8.0100, 129.4970) - (8.0100, 129.4990)    eco     new   none
     25      5  M3     EOL keep-out    (7.9920, 129.4970) - (7.9920, 129.4990)    eco     new   none
     26      5  M3     EOL keep-out    (7.9920, 129.4690) - (8.0100, 129.4990)    eco     new   none
     27      6  M3     EOL keep-out    (7.9920, 138.8390) - (8.0100, 138.8590)    held    same  none
     28      6  M3     EOL keep-out    (8.0100, 138.8390) - (8.0100, 138.8590)    held    same  none
     29      6  M3     EOL keep-out    (7.9920, 138.8390) - (7.9920, 138.8590)    held    same  none
     30      1  M3     EOL keep-out    (3.9600, 93.5150) - (3.9780, 93.5230)      held    same  none
     31      1  M3     EOL keep-out    (3.9600, 93.5150) - (3.9600, 93.5230)      held    same  none
     32      1  M3     EOL keep-out    (3.9780, 93.5150) - (3.9780, 93.5230)      held    same  none
     33      7  M2     EOL keep-out    (12.5150, 103.7520) - (12.5230, 103.7700)  held    same  none
     34      7  M2     EOL keep-out    (12.5150, 103.7520) - (12.5230, 103.7520)  held    same  none
     35      7  M2     EOL keep-out    (12.5150, 103.7700) - (12.5230, 103.7700)  held    same  none
     36      2  M3     EOL keep-out    (3.9600, 114.6830) - (3.9600, 114.6910)    held    same  none
     37      2  M3     EOL keep-out    (3.9600, 114.6830) - (3.9780, 114.6910)    held    same  none
     38      2  M3     EOL keep-out    (3.9780, 114.6830) - (3.9780, 114.6910)    held    same  none
     39      8  M2     EOL keep-out    (16.9430, 111.6900) - (16.9510, 111.7080)  held    same  56
     40      8  M2     EOL keep-out    (16.9430, 111.6900) - (16.9510, 111.6900)  held    same  56
     41      8  M2     EOL keep-out    (16.9430, 111.7080) - (16.9510, 111.7080)  held    same  56
     42      9  M2     EOL keep-out    (19.8230, 111.6900) - (19.8310, 111.7080)  held    same  margin of 56
     43      9  M2     EOL keep-out    (19.8230, 111.6900) - (19.8310, 111.6900)  held    same  margin of 56
     44      9  M2     EOL keep-out    (19.8230, 111.7080) - (19.8310, 111.7080)  held    same  margin of 56
     45     10  M2     EOL keep-out    (21.2990, 111.6900) - (21.3070, 111.7080)  held    same  none
     46     10  M2     EOL keep-out    (21.2990, 111.6900) - (21.3070, 111.6900)  held    same  none
     47     10  M2     EOL keep-out    (21.2990, 111.7080) - (21.3070, 111.7080)  held    same  none
     48     11  M2     EOL keep-out    (26.5190, 111.6900) - (26.5270, 111.7080)  held    same  none
     49     11  M2     EOL keep-out    (26.5190, 111.6900) - (26.5270, 111.6900)  held    same  none
     50     11  M2     EOL keep-out    (26.5190, 111.7080) - (26.5270, 111.7080)  held    same  none
     51     12  M2     EOL keep-out    (27.3110, 139.6620) - (27.3190, 139.6800)  held    same  none
     52     12  M2     EOL keep-out    (27.3110, 139.6620) - (27.3190, 139.6620)  held    same  none
     53     12  M2     EOL keep-out    (27.3110, 139.6800) - (27.3190, 139.6800)  held    same  none
     54     16  M3     EOL keep-out    (31.9320, 118.8290) - (31.9500, 118.8310)  held    same  none
     55     16  M3     EOL keep-out    (31.9500, 118.8290) - (31.9500, 118.8310)  held    same  none
     56     16  M3     EOL keep-out    (31.9320, 118.8290) - (31.9320, 118.8310)  held    same  none
     57     16  M3     EOL keep-out    (31.9320, 118.8290) - (31.9500, 118.8590)  held    same  none
     58     17  M3     EOL keep-out    (31.9320, 135.7790) - (31.9320, 135.7870)  held    same  55
     59     17  M3     EOL keep-out    (31.9320, 135.7790) - (31.9500, 135.7870)  held    same  55
     60     17  M3     EOL keep-out    (31.9500, 135.7790) - (31.9500, 135.7870)  held    same  55
     61     13  M3     EOL keep-out    (27.9180, 101.3090) - (27.9180, 101.3170)  held    same  none
     62     13  M3     EOL keep-out    (27.9000, 101.3090) - (27.9180, 101.3170)  held    same  none
     63     13  M3     EOL keep-out    (27.9000, 101.3090) - (27.9000, 101.3170)  held    same  none
     64     14  M3     EOL keep-out    (27.9000, 112.2170) - (27.9000, 112.2190)  held    same  none
     65     14  M3     EOL keep-out    (27.9180, 112.2170) - (27.9180, 112.2190)  held    same  none
     66     14  M3     EOL keep-out    (27.9000, 112.1890) - (27.9180, 112.2190)  held    same  none
     67     14  M3     EOL keep-out    (27.9000, 112.2170) - (27.9180, 112.2190)  held    same  none
     68     15  M3     EOL keep-out    (27.9000, 118.5890) - (27.9000, 118.5970)  held    same  none
     69     15  M3     EOL keep-out    (27.9000, 118.5890) - (27.9180, 118.5970)  held    same  none
     70     15  M3     EOL keep-out    (27.9180, 118.5890) - (27.9180, 118.5970)  held    same  none

``tl1``'s check has 72 markers inside the splice's box. The splice repeated 64 of them. The other 8 lay on
the wires of two tie nets that the ECO changed. ``spare_10_low_1`` lost every load and its wire (4 markers at
(11.37, 139.67) on M2), and ``spare_11_low_1`` was routed again (4 markers at (32.57, 139.67) on M2).

Sign-off's routing item passed on ``tl1_eco1``. Its raw tile markers are the 180 of ``tl1``, in another
order in two files, and none of them lies at a place of the 70.

What stays unjudged
-------------------

- The 6 markers on ``_01035_``'s new branch at (8.00, 129.50) on M3 lie outside every window, on grid cell
  (0, 13), which the deck did not sample. Like the router-only class of full-15, they name one net, sit 12 nm
  from the region grid's line x = 7.98 um and were not repeated by a box of their own. The deck did not judge
  them.
- 61 of the 70 markers lie outside every window, 4 of them in window 56's margin. The deck's result cannot judge
  them. The 55 of them that predate the ECO stay as full-15's record left them.
- 79% of the new wire lies outside the three windows, and the deck did not check it. Whether the ECO's line
  ends there break M4.S.5 or any other rule was not measured.
- No check ran again. Neither the router's checker nor the deck ran for this record, and the windows' places
  are inferred from the window GDS files, since sign-off writes them nowhere else.
- The reader counts a marker that names a macro as inside its outline. That rule was needed to repeat
  full-15's SRAM row, and it did not come into play on the 70.
