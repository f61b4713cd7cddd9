full-16: release run of 1.2
===========================

full-16 is one ``make signoff`` from an empty build folder, in a fresh clone beside the project's lock, on
8 threads, 12 for the flow's router and 8 for the ECO's scratch route. It built ``tl1`` from the RTL of commit
725f631 with the frozen flow, signed it off, ran the project's scripts on it, and then built ``tl1_eco1`` on
its final database and did the same for that level. The run started at commit 9b91373. Its checkout moved
forward to commit 0054da3 during the slew stage and to 876fc8f during ``tl1``'s sign-off, both before the
first ``tl1_eco1`` step. Those commits add the ECO's scripts, the patch, ``tl1_eco1``'s configuration, CI
steps, records and documents, and the hand-off spare table's use column. None of them changes an input of
``tl1``'s stages, so ``tl1`` was built as at 9b91373 and ``tl1_eco1`` at 876fc8f.

``tl1`` gives ``SIGNOFF OPEN (not signed off)`` with 27 checks passing and the DRC item open on its
``tool:`` row. ``tl1_eco1`` gives ``SIGNOFF OPEN (not signed off)`` with 28 checks passing, the frozen check among them,
and the DRC item open on its own ``tool:`` row with the same 58 M4.S.2 markers. Both pass in both modes at
every corner. All 26 steps of ``scripts/signoff_run.sh`` passed.

``tl1``
-------

Every stage gave full-15's result. The router's passes, the timing summaries of placement, the tree, global
route and the final stage, and all of sign-off's 100 figures but the RTL simulation's run time equal
full-15's, so release 1.1 builds unchanged from the frozen sources.

``tl1_eco1``
------------

The ECO ran as in eco-3 on the same database, and wrote the same spare map and the same route summary, its
times aside (``runs/eco-3.rst`` gives its method).

.. code-block:: text

   edit: 46 spares used, 23 nets tapped, 12 nets rewired
   measure: every tapped path keeps positive slack at SS
   nets routed: 79 (new 46, tapped 23, rewired 10)
   wire added: M2 274.03 um, M3 854.94 um, M4 228.60 um
   vias added: VIA12 234, VIA23 1036, VIA34 345
   router markers (scratch session, route_drc.rpt): 0, and 2 between a tapped net's held wire and its own branch
   time: hold 22.536 s, route 218.395 s on 8 threads, splice 1.9 s, check 203.2 s

Sign-off of ``tl1_eco1`` read the figures of eco-3 again, since its layout is the same. The frozen check
passed 18 of 18 items with 0 changes, from ports to the layers M5 to M9 and V4 to V9, and counted 81 nets
with new wires, the 79 routed and two tie nets that lost every load.

.. code-block:: text

   PASS  frozen       18 of 18 items passed, 209 s
   PASS  slack        36 of 36 items passed, 153 s
   PASS  equiv        6 of 6 items passed, 522 s
   OPEN  drc          3 of 4 items passed, 575 s
   SIGNOFF OPEN tl1_eco1 (not signed off): 28 passed; open: drc; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: ``tl1`` against ``tl1_eco1`` in full-16, sign-off unless named
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``tl1``
     - ``tl1_eco1``
   * - Setup func SS, TT, FF (ps)
     - +22.6, +119.1, +158.6
     - +5.4, +119.1, +158.5
   * - Hold func SS, TT, FF (ps), shift the same
     - +20.4, +15.8, +7.9
     - +20.1, +15.8, +7.9
   * - Worst setup path at SS
     - ``u_filter.command_group[1]`` to an entry gate
     - ``u_stride.sum_offset[1]`` to ``candidate_line[31]``
   * - Stride paths through ``sum_offset[1]``, ``sum_line[1]``, ``sum_offset[2]`` at SS (ps), the ECO's own timing with each level's parasitics
     - +38.6, +39.3, +47.4
     - +5.4, +8.1, +14.9
   * - Hold at FF through the tapped registers (ps), the ECO's own timing
     - not measured
     - +23.9 at worst (``sum_offset[2]``)
   * - Spares used and left
     - 0 of 992
     - 46 used, 946 left, with 128 ties
   * - Nets changed
     - not applicable
     - 79 routed (46 new, 23 tapped, 10 rewired), 2 tie nets unloaded
   * - Wire (um)
     - 788,089
     - 789,354 (+1,265). Laid by the ECO: M2 274, M3 855, M4 229
   * - Vias
     - 809,863
     - 811,073
   * - Masks changed
     - not applicable
     - M1 to M4 and V1 to V3. M5 to M9 and V4 to V9 unchanged
   * - Synthesized cells
     - 50,082
     - 49,958, from the patched RTL
   * - Power at SS (mW)
     - 159.37
     - 159.38
   * - Clock slew at TT, port window at SS
     - 51.1 ps, 37.0 ps
     - 51.1 ps, 37.0 ps
   * - Hand-off, timing models against the block
     - 2,053 port checks at SS and FF
     - 2,053 port checks at SS and FF

The page rule's taps load the registers that feed the adder, and a metal-only change cannot resize their
drivers, so the stride unit's path through ``sum_offset[1]`` is now the block's worst at SS. The measure step
put it at +5.1 ps on release 1.1's own parasitics before the route, and the extraction gave +5.4 ps.

Wall time
---------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Step
     - From
     - Time
   * - ``tl1`` flow to the GDS
     - 02:56:28
     - 2 h 5 min
   * - ``tl1`` sign-off
     - 05:01:52
     - 10 min 28 s
   * - ``tl1``'s scripts, hand-off and pictures
     - 05:12:20
     - 14 min 37 s
   * - ``tl1_eco1`` patch and synthesis
     - 05:26:57
     - 42 s
   * - ``tl1_eco1`` ECO: edit, measure, route, splice, final views
     - 05:27:39
     - 11 min 8 s
   * - ``tl1_eco1`` sign-off
     - 05:38:47
     - 10 min 31 s
   * - ``tl1_eco1``'s scripts, hand-off (4 min 45 s) and picture
     - 05:49:18
     - 11 min 25 s
   * - Whole ``make signoff``
     - 02:56:28
     - 3 h 4 min 14 s

Other probe runs, the ECO's trial on full-15's database and a CI rehearsal shared the machine during the
run, so the flow to the GDS took 7 minutes more than full-15's.

What failed or went unchecked
-----------------------------

Nothing failed. These were not checked or stay open.

- The DRC item stays open on its ``tool:`` row in both levels, and neither level is signed off. The deck ran
  on 84 of the die's 416 windows.
- The ECO's scratch route counted apart two end-of-line markers between ``_01036_``'s held wire and its own
  branch, which the checker over the spliced layout did not repeat. The checker's 70 markers that a box of
  their own did not repeat were not traced one by one.
- Hold through the tapped registers was not taken from ``tl1``'s database, so that row has no before.
- The setup margin at SS is +5.4 ps on the stride unit's path, and a later metal-only fix cannot win it back.
