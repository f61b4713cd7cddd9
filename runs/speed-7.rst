speed-7: repairs on the extracted route
=======================================

speed-7 looks for the causes of the sign-off failures of commit 2d3ec9b's final database, and tries
repairs for them in the slew stage. It rebuilt 2d3ec9b by ``make final`` from an empty build folder up to the
route stage, with 8 threads for each stage and 12 for the detailed router. The global route stage repeated
speed-6's figures to the tenth of a picosecond. The slew stage of 2d3ec9b was then stopped, and the slew
stage of commit 127118a ran in a build folder that holds copies of the earlier stages. Every figure below is
the slew stage's own, on wires that the flow extracted, with the constraints read again over them. No
sign-off run has followed, so this record shows causes and stage figures, not sign-off results.

Cause and fix
-------------

Sign-off read 20 pins of 2d3ec9b's final database over the slew limit of 320 ps at SS, the worst at 466.5
ps. On speed-7's route the slew stage of 2d3ec9b left 59 loads over its target "since a buffer would cost
its setup slack", some at 839 ps, and the four pins that sign-off named were among them at 443.4 to 477.2
ps. A load over the limit now gets its buffer whatever its slack. With that rule the stage left 9 loads and
added 149 buffers, and setup at SS before the new route read TNS -3,066.2 ps against -4,564.4 ps on the
route, after the clock and hold repairs below as well.

.. code-block:: text

   slew: _66421_/A left over the target, since a buffer would cost its setup slack       (2d3ec9b)
   slew: 131 nets with loads over 288.0 ps, or over 240.0 ps on nets of 32 loads or more,
     9 loads left for their setup slack                                                 (127118a)

The two register clock pins that sign-off read over 60 ps at TT, ``u_xbar.g_slice[15].slice_words[61]``
and ``[37]``, stood at 93.3 and 92.7 ps at SS on the route. Their leaf buffer stands at x = 217 um, with its
other five sinks at 219 to 225 um and these two at 191 and 199 um. The stage now gives the clock pins over
54 ps at SS a buffer of their own at their centre, driven from the net above their leaf buffer, so that they
keep their depth in the tree. It split four leaves, two for slice 15's registers and two for three clock
gates, and after the new route no register clock pin of slice 15 stood over 54 ps. The splits for the gates
cost the trees below them, as the last section says, and the committed stage splits leaves for registers
only.

The scan path into ``u_xbar.g_slice[5].slice_words[9]`` read -15.5 ps of hold at FF on the route, where
sign-off read -9.5 ps on 2d3ec9b's final database. Only the global route stage repairs hold with cells, on
estimated wires, and the ECO after the recovery may only swap cells. The stage now repairs hold on the
extracted wires with the delay cells, away from the inputs, and read +15.0 ps at FF before the new route.

The crossbar register ``u_xbar.g_slice[6].slice_words[28]`` arrived 44.0 ps after the mean at SS on the
route, against sign-off's window of 40 ps. The slew stage of 127118a moved the clock gate of any port
register outside the window past the buffer in front of it. That moved crossbar slice 6's gate and fill
input slice 6's gate, and after the new route the register still arrived 44.8 ps after the mean, since the
buffer that the gate lost had been driving its long clock wire. The gate move cost a stage of hold on the
fill inputs and gave nothing, so it is not in the committed stage, and the port window stays open.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure, SS unless named
     - Route
     - Before the new route
     - After the new route
   * - Setup
     - -172.5 ps, TNS -4,564.4 ps
     - -166.9 ps, TNS -3,066.2 ps
     - -263.4 ps, TNS -19,461.0 ps
   * - Hold at FF
     - -15.5 ps, TNS -93.1 ps
     - +15.0 ps
     - -37.6 ps, TNS -3,363.6 ps
   * - Signal slew over 320 ps
     - 338 pins
     -
     - not counted (below)
   * - Register clock pins over 54 ps
     - 5, up to 93.3 ps
     -
     - 1, ``u_xbar.tex_valid`` at 59.0 ps
   * - Port registers outside 40 ps
     - 1, +44.0 ps
     -
     - 2, +44.8 ps and -42.2 ps

"Before the new route" times the changed nets on estimated wires. The new route itself ran clean, with 0
violations after pass 6.

The committed stage of commit 362b029 then ran on the same route up to its new route. Since 362b029
carries 823678a's change to ``flow/clock.tcl``, which the clock tree stage reads, it ran as ``make -o
build/tl1_1250/route/tl1_route.odb slew`` so that the earlier stages were kept. It split the two leaves of slice
15's registers and no other, left the same 9 loads, and read setup at SS of -166.9 ps with TNS -2,482.7 ps
and hold at FF of +11.8 ps before the new route. Hold repair did not reach its 15 ps margin everywhere. Its
new route had not ended when this record was written.

.. code-block:: text

   slew: 2 clock leaves split
   slew: hold repaired at slow: setup WNS -166.9 ps, TNS -2482.7 ps, hold WNS 28.3 ps, TNS 0.0 ps
   slew: hold repaired at fast: setup WNS 88.7 ps, TNS 0.0 ps, hold WNS 11.8 ps, TNS 0.0 ps

What failed or was not checked
------------------------------

- After the new route, setup at SS and hold at FF read far below the route. The two SPEF files, compared
  net by net, show that the new wires were not longer as a whole: the 68,919 nets that both hold carried
  165.6 pF against 167.1 pF. The nets that grew most were two clock trunks, ``delaynet_11_clk`` from 30.3
  to 59.7 fF and ``delaynet_5_clk`` from 30.0 to 41.3 fF, which had taken the new buffers for the clock gates
  of crossbar slices 7 and 15 and fill staging cluster 7, so every register below them arrived later. The run also moved fill input slice 6's gate a
  stage earlier, which takes that stage from the hold of its fill inputs. The committed stage neither moves
  gates nor splits leaves for them (commit 362b029), and it has not been run. 2d3ec9b's own slew stage was
  stopped before its new route, so there is no figure to compare with.
- The stage's last report line failed, because its script was edited while the stage ran, and make then
  deleted the stage's database. The signal slew count after the new route was taken against the 240 ps
  target that the stage sets for the fanout nets, not the limit, and no database was left to count again.
  The committed stage sets the limit back before it counts.
- The reroute, recovery, ECO, final and sign-off stages did not run, so none of the seven sign-off items is
  shown met.
- The clock tree stage lists port registers with ``scan_en`` freed, so every scan flip-flop counts as one
  when it moves the gates of late port registers. This was found by reading the code and was not changed.
