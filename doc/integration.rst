OLONGAPO-TL1 integration guide
==============================

OLONGAPO-TL1 is the texture L1 cache that the compute-unit top places once in each of its 96 compute units.
It is one hardened block, ``tl1``, with its 16 data banks and 4 tag macros inside. It takes requests from the
texture address unit on its west edge, returns texels to the filter unit on its east edge, fetches lines from
L2 on its south edge, and has its clocks, resets, scan and AXI4-Lite on its north edge. This guide tells you,
as the integrator of the compute unit, what you must provide to the block and what you receive from it. The
ports and their behaviour are given in the interface document (*OLONGAPO-TL1 interface*, section Ports).

.. important::

   This guide is written for release 2.0, level ``tl1``. Every measured figure in it comes from run full-18,
   the release run of 2.0, one ``make signoff`` from an empty build folder in a fresh clone at commit
   d125c42, and from the hand-off views that ``make handoff`` wrote from full-18's final database in the same
   run. The only exceptions are release 1.2's figures in the section Release 2.0, which name full-16.

   Release 2.0 is not signed off. The verdict of full-18's sign-off is ``SIGNOFF OPEN tl1 (not signed off): 27
   passed; open: drc; not applicable: frozen, antenna, rebuilt, levels, faults, record``, and its report gives
   the verdict ``OPEN`` with no failed check. The DRC check stays open on a pending row that gives the tool as
   its reason, and the block is not signed off while that row stands. The row's 58 markers of rule M4.S.2 lie
   inside the SRAM abstract. Six checks do not apply. The configuration freezes nothing and lists no rebuilt
   view and no fault case, no macro is a hardened block without a netlist, the kit has no antenna rules, and
   the record check writes its figures without comparing them. Routing, LVS and IR drop measure clean, setup,
   hold, the port window, clock slew, signal slew and capacitance are met at every corner, and the power goal
   of 140 mW at SS is met. The figures below give each of these, so plan your integration around them.

   Of the 24 steps of the run's script, 23 passed. The fault case of the physical report's threshold check
   could not plant its fault, because too few LVT cells were left after the leakage recovery, so that check
   was not seen to fail on a bad input in this run. The case was fixed after the release commit, and on
   full-18's final database it then made the check fail as it should. No figure of this guide comes from
   that step.

Release 2.0
-----------

Release 2.0 ships level ``tl1``, cell ``tl1``, the low-power spin of the block, placed and routed afresh
from its RTL. Integrate ``tl1`` for release 2.0. Release 1.2's level ``tl1_eco1``, its target
``make eco1-handoff`` and its spare map are not part of release 2.0 and are not on the main line. They stay
at release 1.2's commit, which the releases table gives (*OLONGAPO-TL1 releases*).

The function at the ports is that of release 1.2. The prefetch page rule, which release 1.2 made in the
metal layers alone, is now part of the RTL (*OLONGAPO-TL1 texture L1 cache*, section Page rule, and
*OLONGAPO-TL1 interface*, sections L2 link and Cache behaviour). The ports, pins and pin order, the outline
and floorplan, the clocks, the port budgets, both SDCs and the supply pins are those of release 1.2. The
pin files written from release 1.2's floorplan, from release 2.0's floorplan and by full-18's hand-off are
identical but for the header line that names their database, with 145, 543, 556 and 144 pins on the west,
east, south and north edges. A compute-unit top that integrated release 1.2 therefore takes release 2.0's
views in place of those of ``tl1_eco1``, adds the kit's RVT views, and needs no other change.

The changes lie inside the block and lower its power (*OLONGAPO-TL1 texture L1 cache*, sections Needed
banks, Leakage recovery and Clock structure, and *OLONGAPO-TL1 interface*, section Bank reads).

- A read enables only the data banks that the active lanes of its request need, by a 16-bit needed-bank
  mask that travels with the request. Fill writes still take all eight banks of their half.
- Each data bank's clock passes a clock gate of its own, ``tl1_bank_clock_gate`` on an
  ``ICGx8DC_ASAP7_75t_L`` cell, with the bank's chip enable as its enable and ``scan_en`` as its test
  enable. The gate stands in the reserved site beside the bank's clock pin, behind a ``BUFx16f`` feed
  buffer that the two banks of a pin channel share. A bank that is neither read nor written sees no clock
  edge.
- The line register is kept in 16 slices of 64 bits, and a slice loads only when its bank was read.
- After routing, a leakage recovery stage swaps cells to the next higher threshold voltage in the same
  footprint, SLVT to LVT and LVT to RVT, wherever a path keeps 35 ps of setup slack at SS. The timing ECO
  after it may also take a cell one threshold higher for hold.

