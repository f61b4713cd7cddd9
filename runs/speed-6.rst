speed-6: setup repair after the input padding
=============================================

speed-6 takes ``tl1_1250`` to global route with a second round of repair after the input hold padding. It
ran the global route stage alone (``make -o build/tl1_1250/cts/tl1_cts.odb groute``) with ``flow/groute.tcl``
as commit 668f53e has it, from the clock tree database of a rebuild of speed-5 at commit 6ba9f94, whose RTL
and stages up to the clock tree are those of 668f53e. It ran on 8 threads in ``build/tl1_1250``, beside a
detailed route of 12 threads. Every slack below
is the global route stage's own, with the constraints read again over the wires.

Cause and fix
-------------

speed-5 ended at -235.1 ps at SS although its setup repair had reached -50.2 ps. The rebuilt speed-5 of this
commit repeated those figures to the tenth of a picosecond. Its database, timed over a fresh global route,
read -115.3 ps, and the worst paths showed why. A hold cell on an SRAM write data net, ``hold14025``, an
``HB3xp67`` at the staging register, drove 22.2 fF with a 429 ps slew into ``g_bank[4]``'s ``wd_in[20]``.
The crossbar register ``u_xbar.line_lane_mask[3]`` drove 21.6 fF from its ``SDFHx1`` in 171 ps. Legalizing the
842 padding cells had moved cells up to 47.1 um, and the stage then repaired only hold.

The stage now repairs slew, capacitance and setup again on the padded placement, with the delay cells out of
reach, and then hold away from the inputs. That round took setup at SS from -235.1 ps to -51.4 ps and hold
at FF from -38.7 ps to -18.7 ps. The legalization and the end of the incremental route that follow it then
cost 87.5 ps, and the stage ended at -138.9 ps. That legalization moved cells up to 48.1 um, as the one after
the padding had moved them 47.1 um, and no repair follows it. Why the legalizer moves a cell that far in a
band at 57% utilization was not traced, and it is the next thing to find.

.. code-block:: text

   groute: hold repaired at slow: setup WNS -50.2 ps, TNS -543.0 ps, hold WNS -46.3 ps, TNS -7106.6 ps
   pad_input_hold: 842 registers after inputs padded for hold below 30 ps at FF (BUFx2_ASAP7_75t_L 188,
     HB2xp67_ASAP7_75t_L 13, HB3xp67_ASAP7_75t_L 639, HB1xp67_ASAP7_75t_L 2), 619 of them still short
   groute: padded at slow: setup WNS -235.1 ps, TNS -7366.9 ps, hold WNS -30.3 ps, TNS -30.3 ps
   groute: repaired after the padding at slow: setup WNS -51.4 ps, TNS -389.6 ps, hold WNS 4.8 ps, TNS 0.0 ps
   groute: repaired after the padding at fast: setup WNS 69.7 ps, TNS 0.0 ps, hold WNS -18.7 ps, TNS -28.4 ps
   groute: repaired at slow: setup WNS -138.9 ps, TNS -2546.2 ps, hold WNS 7.1 ps, TNS 0.0 ps
   groute: repaired at fast: setup WNS 71.6 ps, TNS 0.0 ps, hold WNS -16.4 ps, TNS -61.3 ps

Results
-------

.. image:: speed-6.png

The picture is speed-6's global route database, drawn by ``scripts/layout_picture.py`` from a DEF written
out of it. The floorplan is release 2.0's, with the 16 data banks in two rows, the four tag ways in the west
column, the logic in the band between them and the 32 spare groups in yellow. The stage's first global route reported 10 gcells over capacity by one
track, all on one row at y = 110.6 to 111.7 um between x = 172.7 and 183.0 um, among crossbar slice 5's clock
nets. Both incremental routes ended without congestion.


.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure at global route, SS unless named
     - speed-5
     - speed-6
   * - After the first setup repair
     - -50.2 ps, TNS -543.0 ps
     - -50.2 ps, TNS -543.0 ps
   * - After the padding
     - -235.1 ps, TNS -7,366.9 ps
     - -235.1 ps, TNS -7,366.9 ps
   * - After the second repair
     - none
     - -51.4 ps, TNS -389.6 ps
   * - End of the stage
     - -235.1 ps, TNS -7,366.9 ps
     - -138.9 ps, TNS -2,546.2 ps
   * - Hold at FF at the end, with and without input drivers
     - -38.7 and -38.7 ps
     - -16.4 and -17.1 ps
   * - Stage time
     - not recorded
     - 117 min, beside a detailed route

``make path-classes`` on speed-6's database, over a fresh global route, read -158.7 ps and TNS -3,050.0 ps
at SS:

.. list-table::
   :header-rows: 1
   :widths: 30 14 18 14 24

   * - Class
     - Endpoints
     - Summed slack (ps)
     - Worst (ps)
     - Worst path
   * - crossbar lane select
     - 46
     - -1332.6
     - -120.7
     - 11 cells, 601 ps
   * - south inputs
     - 52
     - -1202.9
     - -76.2
     - 3 cells, 210 ps
   * - SRAM address
     - 7
     - -512.3
     - -158.7
     - 8 cells, 745 ps
   * - stride and page rule
     - 2
     - -2.1
     - -1.9
     - 19 cells, 645 ps
   * - replacement row read
     - 1
     - -0.1
     - -0.1
     - 13 cells, 522 ps

The fresh global route of ``make path-classes`` does not give the routed figure. speed-5's database was
routed in detail alongside speed-6 (``make final`` in a build folder of its own, stopped in the slew stage's
second route), and the route stage ended with 0 violations after 1 h 48 min on 12 threads, at a peak of 30.5
GB. Timed with the slew stage's extracted SPEF, it read -247.6 ps at SS and -38.2 ps of hold at FF. That is
12.5 ps below the global route stage's own -235.1 ps, and 132 ps below the -115.3 ps that a fresh global route
gave. Judge a run by the stage's own end figure, and read ``make path-classes`` for its classes only.

.. code-block:: text

   route: 0 violations after detailed routing
   route spef slow: setup WNS -247.6 TNS -7321.7 hold WNS -28.4 TNS -39.0
   route spef fast: setup WNS 51.9 TNS 0.0 hold WNS -38.2 TNS -1218.7

The SRAM class runs from ``u_fill`` into the data banks through the hold cells that repair puts at the
driver. The next fix pads the SRAM inputs beside their pins, as the data inputs are padded beside their
registers, so that a strong cell drives the long wire.

The request stages' RTL change (commit f622bd8) had passed the locked bench on the RTL only. At commit
145f8c8, ``signoff run signoff/tl1_1250.toml --only gatesim`` passed 12 of its 13 items on the synthesized
netlist. The thirteenth, the final netlist, could not run, since no final database exists.

.. code-block:: text

   ERROR gatesim      12 of 13 items passed, 389 s
           error final/build: files.odb: there is no file build/tl1_1250/final/tl1_final.odb

What failed or went unchecked
-----------------------------

800 ps is still not met at global route. The last 87.5 ps come after the second repair, in the detailed
placement and the end of the incremental route, and which of the two costs them was not measured. The
cells that moved 47.1 and 48.1 um were not named. The SRAM
write data's hold cells still stand at their drivers. speed-6 was not routed in detail, so its figures have no
extracted or signed-off counterpart. The routed speed-5 was timed by a script outside the flow that read the
slew stage's SPEF at both corners, and its recovery, ECO and sign-off were not run. ``make path-classes``
times over a fresh global route, which read speed-5 132 ps better than its extracted route, so its slacks
are not the run's. Its classes were not compared with those of an extracted route.
