full-11 and full-12: the slew stage and the clean rebuild
=========================================================

full-11 takes the flow through a new stage between the detailed route and the route check, which repairs
slew on the extracted route and routes the block again. It was made by one ``make signoff`` in a fresh
clone of commit aaa7cae with an empty build folder, on 8 threads and 12 for the router. full-12 is the same
command from an empty build folder at commit 9acae60, which drops the slew row from ``signoff/pending`` and
the ECO's unused slew buffer step. Both clones stood beside the project's lock, so sign-off's lock check
ran.

Cause
-----

full-9 left 6 pins over the 320 ps slew limit at SS and 13 at FF, and three attempts had missed them. A
probe compared each load's slew by global-route estimate on full-9's global route stage with its slew on
the extracted route. Over the whole block the two agree well, but a few nets carry far more wire once
routed than global routing gave them, and those are the misses.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Loads by estimated slew at SS
     - Routed over estimated, median
     - 99th percentile, largest
   * - 100 to 150 ps (39,804 loads)
     - 1.04
     - 1.43, 2.51
   * - 150 to 200 ps (20,796 loads)
     - 1.01
     - 1.41, 1.94
   * - 200 to 240 ps (2,506 loads)
     - 1.00
     - 1.30, 1.45

The ``scan_en`` branch ``net19210`` had 20.2 fF of wire by estimate and 26.0 fF routed, ``net8923`` 20.5 fF
and 39.2 fF, and the hold buffers ``hold11355`` and ``hold11447`` 4.8 fF and 14.1 fF. Their loads read
158 to 196 ps by estimate and 320 to 363 ps routed. A larger margin at global route would have had to
buffer tens of thousands of loads to catch them, so the repair belongs after the route, on extracted
wires.

Fix
---

The slew stage (``flow/slew.tcl``, commit aaa7cae) extracts the route, lists the input pins within 10% of
the limit at SS or FF, and gives each group of them on one net a BUFx8 between the driver and the
group's centre. Since a detailed route over the old wires had stalled at about 700 M1 and M2 spacing
violations on eco-2 and on full-9's ECO step, the stage takes every wire off and routes the whole block
again from its guides, as the route stage does.

.. code-block:: text

   slew: route has 22 slew misses
   slew: 9 nets with loads over 288.0 ps, 0 loads left for their setup slack
   slew: net19210 split, 17 loads to slew_split_2 at (202.3, 70.2) um
   slew: 10 buffers added, the wires of 63053 nets taken off
   slew: 0 violations after routing again

The second route converged like the first.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Router violations after pass
     - 0
     - 1
     - 2
     - 3
     - 4
   * - Route stage
     - 18,097
     - 2,464
     - 1,767
     - 10
     - 0
   * - Slew stage
     - 18,013
     - 2,583
     - 1,751
     - 14
     - 0

The ECO's extraction then read 2 slew misses, both on the outputs of the two hold buffers, which the stage
does not split since they are drivers. The ECO's SLVT swaps mended them, along with 6 hold swaps and 2
setup swaps.

.. code-block:: text

   eco: routed in slow: setup WNS -12.8 ps, TNS -12.8 ps, hold WNS 30.3 ps, TNS 0.0 ps
   eco: routed: 2 slew and 0 capacitance misses
   eco: repaired in slow: setup WNS 1.1 ps, TNS 0.0 ps, hold WNS 30.3 ps, TNS 0.0 ps
   eco: repaired: 0 slew and 0 capacitance misses

Sign-off
--------

On full-11 ``signoff run`` gave ``SIGNOFF FAIL``, 26 checks passing. The electrical item failed only
because the slew row in ``signoff/pending`` had nothing left to match, and drc stayed open on its ``tool:``
row. Commit 9acae60 removes the slew row, and full-12 repeats the whole command from an empty build folder
on it.