The power goal of release 2.0 is at most 140 mW at SS in the bench's workload, against release 1.2's
159.4 mW (full-16). Of each such figure, 68 mW is the fixed allowance for the SRAM macros that the IR drop
target assumes, which sign-off adds on top of the SRAM views' own clock energy. No design change recovers
that part. In full-18 the recovery stage swapped 44,055 cells, 3,571 from SLVT to LVT and 40,484 from LVT to
RVT (full-18, recovery summary), and the block drew 134.1 mW (full-18, sign-off).

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Release 2.0 against release 1.2
   * - Level to integrate
     - ``tl1``, cell ``tl1``, in place of release 1.2's ``tl1_eco1``
   * - Function
     - Unchanged at the ports. The page rule is in the RTL, and the banks are read by need inside the block
   * - Ports, pins, pin order, outline
     - Unchanged. The pin files of both floorplans and of full-18's hand-off are identical but for their
       header line
   * - Clocks, port budgets, SDCs
     - Unchanged
   * - Supply pins
     - Unchanged, the same M7 straps
   * - Layers and cells
     - The same layers, M2 to M7 for signals and M1 to M7 for the grid, with M8 and M9 left to you. RVT
       cells are now used beside LVT and SLVT cells, so a top that reads the netlist or the database needs
       the kit's RVT LEF and Liberty views. The GDS already holds the kit's layouts of all three
   * - Masks remade
     - All. The block is placed and routed afresh, so release 2.0 is a full-layer spin
   * - Hand-off views
     - Release 1.2's views without its spare map, written by ``make handoff`` into ``build/tl1/handoff``.
       No ECO is made on release 2.0, so no spare map comes with them (see Hand-off views)

The table sets release 1.2's figures from full-16 beside release 2.0's from full-18.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Release 1.2 (full-16)
     - Release 2.0 (full-18)
   * - Sign-off verdict
     - ``SIGNOFF OPEN``, drc alone open on its ``tool:`` row, frozen passing
     - ``SIGNOFF OPEN``, 27 passed, drc alone open on its ``tool:`` row
   * - Worst setup at SS, func mode
     - +5.4 ps, on the stride unit's path through ``sum_offset[1]``
     - +16.6 ps, on the path from ``u_pfctl.use_held`` to ``u_tag_pipe.s2_tags[63]``
   * - Hold at FF, func mode
     - +7.9 ps
     - +6.8 ps
   * - Timing model check, port checks compared at SS and FF
     - 2,053, all matching
     - 2,053, all matching
   * - Power at SS
     - 159.4 mW
     - 134.1 mW, within the goal of 140 mW
   * - Standard cells by threshold voltage, fillers, decaps and taps aside
     - LVT and SLVT only
     - LVT 37.5%, SLVT 1.0%, RVT 61.4% (physical report)

What you provide and what you receive
-------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - You provide
     - Requirement
   * - Clocks
     - ``clk`` at 889 ps and ``axi_clk`` at 1,778 ps, divided from ``clk``, with rising edges aligned within
       20 ps at the block's pins at every corner
   * - Resets
     - ``rst_n`` and ``axi_rst_n``, active low, each held for at least 3 cycles of its running clock.
       ``rst_n`` is released only after L2 has drained every fill and credit owed to the block
   * - Supply
     - VDD and VSS from your horizontal M8 straps onto the block's vertical M7 straps, crossing them every
       20 um, with the drop in your grid budgeted outside the block's 3% share
   * - Routing space
     - None inside the block on M1 to M7. M8 and M9 over the block are yours
   * - Neighbours
     - Texture address unit on the west edge, filter unit on the east edge and L2 on the south edge, each
       with its pins in the order of its pin file, within the port budgets below
   * - Test
     - ``scan_en`` and ``scan_mode`` low in function, both high in shift, and 16 scan chains driven from the
       tester at up to 200 MHz

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - You receive
     - Contents
   * - Layout
     - The routed database and the GDS, with the SRAM macros as abstracts
   * - Abstract
     - The LEF abstract, with pins, obstructions and the M7 supply straps as pins
   * - Netlists
     - The scan netlist with and without its physical cells, on the kit's LVT, SLVT and RVT cells, and the
       table of its scan chains
   * - Parasitics
     - SPEF at SS and at FF
   * - Constraints
     - The SDC of the functional mode and of the shift mode
   * - Timing model
     - Liberty models of the block at SS and at FF, checked against the block's own timing
   * - Pin orders
     - One file for each neighbour, with each pin's layer, side and offset, in order along the edge
   * - Spare table
     - Each spare cell and tie cell with its place, group and use

