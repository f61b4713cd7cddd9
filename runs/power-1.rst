power-1: where release 1.2's power goes
=======================================

This record breaks down the power that sign-off measured for release 1.2 in run full-16, as the baseline of
the low-power spin. It reads sign-off's ``report.json`` and ``power/instances.tsv`` of both levels of
full-16, kept in the run's build folder, through ``scripts/power_breakdown.py`` (``make power-breakdown``
with ``BUILD_DIR`` and ``POWER_SIGNOFF`` set to the kept folders). No flow or sign-off step was run for it.
Sign-off computes power at SS in the bench's workload run, with each macro's typical view and an allowance
per macro that the configuration adds.

The parts
---------

``tl1_eco1`` drew 159.375 mW and ``tl1`` 159.373 mW. The page rule changes the workload's activity by
2 uW, so the two levels are one baseline.

.. list-table::
   :header-rows: 1
   :widths: 50 25

   * - Part of ``tl1_eco1``, full-16
     - mW at SS
   * - ``power_mw``
     - 159.375
   * - Macros (``macro_power_mw``)
     - 131.923
   * - of which the fixed allowance, 16 x 4 mW and 4 x 1 mW
     - 68.000
   * - of which the macros' own views
     - 63.923
   * - Standard cells
     - 27.452
   * - Internal, switching, leakage (all cells and macros)
     - 75.114, 12.452, 3.810
   * - Clock, sequential, combinational (standard cells)
     - 6.829, 8.364, 12.259

68 mW of every power figure is the fixed allowance per macro that the IR drop target assumes (4 mW for
each data bank, 1 mW for each tag macro), which the sign-off configuration adds on top of the SRAM views'
own clock energy. No design change can recover it. The script checks that the views and the allowance add
up to the macro part and that the macro part and the cells add up to ``power_mw``.

The macros
----------

Each of the 20 macros draws 3.02 mW of internal power in its view, the same in every macro whatever its
traffic, and 0.129 mW of leakage. The kit's views charge one energy on each clock edge whether or not the
macro is enabled, so the internal part follows the clock alone. The data banks' chip enables were high in
84.8% of the workload's cycles (the activity of each bank's ``ce_in`` net in sign-off's annotation), since
every hit reads all 16 banks. Switching on the banks' pins adds 0.03 to 0.11 mW each.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Macros
     - Internal
     - Switching
     - Leakage
     - Total (mW)
   * - 16 data banks
     - 48.38
     - 0.86
     - 2.06
     - 51.30
   * - 4 tag macros
     - 12.09
     - 0.02
     - 0.52
     - 12.62

The standard cells
------------------

The script gives each cell to the unit of the nearest named register, macro input or output port in its
fan-out, and traces the clock networks from the clock ports through buffers and clock gates. The
crossbar takes the largest share, and most of it is switching in the buffers that carry the 1,024 bits of
bank read data to the line register. The data macro's model shows a new word on every clock edge, read or
not, so those buffers switch in most cycles.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 14 14 10

   * - Unit
     - Internal
     - Switching
     - Leakage
     - Total (mW)
     - Cells
   * - ``u_xbar``
     - 4.457
     - 6.052
     - 0.474
     - 10.983
     - 19,216
   * - Clock tree and gates
     - 3.870
     - 2.837
     - 0.122
     - 6.829
     - 2,776
   * - ``u_tag_pipe`` with its queue
     - 1.964
     - 1.002
     - 0.174
     - 3.140
     - 11,727
   * - ``u_pfctl`` with stride unit and filter
     - 3.316
     - 1.075
     - 0.321
     - 4.711
     - 19,894
   * - ``u_fill``
     - 0.928
     - 0.601
     - 0.104
     - 1.633
     - 7,654
   * - ``u_csr``, resets, scan, spares, other
     - 0.106
     - 0.013
     - 0.037
     - 0.156
     - 2,709

By kind, registers take 8.33 mW, repair and port buffers 7.12 mW, the clock tree 6.83 mW, logic 4.46 mW,
hold buffers 0.67 mW and spare cells 0.05 mW. By threshold, LVT cells take 26.12 mW with 0.872 mW of
leakage and SLVT cells 1.34 mW with 0.360 mW of leakage. Leakage of the standard cells is 1.23 mW in all,
0.8% of the block's power.

What the spin can take
----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Part
     - full-16 (mW)
     - Reachable by
   * - Data bank clocks
     - 48.38
     - Gating each bank's clock by its chip enable, and reading only needed banks
   * - Crossbar switching
     - 6.05
     - Holding the slices of banks not read
   * - Tag macro clocks
     - 12.09
     - Read nearly every cycle, so little
   * - Standard cell leakage
     - 1.23
     - Swaps to a higher threshold where slack allows, at most about 1 mW
   * - Macro allowance
     - 68.00
     - Nothing

The plan's earlier estimate of the standard cells, 40 mW, is replaced by the measured 27.5 mW, and its
estimate of the macros by the views' 63.9 mW plus the 68 mW allowance.

Not checked
-----------

The unit of a cell is that of the nearest sink in its fan-out, counted in cells, so a cell that feeds two
units is given to one of them. The macros have typical views only, so every macro figure is an estimate
that rests on the view's flat charge per clock edge.