.. code-block:: text

   slew/func/SS pass 0 pins over; worst hold11447/Y 0.313 ns (at most 0.32)
   slew/func/FF pass 0 pins over; worst u_xbar.tex_data[5]$_SDFF_PP0_/SE 0.2969 ns (at most 0.32)
   pending/slew/* fail nothing fails under the pending row tl1:electrical:slew/*: remove the row
   SIGNOFF FAIL tl1 (not signed off): 26 passed; failed: electrical; open: drc

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sign-off
     - full-9
     - full-11
   * - Setup WNS at SS, TT, FF
     - +12.4, +127.3, +166.4 ps
     - +11.3, +130.1, +169.7 ps
   * - Hold WNS at SS, TT, FF
     - +24.3, +15.8, +7.5 ps
     - +26.2, +15.6, +8.2 ps
   * - Latest port register after the mean at SS
     - 38.7 ps
     - 38.0 ps
   * - Register clock slew at TT
     - 50.8 ps
     - 50.2 ps
   * - Slew misses at SS, TT, FF
     - 6, 7, 13 (worst 352.7 ps at FF)
     - none (worst 313.0 ps at SS)
   * - Capacitance, worst
     - 22.38 fF
     - 21.93 fF (limit 23.04)
   * - IR drop, VDD
     - 2.22%
     - 2.22%
   * - Routing, LVS
     - pass
     - pass
   * - DRC
     - M4.S.2 58
     - M4.S.2 58
   * - Wire length, cell area
     - 781,945 um, 9,589 um2
     - 781,810 um, 9,591 um2

The worst setup path at SS runs from the prefetch filter's ``command_group[2]`` to the clock gate enable
of filter entry 39 (+11.3 ps). The worst hold path at FF runs from ``u_tag_pipe.g_copy[0].copy_address[0]``
to bank 9's address pin (+8.2 ps), as in full-9.

full-12
-------

full-12 repeated ``make signoff`` in a fresh clone of commit 9acae60 with an empty build folder. Every
stage up to the final one gave the same figures as full-11: the same route passes, the same 10 slew
buffers and the same second route, and the same 10 swaps in the ECO. Sign-off gave ``SIGNOFF OPEN``, with
the same figures as full-11 and the electrical item now passing, and it wrote ``runs/signoff.csv`` with
``--record``. All 17 steps of ``scripts/signoff_run.sh`` passed.

.. code-block:: text

   SIGNOFF OPEN tl1 (not signed off): 27 passed; open: drc; not applicable: frozen, antenna, rebuilt, levels,
   faults, record
   fail rule/M4.S.2: 58 of 'Min. horizontal spacing between M4 : 40nm' ... [open: tool: ...]
   signoff-run: 17 passed, 0 failed

Wall time
---------

full-11 took 2 hours 0 minutes from an empty build folder to the GDS, with nothing else on the machine but
two short probes in its first minutes. full-12 took 2 hours 5 minutes to the GDS, with a CI rehearsal beside
its first 12 minutes, and 2 hours 34 minutes 52 seconds for the whole command, sign-off taking 11 minutes 50 seconds
and the project's scripts 17 minutes 43 seconds.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Stage
     - Time
   * - Synthesis, floorplan
     - 1 min 41 s
   * - Placement, clock tree
     - 14 min 58 s
   * - Global route
     - 8 min 53 s
   * - Detailed route
     - 38 min 57 s
   * - Slew stage, with its second route
     - 42 min 59 s
   * - Route check, ECO, final
     - 12 min 58 s
   * - Sign-off
     - 11 min 34 s
   * - Project scripts, 16 steps
     - 16 min 3 s
   * - Whole ``make signoff``
     - 2 h 28 min 3 s

What failed or went unchecked
-----------------------------

The worst slew at SS, 313.0 ps, is on a hold buffer's output that the slew stage does not split, and only
the ECO's swap brought it under the limit, 7 ps short of it. The slew stage costs a second detailed route,
about 43 minutes. The second route gives its own detours, so a net that was clean after the first route
can come near the limit after the second, and only the ECO's swaps stand behind it. The layout picture's
violation view still reads the first route's report. The deck's drc ran on 84 of the 416 windows, as in
every run.