Clocks
------

The block takes two clocks, which you must deliver as follows.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Pin
     - Period
     - Requirement
   * - ``clk``
     - 889 ps (1.125 GHz)
     - Core clock. 5 ns in shift mode.
   * - ``axi_clk``
     - 1,778 ps
     - Divided by two from ``clk`` in the compute unit, with rising edges aligned with ``clk``. The two pins
       may differ by at most 20 ps at every corner. 5 ns in shift mode.

The block has no synchronizer between the two domains. The paths between them are timed as synchronous paths,
with the 20 ps added to their setup and hold uncertainty (47 ps and 28 ps in place of 27 ps and 8 ps). A skew
above 20 ps between the pins at any corner invalidates the block's timing, so balance the two pins of each
compute unit against each other, not only against your own registers.

Each clock has its own tree inside the block. The tree builder gives ``axi_clk`` a chain of delay stages at its
root, so that its registers are clocked at about the same time as those of ``clk``. The table gives the
insertion delay from each pin to the block's registers, as the timing models carry it. It is counted from the
pin with an ideal edge there, so your own tree's delay to the pin comes on top of it.

.. list-table::
   :header-rows: 1
   :widths: 16 12 24 24 24

   * - Clock
     - Corner
     - Shortest, rise (ps)
     - Longest, rise (ps)
     - Port budgets count from (ps)
   * - ``clk``
     - SS
     - 269.04
     - 469.56
     - 292.69 to 307.11
   * - ``axi_clk``
     - SS
     - 274.27
     - 297.86
     - 274.91 to 280.53
   * - ``clk``
     - FF
     - 170.09
     - 316.10
     - 177.66 to 185.50
   * - ``axi_clk``
     - FF
     - 168.89
     - 184.97
     - 169.27 to 172.25

The first two columns are the model's minimum and maximum clock tree paths, and the last column is the early
and late arrival at the register nearest the mean, from which the SDC counts the port budgets (full-18,
hand-off views). Sign-off drives the pins through the SDC's ``BUFx2`` driving cell, and with it measured a mean
arrival of 345.9 ps for ``clk`` and 320.8 ps for ``axi_clk`` at SS, and 204.9 ps and 189.2 ps at FF (full-18,
sign-off).

Because the budgets count from the mean arrival at the registers, the block's insertion delay does not enter
your budgets. The timing model's arcs are counted from its clock pins instead, and so they include the
insertion delay. Give the model's clock pins no latency of their own.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Pin
     - Domain
     - Behaviour
   * - ``rst_n``
     - ``clk``
     - Active low. Synchronized inside the block by two flip-flops, for both assertion and release, which
       take effect at the second rising edge of ``clk``. Clears the core and then its tags for 64 cycles
   * - ``axi_rst_n``
     - ``axi_clk``
     - Active low. Synchronized in the same way on ``axi_clk``. Returns the configuration registers to their
       defaults and leaves the cache running

Both pins may change at any time. Keep each clock running while its reset is asserted, for at least 3 of its
cycles. The exact edges at which each output changes are given in the interface document (*OLONGAPO-TL1
interface*, section Resets).

L2 serves other clients and is not reset with the block. Release ``rst_n`` in this order.

#. Stop offering requests on the west edge and assert ``rst_n``.
#. Wait until L2 has returned every fill beat and every credit for the block's earlier requests. The block
   ignores fills and credits while in reset and starts again with 8 credits and free miss buffers, so a late
   fill or credit would be taken for a new request.
#. Release ``rst_n``. The block clears its tags for 64 cycles and then raises ``req_ready``.

A reset of the AXI domain alone leaves the cache running. Reset the AXI4-Lite manager with it, because
responses owed at the reset are not given. With R the first ``axi_clk`` edge at which ``axi_rst_n`` is sampled
high, the slave's readys can rise at R+2, so the first transfer is accepted at R+3 at the earliest.

AXI4-Lite
---------

The slave raises ``s_axi_awready`` and ``s_axi_wready`` together, for one cycle, only after it has seen both
``s_axi_awvalid`` and ``s_axi_wvalid`` high, and ``s_axi_arready`` only after it has seen ``s_axi_arvalid``.
The AXI rules allow this, but your manager must drive W without waiting for ``s_axi_awready``, or no write
completes. Each transfer costs one ``axi_clk`` cycle more than a slave with its ready held high, and the slave
takes one write and one read at a time. A ``COMMAND.INVALIDATE`` write made while ``INVALIDATE_BUSY`` is 1 is
dropped. Nothing is lost by this, because the invalidate already requested or running still clears every line
present at the write.

