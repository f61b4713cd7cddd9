full-15: the reroute check's other markers
==========================================

OLONGAPO-TL1 is the texture L1 cache, a flat ASAP7 block of about 63,000 logic cells and 20 SRAM macros on a
die of 251.64 by 159.30 um. On release 1.1's route (run full-15), the reroute stage's check leaves 1,014
markers besides the one between a pin and a supply inside bank 3's outline, which it leaves to sign-off.
This record sorts those 1,014 markers by rule, layer and place, and holds each class to what sign-off's DRC
deck found in the windows that it checked. It reads reports only. No check was run again.

How the markers were sorted
---------------------------

You can repeat the sort from these files of full-15's build folder. None of them was written.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - What was read from it
   * - ``tl1/reroute/check_1.rpt``, ``reroute.log``
     - The 1,015 markers of the check (type, nets, box, layer), and its summary line
   * - ``tl1/final/tl1_final.odb``
     - Macro outlines, cell boxes, every supply shape (wires and vias), and the wires of each marker's nets
   * - ``signoff/tl1/drc/window*.gds``
     - The place of each window that the deck ran on
   * - ``signoff/tl1/drc/violations.txt``, ``report.json``
     - The deck's 41,096 markers by rule and box, and which rules sign-off counts as stock
   * - ``signoff/tl1/routing/tile*.log``
     - The raw markers of sign-off's own run of the router's checker

A marker's place is taken in this order. It is inside an SRAM outline when its box overlaps a ``fakeram``
instance. It is on the supply grid when it names a supply net or touches a supply shape on its layer. It is
on a fill or tap cell when it names a ``FILLER``, ``DECAP`` or ``TAPCELL`` instance, or lies on M1 over one.
Every other marker lies on signal or clock wiring between cells.

Sign-off's report gives the windows only as a count (``the deck ran on 84 of the die's 416 windows``). The
416 windows are a grid of 26 columns by 16 rows, each 9.678 by 9.956 um. Each ``windowN.gds`` holds the
shapes that reach within about 0.6 um of its window, and the extent of its via shapes places it on one grid
cell. All 84 files fall on different cells, and 40,850 of the deck's 41,096 markers lie inside a window,
the other 246 in the 0.6 um margin around one. A marker counts here as checked only when its box lies
inside a window. The windows, as file number (column, row) counted from the die's lower left corner:

.. code-block:: text

   0 (20, 8), 1 (21, 9), 2 (20, 6), 3 (22, 7), 4 (21, 10), 5 (20, 10), 6 (23, 6), 7 (22, 10), 8 (19, 6),
   9 (23, 8), 10 (18, 5), 11 (16, 6), 12 (16, 9), 13 (18, 6), 14 (17, 6), 15 (17, 5), 16 (16, 10),
   17 (18, 9), 18 (19, 7), 19 (18, 8), 20 (15, 9), 21 (18, 10), 22 (23, 10), 23 (17, 10), 24 (16, 8),
   25 (5, 6), 26 (24, 6), 27 (13, 6), 28 (15, 5), 29 (11, 7), 30 (4, 4), 31 (24, 9), 32 (2, 1), 33 (13, 5),
   34 (6, 6), 35 (8, 6), 36 (24, 8), 37 (11, 6), 38 (14, 9), 39 (3, 5), 40 (5, 8), 41 (10, 8), 42 (3, 1),
   43 (4, 6), 44 (2, 12), 45 (14, 7), 46 (8, 7), 47 (2, 4), 48 (13, 9), 49 (4, 2), 50 (13, 8), 51 (7, 8),
   52 (9, 10), 53 (9, 8), 54 (7, 7), 55 (3, 13), 56 (4, 11), 57 (11, 9), 58 (3, 0), 59 (13, 10), 60 (1, 6),
   61 (8, 8), 62 (1, 11), 63 (10, 10), 64 (4, 13), 65 (3, 10), 66 (17, 4), 67 (0, 6), 68 (0, 4), 69 (0, 3),
   70 (16, 4), 71 (22, 11), 72 (25, 8), 73 (19, 4), 74 (5, 1), 75 (8, 4), 76 (12, 4), 77 (16, 11),
   78 (13, 11), 79 (14, 11), 80 (10, 11), 81 (9, 11), 82 (25, 4), 83 (22, 3)

The deck found something at a marker when one of its markers, of any rule, touches the marker's box. The
markers of one place (boxes within 50 nm) share that finding. The 1,014 markers fall on 300 places.

What the markers have in common
-------------------------------

