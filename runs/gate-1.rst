gate-1: data bank clock gates in the reserved sites
===================================================

This run took the flow to global route with each data bank's clock behind its own clock gate from the RTL,
``tl1_bank_clock_gate``, in the reserved site where the ``BUFx12`` stood. Its RTL was that of commit
f02f74f with the gates added, their enable being the bank's chip enable of release 1.2, before the needed
bank mask. It ran synthesis, floorplan, placement, the clock tree and global route at four threads in a
build folder of its own, with the floorplan check and its fault case. Nothing was routed in detail.

Cause and fix
-------------

The floorplan now finds each gate as the cell that drives its bank's clock pin and fixes it in the pin's
reserved site before placement, 2.1 to 2.2 um from the pin. The boxes kept their size, since the 2.592 um
gate fits with its padding. The clock stage takes the gates' clock pins off ``clk`` for the tree and hangs
each on a feed buffer at the band's edge, as it did the buffers. A gate's clock pin loads the feed with
5.7 fF against the ``BUFx12``'s 1.2 fF, so behind a ``BUFx12`` feed the gated pins arrived 2.3 to 3.3 ps
late. A ``BUFx16f`` feed brings them within 1 ps at FF and about 2 ps early at SS. The ``ICGx4DC`` arrived 6
to 12 ps late with twice the slew, so the wrapper names ``ICGx8DC``.

.. code-block:: text

   cts: 20 SRAM clock inputs, 16 of them clock gates, taken off the clock while the tree is built
   ok   the 16 data bank clock gates stand fixed in their reserved sites beside the clock pins
   FAIL bank 4 clock gate g_bank\[4\].u_data_bank.u_clock_gate.u_cell stands off its reserved site beside the clock pin, at 171.40 153.90 um

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Stage
     - Setup SS (ps)
     - Hold SS (ps)
     - Setup FF (ps)
     - Hold FF (ps)
   * - Clock tree, gate-1
     - +0.1
     - +18.1
     - +155.5
     - +9.5
   * - Clock tree, full-16
     - -1.3
     - -20.2
     - +126.3
     - -18.1
   * - Global route, gate-1
     - -6.9
     - +30.3
     - +148.9
     - +5.4
   * - Global route, full-16
     - -19.5
     - +25.4
     - +130.4
     - +7.5

The worst hold at FF after global route runs from issue copy 3's address into bank 7, as in full-16. A
fresh global route of the same database in a session of its own put it at -1.3 ps with the gates and at
+0.6 ps with the ``BUFx12`` put back, so the gate costs about 2 ps of hold there even where its midway
arrival matches. Each gate's enable is timed, with 333 to 423 ps of setup at SS and 114 to 155 ps of hold at
FF. The plan's Clock structure section gives the drive comparison.

What was not checked
--------------------

Nothing after global route ran, so no extracted timing, slew or power comes from this run. The scan enable's
3 ns bound had 9.9 ps left at global route against 280.5 ps in full-16, since its tree now reaches the 16
gates at the channel ends. The flip-flops' clock slew read 83.0 ps at TT with placement estimates, against
sign-off's 60 ps, which only the extracted route judges.