Supply
------

The block's supply pins are its vertical M7 straps. Feed them from your horizontal M8 straps, crossing the
block's M7 straps every 20 um along each strap.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Straps
     - 24 VDD and 24 VSS on M7 in full-18, 0.544 um wide. 23 of each lie on a 10.8 um pitch for each net, and
       one more pair crosses the tag column, halfway between the two pairs over it
   * - Positions
     - VSS from x = 3.888 um, VDD from x = 4.624 um on the pitch, and the tag column's pair at x = 30.888 um
       and 31.624 um (left edges), each strap from y = 2.151 um to 157.149 um
   * - IR-drop share
     - 3% of the supply, 18.9 mV at 0.63 V (SS), static, with the M8 crossings as ideal sources
   * - Your share
     - The drop in your grid down to the M8 straps, on top of the block's 3%

Sign-off draws the block's current from the same feed, a point every 20 um along each M7 strap
(``signoff/tl1.sources.toml``, written by ``make power-sources``). The 3% is the block's own share, and
full-18 meets it on both rails. Fed at these points, sign-off measured a static drop of 14.0 mV (2.22%) on
VDD and 10.3 mV (1.64%) on VSS, both worst at tag macro 1 in the west column (full-18, sign-off). The block
drew 134.1 mW at SS in the bench's workload, 110.3 mW of it in the SRAM macros with their fixed allowance
of 68 mW, and 6.7 mW in the clock (full-18, sign-off). The SRAM macros have typical views only, so both
figures are estimates.

Routing layers and abstract
---------------------------

The block routes its signals on M2 to M7 and uses M1 to M7 for its grid. M8 and M9 are left entirely to you,
for the compute unit's grid and for routing over the block. The summary of the abstract (full-18, hand-off
views) shows what the LEF abstract holds.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - In the abstract
   * - Size
     - 251.64 x 159.30 um
   * - Signal pins
     - 1,388, of which 688 on M4 (west and east edges) and 700 on M5 (north and south edges)
   * - Supply pins
     - VDD and VSS, 24 shapes each, all on M7
   * - Obstructions
     - M1 to M7 over the block, and the cells' threshold-voltage implant layers (LVTN, LVTP, RVTN, RVTP,
       SLVTN, SLVTP)
   * - M8, M9 and the vias V7 and V8
     - No shape

``scripts/handoff_abstract.py`` writes this summary with every ``make handoff`` and fails when a supply pin
lies off M7, when a pin or obstruction reaches M8, M9, V7 or V8, or when the obstructions or a supply net are
missing. ``make check-abstract-fault`` shows it failing on a bad abstract.

Pins and pin orders
-------------------

Each edge faces one neighbour. The floorplan places each edge's pins as one ordered group, or as several, and
``make handoff`` writes each edge's pins from the final database into a pin file, in order along the edge.
Each line gives the pin's name, layer, side and the offset of its centre from the block's lower left corner
along that edge, in um. Take the coordinates from these files, since the pin placer chooses where a group sits
within its region. The figures below are full-18's (hand-off views).

.. list-table::
   :header-rows: 1
   :widths: 18 18 8 8 48

   * - Edge and neighbour
     - Pin file
     - Pins
     - Layer
     - Order and offsets
   * - West, texture address unit
     - ``tl1_pins_west.txt``
     - 145
     - M4
     - South to north in one group from 67.884 to 81.708 um: ``req_valid``, ``req_ready``,
       ``req_line_addr[0:32]``, ``req_word_sel[0:79]``, ``req_lane_mask[0:15]``, ``req_wave_id[0:5]``,
       ``req_id[0:7]``
   * - East, filter unit
     - ``tl1_pins_east.txt``
     - 543
     - M4
     - South to north in one group from 53.484 to 105.516 um: ``tex_valid``, ``tex_lane_mask[0:15]``,
       ``tex_wave_id[0:5]``, ``tex_req_id[0:7]``, ``tex_data[0:511]``
   * - South, L2
     - ``tl1_pins_south.txt``
     - 556
     - M5
     - West to east in six groups: request and control from 44.364 to 48.012 um (``l2_req_valid``,
       ``l2_req_line_addr[0:32]``, ``l2_req_id[0:2]``, ``l2_req_prefetch``, ``l2_req_credit``),
       ``l2_fill_data[0:127]`` from 72.876 um, ``l2_fill_data[128:255]`` from 122.316 um, fill control at
       149.580 to 149.964 um (``l2_fill_valid``, ``l2_fill_id[0:2]``, ``l2_fill_beat``),
       ``l2_fill_data[256:383]`` from 152.556 um and ``l2_fill_data[384:511]`` from 201.996 to 214.188 um
   * - North, compute-unit top
     - ``tl1_pins_north.txt``
     - 144
     - M5
     - West to east in four groups: ``s_axi_*`` with ``axi_rst_n`` and chain 15's scan pins from 41.292 to
       51.660 um, ``scan_en``, ``scan_mode`` and chains 0 to 6 from 124.908 um, ``rst_n``, ``clk`` and
       ``axi_clk`` at 147.852 to 148.044 um, and chains 7 to 14 from 158.892 to 160.332 um