Every one of full-15's 1,015 markers lies within 53 nm of a line of a 3.99 um grid from the die's origin.
That pitch is seven of the route's 0.57 um GCells, the size of the regions in which the router's checker
works. Of the deck's 8,363 metal markers, which have nothing to do with that grid, 548 (6.6%) lie as close
to it. The marker at bank 3's pin that the stage leaves to sign-off sits 12 nm from the line at y = 119.70 um,
too.

Sign-off's routing item runs the same checker with the kit's rules over the whole die twice, on GCell grids
of 2.43 and 3.0 um, in three strips each. In full-15 the two runs gave 122 and 58 raw markers, no marker
in both and none of them at a place of the reroute check, and the item passed with 0 violations. Sign-off's
help says that the item leaves out the checker's false markers at its tiles' edges.

Classes
-------

The table counts full-15's 1,014 markers. EOL keep-out, EOL spacing, metal spacing and min width are the
checker's ``Lef58EolKeepOut``, ``Lef58SpacingEndOfLine``, ``Metal Spacing`` and ``Min Width``. The deck's
rules M4.S.5, M5.S.5 and V1.S.4 are among the 15 that sign-off counts as stock and does not judge.

.. list-table::
   :header-rows: 1
   :widths: 22 13 8 8 20 15 14

   * - Class and rules
     - Layer
     - Markers
     - In a window
     - What the deck found there
     - Real break
     - Outside every window
   * - Inside an SRAM outline, one net and the macro
     - M4 (bank 3), M6 (bank 14)
     - 7
     - 0
     - Not checked. Bank 3's pin is in the margin of window 78, with no deck marker
     - Bank 3: the kit's pin gap, already pending. Bank 14: not judged
     - 7
   * - On the supply grid
     - any
     - 0
     - 0
     -
     -
     -
   * - On fill or tap cells
     - any
     - 0
     - 0
     -
     -
     -
   * - Signal wiring, one net: metal spacing on a flip-flop's clock pin
     - M1
     - 6
     - 2
     - Nothing
     - No, router only
     - 4
   * - Signal wiring, one net: EOL keep-out, EOL spacing, metal spacing, min width
     - M2
     - 386
     - 132
     - Nothing at 127. V1.S.4 at 2 places (5 markers)
     - No, router only, but for the 2 places
     - 254
   * - Signal wiring, one net: same rules
     - M3
     - 312
     - 107
     - Nothing
     - No, router only
     - 205
   * - Signal wiring, one net: same rules
     - M4
     - 126
     - 40
     - Nothing at 33. M4.S.5 at 7, all at places of the two-net class below
     - No, router only, but for those 7
     - 86
   * - Signal wiring, one net: EOL keep-out, EOL spacing, metal spacing
     - M5
     - 81
     - 33
     - Nothing
     - No, router only
     - 48
   * - Signal wiring, two nets: corner spacing, EOL keep-out
     - M2, M3
     - 60
     - 33
     - Nothing at 32. V1.S.4 at 1, at one of the M2 places above
     - No, router only, but for that place
     - 27
   * - Signal wiring, two nets: line ends on adjacent tracks (corner spacing, EOL keep-out)
     - M4, M5
     - 32
     - 15
     - M4.S.5 at 6 places and M5.S.5 at 1 (9 markers). Nothing at 6
     - Yes, on the open list
     - 17
   * - Signal wiring, two nets: corner spacing, EOL keep-out
     - M6, M7
     - 4
     - 4
     - Nothing
     - No, router only
     - 0
   * - Total
     - 
     - 1,014
     - 366
     - Something at 22 markers on 9 places, nothing at 344
     - 
     - 648

Outside every window, 44 of the 648 lie in a window's margin. 54 markers lie on clock nets, the rest on
signal nets. 918 markers name one signal net only, two of them together with bank 3's macro. The deck has no M2 or M3 rule that fired in any of full-15's 84
windows, and no end-of-line rule of its own on M2 and M3, so for those layers "nothing" means that its width
and spacing rules (18 to 31 nm, and the 20 nm corner rule) found nothing at the place.

The classes called router only rest on three things in full-15. The deck checked 344 of their places'
markers and found nothing there. Every marker sits on a line of the checker's own region grid. Sign-off's
run of the same checker on two other grids left none of them.

Examples
--------

