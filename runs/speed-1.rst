speed-1 to speed-5: closing tl1_1250 at global route
====================================================

These runs take ``tl1_1250`` to global route after trial-1, each with one set of fixes judged on the
repaired global route at SS. Every slack below is the global route stage's own, with its constraints read
again over the wires, and each table of classes comes from ``make path-classes`` on the stage's database.
speed-1 and speed-3 ran on 8 threads in ``build/tl1_1250``, speed-2 on 6 threads, and speed-4 and speed-5 on
8 threads in a build folder of their own.

Cause and fix
-------------

speed-1 (commit 848b7da, trial-1's RTL) is trial-1 with the flow made to finish. Setup repair removes no
buffers, which kept the incremental global route from GRT-0229. The constraints are read again once the
global route has estimated the wires. Hold is repaired and the inputs padded at FF with and without input
drivers, and no ``HB4xp67`` is used. Setup repair reached -20.2 ps. The hold repair after it then put an
``HB3xp67`` at the pin of ``l2_fill_data[491]``, where it drove the whole wire to fill input slice 7 in 175 ps
at SS, and the stage ended at -68.2 ps with 109 of its 118 failing endpoints on the south inputs. The E3
stall chain, two thirds of trial-1's negative slack, was down to 3 endpoints after repair.

speed-2 (commit 5833e70 with speed-1's flow) adds the E3 decision's restructuring in the RTL: the victim
searches run on both rows and ``use_held`` selects their results last. Placement went from -38.0 ps and
-2,817.9 ps of TNS to -25.8 ps and -70.1 ps, with ideal clocks. The hold repair again drove an input wire
from its pin (``l2_fill_beat``, 197.8 ps in one ``HB3xp67``) and the stage ended at -135.1 ps.

speed-3 (commit 23b7191) keeps hold repair off the nets from the data inputs to their first cells, at the
clock tree stage and at global route, and pads those registers beside them. Setup repair reached -40.1 ps
and TNS -450.8 ps, and no input cell drives a pin's wire. The padding, one cell a register, left 747 of 898
registers short of the margin, so hold at FF ended at -10.3 ps. The failing setup paths moved to the
request stages' load selects in the tag pipeline, from ``u_tag_pipe.s2_pending`` to ``s0_request``,
``skid_first`` and ``s1_request``, 192 endpoints.

.. code-block:: text

   speed-1  groute: repaired at slow: setup WNS -68.2 ps, TNS -1236.7 ps, hold WNS 20.6 ps, TNS 0.0 ps
   speed-1  groute: repaired at fast: setup WNS 98.7 ps, TNS 0.0 ps, hold WNS 8.7 ps, TNS 0.0 ps
   speed-3  groute: hold repaired at slow: setup WNS -40.1 ps, TNS -450.8 ps, hold WNS -49.3 ps, TNS -8687.3 ps
   speed-3  pad_input_hold: 898 registers after inputs padded for hold below 30 ps at FF (HB3xp67_ASAP7_75t_L 670,
            HB2xp67_ASAP7_75t_L 56, BUFx2_ASAP7_75t_L 136, HB1xp67_ASAP7_75t_L 36), 747 of them still short,
            77 left alone under the setup guard
   speed-3  groute: repaired at slow: setup WNS -45.5 ps, TNS -1752.6 ps, hold WNS -5.3 ps, TNS -37.3 ps
   speed-3  groute: repaired at fast: setup WNS 83.0 ps, TNS 0.0 ps, hold WNS -10.3 ps, TNS -661.0 ps

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure at global route
     - speed-1
     - speed-2
     - speed-3
     - speed-4
   * - Setup at SS before repair
     - -55.7 ps, TNS -8.06 ns
     - -53.1 ps, TNS -7.01 ns
     - -63.9 ps, TNS -7.79 ns
     - -95.7 ps, TNS -7.05 ns
   * - Setup at SS after setup repair
     - -20.2 ps
     - not printed
     - -40.1 ps, TNS -450.8 ps
     - -50.2 ps, TNS -543.0 ps
   * - Setup at SS at the end of the stage
     - -68.2 ps, TNS -1,236.7 ps
     - -135.1 ps, TNS -2,521.5 ps
     - -45.5 ps, TNS -1,752.6 ps
     - -377.4 ps, TNS -13,921.7 ps
   * - Hold at FF, with and without input drivers
     - +8.7 and +5.9 ps
     - +4.0 and +4.0 ps
     - -10.3 and -10.6 ps
     - -39.5 and -39.5 ps
   * - SLVT share of logic cells
     - 6.4%
     - 6.3%
     - 6.4%
     - 6.3%
   * - Failing endpoints at SS, by ``make path-classes``
     - 118, -1,406.6 ps, 109 south inputs
     - not run
     - 226, -2,380.6 ps, 202 E3 stall chain
     - not run

The classes of speed-3 after repair:

.. list-table::
   :header-rows: 1
   :widths: 30 14 18 14 24

   * - Class
     - Endpoints
     - Summed slack (ps)
     - Worst (ps)
     - Worst path
   * - E3 stall chain
     - 202
     - -1846.7
     - -47.0
     - 16 cells, 599 ps
   * - south inputs
     - 16
     - -496.8
     - -44.1
     - 2 cells, 97 ps
   * - queue issue
     - 3
     - -26.5
     - -21.9
     - 17 cells, 627 ps
   * - clock gate enables
     - 5
     - -10.7
     - -5.8
     - 11 cells, 460 ps

speed-4 (commit f622bd8) selects the request stages' load sources by registered state in the RTL, the skid
count for ``s0_request`` and ``skid_first`` and ``s0_valid`` for ``s1_request``, which equal the old selects
whenever the stage's gated clock loads. Placement went from -25.8 ps and -70.1 ps of TNS to -5.0 ps and
-5.0 ps. It also let the input padding chain up to three cells before a register. Setup repair reached
-50.2 ps and TNS -543.0 ps, and the padding put 1,673 cells before 842 registers and left 119 short. After
them the stage's detailed placement moved cells up to 47.1 um, and its end read -377.4 ps at SS through an
``OA22x2`` of 654.5 ps in the crossbar, from ``u_xbar.g_slice[9].slice_words[22]`` to
``u_xbar.tex_data[374]``. speed-5 repeated speed-4 from its clock tree database with one padding cell a
register (commit 60a89fe). It padded 842 registers with 842 cells, left 619 short, and ended at -235.1 ps
through the same crossbar path, with its ``OA22x2`` at 493.3 ps. The regression therefore does not come from
the chain's length, and its cause was not traced. The chain stays at one cell, the better of the two, and the
RTL change stays, since it gained at placement and in setup repair's reach on the core paths.

.. code-block:: text

   speed-4  place: setup WNS -5.0 ps, TNS -5.0 ps, hold WNS 21.4 ps at SS
   speed-4  groute: hold repaired at slow: setup WNS -50.2 ps, TNS -543.0 ps, hold WNS -46.3 ps, TNS -7106.6 ps
   speed-4  groute: repaired at slow: setup WNS -377.4 ps, TNS -13921.7 ps, hold WNS -31.6 ps, TNS -31.6 ps
   speed-5  groute: repaired at slow: setup WNS -235.1 ps, TNS -7366.9 ps, hold WNS -30.3 ps, TNS -30.3 ps
   speed-5  groute: repaired at fast: setup WNS 61.0 ps, TNS 0.0 ps, hold WNS -38.7 ps, TNS -666.4 ps

The repair took almost no SLVT in any run: the share stays near the 6.5% that synthesis and placement gave,
against the plan's 24%. The failing paths are structural. What limits ``tl1_1250`` now is the input
registers' hold at FF: their clock leaves arrive late at FF against the mean and early at SS, so any hold
delay before them costs setup at SS, and the next fix is their clock arrival at FF.

What failed or went unchecked
-----------------------------

No run went past global route, so none has an extracted or signed-off figure, and the stage's slacks
differ from sign-off's by an amount not yet measured at 800 ps. speed-2 ran on 6 threads beside speed-1 and
a CI rehearsal, so it does not repeat at the flow's 8 threads, and its classes were not listed. speed-3's
and speed-4's hold misses at FF stand unrepaired at the end of their stage. speed-4's and speed-5's classes were not
listed, and their common regression after the padding, a crossbar path of 493 to 655 ps in one ``OA22x2``,
was not traced. It decides whether the request stages' RTL change gains at the end of global route.