Each fill data group lies below the column pair whose banks it writes, so its bits rise straight to those
banks. The fill control pins sit between the groups of pairs 1 and 2, at the middle of the bank array, since
``l2_fill_valid`` enables the fill input register of all four pairs. On the east edge the sideband comes first
in its group, below the texel data.

The block is built to these port budgets, counted from the mean clock arrival at its registers. The SDC of the
functional mode holds them.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Ports
     - Clock
     - Budget, input and output
     - Neighbour
   * - ``req_*``
     - ``clk``
     - 355 ps
     - Texture address unit
   * - ``tex_*``
     - ``clk``
     - 400 ps (outputs)
     - Filter unit
   * - ``l2_*``
     - ``clk``
     - 485 ps
     - L2
   * - ``s_axi_*``
     - ``axi_clk``
     - 890 ps
     - Compute-unit top
   * - ``scan_in[0:14]``, ``scan_out[0:14]``
     - ``clk``
     - 444 ps
     - Compute-unit top
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``axi_clk``
     - 889 ps
     - Compute-unit top

Hand-off views
--------------

``make handoff`` writes every view from the final database into ``handoff`` in the build folder, and never
starts the flow. It stops with a message when the final database is missing, so run it after ``make final`` or
``make signoff``. None of the views is committed. On full-18's final database it took 4 minutes 30 seconds on
2 threads and wrote 565 MB, most of it in the database, the GDS and the two SPEF files.

Take release 2.0's views from ``build/tl1/handoff``, the folder of level ``tl1``. Release 2.0 has no ECO, so
no spare map comes with them.

.. list-table::
   :header-rows: 1
   :widths: 26 48 26

   * - File
     - Contents
     - Written by
   * - ``tl1.odb``, ``tl1.gds``
     - The routed database and the GDS of the final stage. The GDS holds the kit's layouts of the LVT, SLVT
       and RVT cells. The SRAM macros have no layout in the kit and stay as abstracts in the GDS
     - The final stage
   * - ``tl1.v``
     - The scan netlist without the cells that have no signal pin (fillers, decaps, taps). It instantiates
       LVT, SLVT and RVT cells of the kit
     - ``scripts/scan_netlist.tcl``
   * - ``tl1_physical.v``
     - The same netlist with the fillers, decaps and taps
     - ``scripts/handoff_views.tcl``
   * - ``tl1_scan_chains.txt``
     - Each chain's clock, length, scan-in and scan-out ports, and its first and last flip-flop
     - ``scripts/handoff_views.tcl``
   * - ``tl1_ss.spef``, ``tl1_ff.spef``
     - Parasitics, extracted in each corner's own session with the kit's extraction rules. The kit has one set
       of rules, so both files hold the same values
     - ``scripts/handoff_model.tcl``
   * - ``tl1_clocks.sdc`` or ``tl1_1250_clocks.sdc``
     - The level's clock periods ``core_period`` and ``axi_period``, as committed. Read it before
       ``tl1_func.sdc``, which uses them
     - Copied
   * - ``tl1_func.sdc``, ``tl1_shift.sdc``
     - The constraints of the functional and the shift mode, as committed
     - Copied
   * - ``tl1.lef``
     - The LEF abstract
     - ``scripts/handoff_views.tcl``
   * - ``tl1_ss.lib``, ``tl1_ff.lib``
     - The timing models at SS and FF, library ``tl1_ss`` or ``tl1_ff``, cell ``tl1``
     - ``scripts/handoff_model.tcl``
   * - ``tl1_pins_west.txt`` and the east, south and north files
     - The pin orders
     - ``scripts/handoff_views.tcl``
   * - ``tl1_spares.txt``
     - Each spare cell and tie cell's instance, master, lower-left corner in um, orientation, group and use
       (free, used or tie)
     - ``scripts/handoff_views.tcl``
   * - ``check/``, ``logs/``
     - The abstract's summary, the timing model check's tables and the logs
     - The scripts above

