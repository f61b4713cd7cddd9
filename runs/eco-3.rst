eco-3: the page rule ECO tried on release 1.1's database
========================================================

Release 1.2 makes the prefetch page rule in the metal layers alone, on release 1.1's routed database
(*OLONGAPO-TL1 texture L1 cache*, section Page rule). Before the release run depends on it, the method was
tried on full-15's final database, which equals release 1.1's, in two steps. A trial edit of two spares came
first, to see whether the route holds the other nets and masks. The whole ECO then ran through make on the
same database, into a folder of its own, and sign-off judged it without its function and DRC checks.

Method
------

``eco/edit.tcl`` finds the stride unit's registers by name and wires the in-page bit from spares of the
nearest groups. The registers of the kit have only an inverted output, so the cone reads the ``QN`` nets.
The edit takes each used input off its tie net, connects the outputs to new nets and moves
``candidate_valid``'s data pin onto the gated bit. A net that lost a pin has its wire taken off, and the edit
stops if that wire has a shape above M4. ``eco/measure.tcl`` then times the start with its own parasitics
and again with each tapped net's added load at its driver.

``eco/route.tcl`` reads the edited DEF in a scratch session. Every other signal net, 63,911 of them with
about 1.6 million shapes, becomes special wiring of its own net. A tapped net keeps its wire as held shapes,
and its new pins get a branch net of their own that starts at the net's nearest existing pin, since the
router ignores the special wiring of a net that it routes. Only the changed nets are routed, on M2 to M4.
``eco/splice.py`` writes the new wiring into the edited database with odb's wire encoder, appending each
branch to its net's wire, so placement status, dont_touch and the other nets' wires stay as they are. It
traces each changed net from pin to pin and runs the router's checker in a box around the new wiring.

eco-2's route on full-7 stalled with M1 and M2 spacing markers between cells' own shapes, after that ECO
had added buffers, legalized them and placed fill again, and the cause was never read. This ECO adds,
moves and removes no cell and places no fill, and its scratch route lays no M1 wire, so it does not meet
that case. The cause of eco-2's markers is still not read.

Trial edit
----------

The trial moved one spare inverter of group 9 onto the ``QN`` net of ``sum_line[0]`` and drove one input
of a spare NAND2 with it. The router left 5 markers after its first pass and none after its second. Every
net outside the edit kept every shape on every layer, and M5 to M9 and V4 to V9 were unchanged for all
nets. Sign-off's frozen check passed 18 of 18 items. With M1 among the held layers it failed with three
changes, each a new ``VIA12`` on a cell pin, which every new connection needs. M1 therefore stays open.

The page rule
-------------

The whole ECO used 46 spares of groups 8 to 11 (18 NOR2, 16 NAND2, 7 inverters, 2 AOI21, 2 OAI21 and one
AOI22), tapped 23 register nets and rewired 12 nets, 10 of which still had two pins or more.

.. code-block:: text

   nets routed: 79 (new 46, tapped 23, rewired 10)
   wire added: M2 274.03 um, M3 854.94 um, M4 228.60 um
   vias added: VIA12 234, VIA23 1036, VIA34 345
   router markers (scratch session, route_drc.rpt): 0, and 2 between a tapped net's held wire and its own branch
   checker markers on the spliced layout in 1 boxes around the new wiring: 0 (splice_drc.rpt), and 70 more
   that a box of their own did not repeat (splice_drc_box.rpt)

The first make of the route step failed on the two router markers. Both were end-of-line keep-outs on M2
between ``_01036_`` (the ``QN`` net of ``sum_offset[6]``) and its own branch, which are one net once spliced.
The splice now counts such markers apart and leaves them to the checker's pass over the spliced layout,
which found none.

The taps' load was measured on the start's parasitics first, at SS. The worst tapped path lost 33.5 ps and
kept 5.1 ps by that estimate. The ECO's own extraction gave the figures below.

.. list-table:: Setup slack at SS through the tapped registers (ps)
   :header-rows: 1

   * - Through
     - Start
     - Load estimate
     - After the ECO
   * - ``sum_offset[1]``
     - 38.6
     - 5.1
     - 5.4
   * - ``sum_line[1]``
     - 39.3
     - 7.5
     - 8.1
   * - ``sum_offset[2]``
     - 47.4
     - 13.0
     - 14.9
   * - ``sum_line[0]``
     - 36.4
     - 15.7
     - 15.7
   * - ``sum_offset[17]``
     - 306.4
     - 269.1
     - 272.5

Sign-off read the same. Its worst setup path at SS is now ``sum_offset[1]`` to ``candidate_line[31]`` at
+5.4 ps, where full-15's was ``u_filter.command_group[1]`` at +22.6 ps. Hold stayed at +7.9 ps at FF.

.. list-table:: Sign-off, full-15 against the ECO on full-15's database
   :header-rows: 1

   * - Figure
     - full-15
     - eco-3
   * - Setup SS, TT, FF (ps)
     - +22.6, +119.1, +158.6
     - +5.4, +119.1, +158.5
   * - Hold SS, TT, FF (ps)
     - +20.4, +15.8, +7.9
     - +20.1, +15.8, +7.9
   * - Wire (um)
     - 788,089
     - 789,354
   * - Power at SS (mW)
     - 159.4
     - 159.4
   * - Cells added, removed, resized, moved
     - not applicable
     - 0, 0, 0, 0
   * - Nets rerouted
     - not applicable
     - 81

The 81 nets are the 79 routed and two tie nets of group 10 that lost every load and kept no wire.

What ran and what did not
-------------------------

Sign-off ran every check but lock, design, bench, coverage, mutants and drc (``--only`` with ``-D`` naming
this folder and full-15's database as the start). placement, size, grid, structure, crossings, frozen,
lvs, macros, power, electrical, parasitics, corners, slack, routing, equiv, ir, gatesim, rtl, exceptions,
clocks, constrained and sdc passed. goals failed, since the bench's figures that two goals name come from the
bench check, which was left out. The verdict was SIGNOFF FAIL for that reason alone. The bench, coverage and
mutants of the patched copy passed on their own (``make eco1-function``). The DRC deck did not run here,
and the release run judges it. The end-of-line marker of a tapped net against its own branch is left to the
checker and was not judged by the deck. The checker's 70 markers that a small box did not repeat were not
traced one by one.