.. list-table::
   :header-rows: 1
   :widths: 10 22 8 32 28

   * - Marker
     - Box, um
     - Layer
     - Nets and window
     - Deck
   * - metal spacing, EOL keep-out
     - (14.243, 67.842) to (14.251, 67.860)
     - M2
     - ``net6425``, window 60, 12 nm from the line y = 67.83
     - Nothing
   * - metal spacing, EOL keep-out
     - (31.932, 6.179) to (31.950, 6.187)
     - M3
     - ``net11902``, window 58, 12 nm from x = 31.92
     - Nothing
   * - metal spacing, EOL spacing
     - (55.824, 63.539) to (55.848, 63.541)
     - M5
     - ``net10250``, window 25
     - Nothing
   * - metal spacing
     - (75.798, 85.419) to (75.807, 85.426)
     - M1
     - ``clknet_4_3__leaf_u_tag_pipe.s1_clk`` at ``u_tag_pipe.s1_request[106]``, window 51
     - Nothing
   * - corner spacing
     - (171.491, 55.840) to (171.493, 55.872)
     - M6
     - ``_29964_`` and ``_32490_``, window 15
     - Nothing
   * - corner spacing (2)
     - (46.163, 23.928) to (46.213, 23.952)
     - M4
     - ``net7775`` and ``net10829``, window 49
     - M4.S.5 at x = 46.188
   * - corner spacing (2)
     - (215.448, 112.555) to (215.472, 112.597)
     - M5
     - ``net6584`` and ``net11272``, window 71
     - M5.S.5 at x = 215.448 and 215.472
   * - EOL keep-out (3), metal spacing
     - (223.871, 103.752) to (223.879, 103.770)
     - M2
     - ``net9448``, window 22
     - V1.S.4
   * - metal spacing, EOL spacing, EOL keep-out (3)
     - (205.803, 43.904) to (205.813, 43.936)
     - M6
     - ``l2_fill_data[424]`` over bank 14, no window
     - Not checked

Open list
---------

These are the breaks that the deck shows at the reroute check's markers in full-15. The deck flags each of
them under a rule that sign-off counts as stock, so none of them changes sign-off's verdict.

1. Line ends of two nets on adjacent M4 and M5 tracks. The class has 32 markers in full-15 (26 on M4, 6 on
   M5). In the windows the deck flags 7 of its places, at 9 markers of the class and 7 one-net markers on
   the same wire ends, and finds nothing at 6 markers (3 corner markers on M4 and 3 on M5). The other 17 lie
   outside every window. The flagged places, in um:

   .. list-table::
      :header-rows: 1
      :widths: 25 10 35 15 15

      * - Place
        - Layer
        - Nets
        - Window
        - Deck rule
      * - (46.19, 23.94)
        - M4
        - ``net7775``, ``net10829``
        - 49
        - M4.S.5
      * - (175.57, 58.69)
        - M4
        - ``net9326``, ``net9526``
        - 10
        - M4.S.5
      * - (177.21, 55.86)
        - M4
        - ``net7462``, ``_32475_``
        - 10
        - M4.S.5
      * - (183.54, 61.33)
        - M4
        - ``net6699``, ``net6702``
        - 13
        - M4.S.5
      * - (196.03, 59.84)
        - M4
        - ``net9331``, ``net19740``
        - 2
        - M4.S.5
      * - (211.48, 103.96)
        - M4
        - ``net9089``, ``net9550``
        - 4
        - M4.S.5
      * - (215.46, 112.58)
        - M5
        - ``net6584``, ``net11272``
        - 71
        - M5.S.5

2. M2 line ends over a pair of V1 vias. 2 places in full-15, both in windows: (159.61, 93.51) on ``net9519``
   and ``_23187_`` (window 12, 2 markers) and (223.88, 103.76) on ``net9448`` (window 22, 4 markers). The deck
   flags V1.S.4 there. The same class outside the windows cannot be told apart from the router-only M2 markers.
3. Bank 3's read data pin 16 at (131.75, 119.72) on M4. Two markers (EOL spacing and metal spacing against
   the macro) sit on the place that the stage leaves to sign-off. That 24 nm gap inside the ``fakeram_256x64``
   abstract is the kind that the DRC item's pending ``tool:`` row already carries as M4.S.2, so it adds no
   new item.

The deck flags 3,886 M4.S.5, 566 M5.S.5 and 778 V1.S.4 markers in full-15's 84 windows, so the reroute
check catches only a few of that rule's places. Items 1 and 2 are the router's view of a stock class that
covers far more of the die.

Not checked
-----------

648 of the 1,014 markers lie outside every window, and the deck's result cannot judge them. 44 of them are in a
window's 0.6 um margin, which was not counted as checked. The 5 markers over bank 14 at (205.80, 43.92) on
M6 are outside every window and stay undecided. Whether the line-end places outside the windows break
M4.S.5 or M5.S.5 was not measured. No check was run again: neither the router's checker nor the deck ran
for this record, and the windows' places are inferred from the window GDS files, since sign-off writes them
nowhere else. The sort used the final database, which carries the same wires as the route that the reroute
stage checked (the ECO swapped cells and kept every wire). The scripts that made these figures were kept in a
scratch folder outside the repository and are not part of it.