Spare cells
-----------

The block carries 32 groups of spare cells for a logic fix in the metal layers alone, spread over the logic
in proportion to its cells (*OLONGAPO-TL1 texture L1 cache*, section Spare cells). Each group holds 31
cells: six XNOR2, two XOR2, six NAND2, six NOR2, three inverters, one each of AOI21, OAI21, AOI22 and OAI22,
a buffer, a tie high, a tie low and one scan flip-flop. Their names begin with ``spare_`` and the group's
two-digit number. Every input is tied low by a tie cell of the group, named ``spare_NN_tie_K``, and every
output is open. The spare flip-flops' clock pins are on ``clk``'s ungated tree, balanced with the other
registers, so a fix that uses one wires only its data input and output. ``tl1_spares.txt`` lists every spare
cell with its place and group.

``tl1_spares.txt`` marks a spare as used when its output drives a load, which only a metal-only fix makes.
Release 2.0 has no such fix, since its page rule is in the RTL, so no spare is used. full-18's table lists
1,120 spare cells and ties, none of them used (full-18, hand-off views). The leakage recovery and the timing
ECO leave the spares and their ties as placed, at their own threshold voltage.

The spares are part of the netlists that the hand-off writes, and they are fixed in the layout. Keep them
out of any optimization at the top, for example with ``set_dont_touch`` on ``spare_*``, so that they stay
free for a later fix.

Timing model
------------

The timing models describe the block at its ports. Each holds setup and hold arcs from every input that
reaches a register to ``clk`` or ``axi_clk``, a clock-to-output arc from the clock to every registered output,
and the clock tree paths of both clocks. The reset inputs have a setup arc only, since their hold is not
checked. The 35 inputs that drive nothing (the byte offsets of the AXI addresses, the reserved write data bits
and three write strobes) have no arc.

Each model is written in an OpenROAD session of its own with only its corner loaded, from the routed database
with that corner's extracted parasitics, by OpenSTA's ``write_timing_model``. With several corners loaded the
fast model would receive the slow clock-to-output and hide hold misses. The models are written from a copy of
the functional SDC without its ``set_driving_cell`` line, which ``make handoff`` generates in the build
folder, because ``write_timing_model`` would otherwise count the clock pin's driving cell into every arc.

To use them, read ``tl1_ss.lib`` for the SS corner and ``tl1_ff.lib`` for the FF corner, for example with
``read_liberty -corner`` for each of your corners, and instantiate cell ``tl1``. Deliver the clocks to its pins
and let your own SDC set the neighbours' delays, loads and drivers. Keep the following in mind.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Limit of the model
     - What to do
   * - No on-chip variation derate
     - ``write_timing_model`` sets the SDC's derates aside, and your derates reach the clock-to-output arcs but
       not the setup and hold constraints. In full-18 the block's own derated slack on the inputs is smaller
       by up to 47.7 ps at SS and 27.5 ps at FF (full-18, hand-off views, the port tables in
       ``handoff/check/``). Keep that margin on the inputs' setup and hold, or time the compute unit flat with
       the block's netlist and SPEF
   * - Late clock-to-output only
     - The model gives each output one clock-to-output, the late one, so its output hold slack is optimistic
       by the spread between late and early arrival. In full-18 that is 19.7 ps on average and 115.1 ps at
       most at SS, and 9.6 ps on average and 63.2 ps at most at FF (full-18, hand-off views), the worst on
       ``req_ready`` and the AXI readys, whose reset gating gives them a longer path. Take output hold from
       the block's own figures below
   * - Output load
     - The output tables take the load at the pin for the whole net, so they leave out the block's wire to
       the pin. The model's clock-to-output is then early on the scan outputs, by up to 3.03 ps at SS on
       ``scan_out[8]`` and 3.00 ps at FF on ``scan_out[3]`` (full-18, hand-off views)
   * - Input slew
     - Setup and hold are single values, written with ideal input slews. Your drivers' slews do not change
       them
   * - SRAM macros
     - Paths through the macros rest on their typical-only views, derated by 10% in the block's own timing

``make handoff`` checks each model with ``scripts/check_timing_model.tcl``, and ``make check-timing-model``
runs that check again on the written models. The check times the routed block with its SPEF at the model's
corner, then times the model inside a wrapper with the same SDC, and compares every port's setup and hold
slack against its budget. Both sides are timed without derates, as the model is written. It fails when an
input differs by more than 1 ps or an output by more than 8 ps, or when a port has a path on one side only.
Output hold is reported as the model's optimism and not compared. ``make check-timing-model-fault`` gives the
check the FF model under the SS model's name and conditions. On full-18's models the check then fails on 2,035
of the 2,053 compared port checks, as it should.

Slack against the port budgets, in ps, worst port of each kind (full-18, hand-off views). "Model" is the model
timed against the budgets, "block" the block's own port timing without derates, and "derated" the block with
the SDC's derates and without input drivers.

.. list-table::
   :header-rows: 1
   :widths: 18 8 14 20 20 20

   * - Check
     - Corner
     - Ports
     - Model
     - Block
     - Derated
   * - Input setup
     - SS
     - 708
     - +100.78, ``l2_fill_valid``
     - +100.78
     - +62.83, ``l2_fill_data[290]``
   * - Input hold
     - SS
     - 708
     - +34.49, ``l2_fill_data[319]``
     - +34.49
     - +1.67, ``l2_fill_data[319]``
   * - Output setup
     - SS
     - 637
     - +154.49, ``scan_out[4]``
     - +152.45
     - +139.17, ``scan_out[4]``
   * - Output hold
     - SS
     - 637
     - +119.86, ``scan_out[15]``
     - +108.77
     - +101.00, ``tex_data[102]``
   * - Input setup
     - FF
     - 708
     - +211.08, ``l2_fill_valid``
     - +211.08
     - +192.23, ``l2_fill_valid``
   * - Input hold
     - FF
     - 708
     - +11.66, ``l2_fill_data[319]``
     - +11.67
     - -8.58, ``l2_fill_data[319]``
   * - Output setup
     - FF
     - 637
     - +277.52, ``scan_out[4]``
     - +275.84
     - +268.74, ``scan_out[4]``
   * - Output hold
     - FF
     - 637
     - +55.46, ``scan_out[15]``
     - +50.41
     - +47.49, ``scan_out[15]``

The model meets every budget at both corners. The derated block, timed without input drivers, misses the
input hold budget at FF on two ports, by 8.58 ps on ``l2_fill_data[319]`` and by 1.66 ps on
``l2_fill_data[252]``, and meets every other budget (full-18, hand-off views). With the SDC's ``BUFx2``
driving cell on the inputs, sign-off meets hold at every corner, by 15.9 ps at SS and by 6.8 ps at FF, both
on scan paths between registers inside the block (full-18, sign-off). The slew stage added 57 buffers on 53
nets, each with loads over its target of 288 ps or, for 21 nets of 32 loads or more, over 240 ps (full-18,
slew log). After the leakage recovery, the timing ECO on the routed database swapped 5 cells, 3 of them for
hold, 2 for setup and none for slew (full-18, ECO log). Sign-off finds no pin over the slew limit or over its
load limit at any corner (full-18, sign-off). The model leaves the derates out and shows 11.66 ps on
``l2_fill_data[319]`` at FF, where the derated block without a driver has -8.58 ps. Keep that margin of
20.2 ps on the inputs' hold in your own timing, or time the compute unit flat with the block's netlist and
SPEF. Without the delay of a driver such as the SDC's ``BUFx2``, these two fill inputs miss hold at FF.

Scan and test modes
-------------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Mode
     - ``scan_en``
     - ``scan_mode``
     - Clocks and use
   * - ``func``
     - 0
     - 0
     - ``clk`` 889 ps, ``axi_clk`` 1,778 ps. Normal operation, timed by ``tl1_func.sdc``
   * - ``shift``
     - 1
     - 1
     - ``clk`` and ``axi_clk`` both 5 ns (200 MHz). Scan shift, timed by ``tl1_shift.sdc``

``scan_mode`` bypasses both reset synchronizers, so that the tester controls the resets from the pins. The clock
gates take ``scan_en`` as their test enable, so every scan flip-flop shifts. The data banks' clock gates take
it too, so every bank is clocked while ``scan_en`` is high. Every flip-flop is a scan flip-flop except the four
of the reset synchronizers.

The flow stitches 16 chains. The table below is full-18's (hand-off views). ``tl1_scan_chains.txt`` gives the
same with each chain's first and last flip-flop, traced through the buffers and inverters of the final netlist.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - Chains
     - Clock
     - Length
     - Ports
   * - 0, 7
     - ``clk``
     - 707 each
     - ``scan_in[n]`` to ``scan_out[n]``
   * - 1 to 6, 8 to 14
     - ``clk``
     - 708 each
     - ``scan_in[n]`` to ``scan_out[n]``
   * - 15
     - ``axi_clk``
     - 73
     - ``scan_in[15]`` to ``scan_out[15]``

The chains hold 10,691 scan flip-flops, and the 32 spare scan flip-flops are on no chain (full-18, hand-off
views). Each stage inverts, since the kit's scan flip-flop has only an inverted output, so a chain of odd
length returns its input inverted. The thirteen chains of 708 return it true, and chains 0, 7 and 15 return
it inverted. A load takes 708 shift cycles, 3.5 us at 200 MHz. ``make scan-shift`` shifts a stream through
all 16 chains of the final netlist without delays, and passed on full-18 (full-18, project scripts). The
shift constraints time the reset inputs as synchronous inputs, which the flow does not repair, and in full-18
they meet hold in shift mode. Sign-off meets hold in shift mode at every corner, with its smallest slack of
6.8 ps at FF on the same path as in the functional mode (full-18, sign-off).

Figures of the final run
------------------------

All figures below are from run full-18. Each row names where it was measured.

.. list-table::
   :header-rows: 1
   :widths: 28 20 34 18

   * - Item
     - Limit
     - full-18
     - Measured by
   * - Outline
     - 1.6:1, 48% starting utilization
     - Die 251.64 x 159.30 um (40,086 um2), core 247.32 x 154.98 um, 57% utilization after routing
     - Sign-off
   * - Cells
     - About 50,000
     - 65,883 placed, fillers and taps aside, with 20 SRAM macros
     - Sign-off
   * - Setup, func mode
     - 889 ps
     - +16.6 ps at SS, +122.9 ps at TT, +172.3 ps at FF
     - Sign-off
   * - Hold, func mode
     - 8 ps uncertainty
     - +15.9 ps at SS, +12.0 ps at TT, +6.8 ps at FF
     - Sign-off
   * - Hold, shift mode
     - 8 ps uncertainty
     - +15.9 ps at SS, +12.0 ps at TT, +6.8 ps at FF
     - Sign-off
   * - Port registers against the mean arrival
     - Within 44.5 ps
     - Up to 24.5 ps at SS, none of the 1,563 of ``clk`` outside. Those of ``axi_clk`` lie within 9.0 ps,
       against their own limit of 88.9 ps
     - Sign-off
   * - Clock-pin slew at TT
     - 60 ps
     - 53.2 ps on the flip-flops. The physical report, which also counts the clock gates' clock pins,
       finds 57.5 ps at data bank 15's gate. The SRAM clock pins, which sign-off does not list, reach 24.0 ps
       at data bank 12
     - Sign-off, physical report
   * - Signal slew
     - 320 ps
     - None over at any corner. The worst pin is ``hold12464/Y`` at 294.4 ps at SS, and the worst at TT
       (253.5 ps) and FF (263.5 ps) is the test enable of the clock gate of a line register slice in the
       crossbar
     - Sign-off
   * - Load capacitance
     - Each cell's own limit
     - None over, worst 19.61 fF at SS on ``_62439_/Y`` against its 23.04 fF
     - Sign-off
   * - Static IR drop at SS
     - 3% per rail
     - VDD 14.0 mV (2.22%), VSS 10.3 mV (1.64%)
     - Sign-off
   * - Power at SS
     - Goal of release 2.0, at most 140 mW
     - 134.1 mW, 110.3 mW of it in the SRAM macros with their fixed allowance of 68 mW
     - Sign-off
   * - DRC and LVS
     - Clean
     - 58 DRC markers in 84 sampled windows, all of rule M4.S.2 and all inside the data banks' SRAM
       abstracts. No routing violation, short or open, and no LVS short or open
     - Sign-off
   * - Timing models
     - Match the block
     - Within 0.01 ps on inputs and 3.03 ps on outputs, on all 2,053 compared port checks at SS and at FF
     - Hand-off views
   * - Abstract
     - M8 and M9 free, supply on M7
     - Held, with 24 supply shapes of each net on M7
     - Hand-off views

The open DRC row is given with its figures in the sign-off report in the build folder
(``signoff/tl1/report.json``) and in the run record of full-18 (*full-18: release run of 2.0*, section
Results).
