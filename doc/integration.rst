OLONGAPO-TL1 integration guide
==============================

OLONGAPO-TL1 is the texture L1 cache that the compute-unit top places once in each of its 96 compute units.
It is one hardened block, ``tl1``, with its 16 data banks and 4 tag macros inside. It takes requests from the
texture address unit on its west edge, returns texels to the filter unit on its east edge, fetches lines from
L2 on its south edge, and has its clocks, resets, scan and AXI4-Lite on its north edge. This guide tells you,
as the integrator of the compute unit, what you must provide to the block and what you receive from it. The
ports and their behaviour are given in the interface document (*OLONGAPO-TL1 interface*, section Ports).

.. important::

   Every measured figure in this guide outside the section Releases 1.1 and 1.2 comes from run full-15,
   the release run of 1.1, one ``make signoff`` from an empty build folder at commit 586621f, and from the
   hand-off views that ``make handoff`` wrote from full-15's final database. The checkout moved forward to
   commit b63cc61 during the global route stage, so the project's scripts after sign-off ran at b63cc61.
   That commit changes only ``flow/reports.mk`` and run records, so no stage input differs from 586621f.

   Release 1.1 is not signed off. The verdict of full-15's sign-off is ``SIGNOFF OPEN tl1 (not signed off): 27
   passed; open: drc; not applicable: frozen, antenna, rebuilt, levels, faults, record``. The DRC check stays
   open on a pending row that gives the tool as its reason, and the block is not signed off while that row
   stands. The row's 58 markers of rule M4.S.2 lie inside the SRAM abstract. Six checks do not apply. The
   configuration freezes nothing and lists no rebuilt view and no fault case, no macro is a hardened block
   without a netlist, the kit has no antenna rules, and the record check writes its figures without comparing
   them. Routing, LVS and IR drop measure clean, and setup, hold, the port window, clock slew, signal slew and
   capacitance are met at every corner. The figures below give each of these, so plan your integration around
   them.

Releases 1.1 and 1.2
--------------------

Release 1.2 ships level ``tl1_eco1``. It is the same block ``tl1`` as release 1.1, with the prefetch page
rule made in the metal layers alone on release 1.1's routed database. Integrate ``tl1_eco1`` for release 1.2.
The top module, its ports, pins and pin order, the outline, the clocks, the port budgets and the supply
pins are those of release 1.1. A compute-unit top that integrated release 1.1 therefore takes release 1.2's
views in place of release 1.1's and needs no other change.

The change is in function only. A stride prefetch whose candidate lies outside the 4 KB page of the demand
line that formed it is discarded, so every prefetch request that L2 receives lies in that page
(*OLONGAPO-TL1 texture L1 cache*, section Page rule, and *OLONGAPO-TL1 interface*, sections L2 link and Cache
behaviour). The rule has no enable bit and no counter, so the register map is unchanged and no event
counter counts a discarded candidate. Each stride prefetches from fewer demand lines than in release 1.1, and a stride whose offset
ahead reaches 32 lines, as any stride of a page or more does, never prefetches.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Release 1.2 against release 1.1
   * - Level to integrate
     - ``tl1_eco1``, cell ``tl1``, the shipped level of release 1.2
   * - Function
     - The page rule above. Nothing else
   * - Ports, pins, pin order, outline
     - Unchanged
   * - Clocks, port budgets, SDCs
     - Unchanged
   * - Supply pins
     - Unchanged, the same M7 straps
   * - Layers
     - Base layers, M5 to M9 and V4 to V9 unchanged. The ECO reconnects 46 spare cells of groups 8 to 11 and
       routes 79 nets on M2 to M4
   * - Masks remade
     - M1 to M4 and V1 to V3. M1 changes because each new connection to a cell pin lays a ``VIA12``
   * - Hand-off views
     - The same views as release 1.1, written by ``make eco1-handoff`` at the release's commit into
       ``build/tl1_eco1/handoff``, and
       the spare map ``tl1_spare_map.txt`` beside them (see Hand-off views)

Sign-off of ``tl1_eco1`` holds the ports, pins, pin order, outline, placement, base layers and clock tree
against release 1.1's final database, together with the wires, vias and fill on M5 to M9 and V4 to V9. Its
goals allow no cell added, removed or moved. Its DRC item carries the same pending row as release 1.1's,
on the 24 nm gaps inside the SRAM abstract, which the ECO does not touch.

The figures of this guide are release 1.1's, from run full-15, unless they name full-16, the release run of 1.2.
The table gives release 1.2's own figures beside them.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Release 1.1 (full-15)
     - Release 1.2 (full-16)
   * - Sign-off verdict
     - ``SIGNOFF OPEN``, drc alone open on its ``tool:`` row
     - ``SIGNOFF OPEN``, drc alone open on its own ``tool:`` row, frozen passing
   * - Worst setup at SS, func mode
     - +22.6 ps
     - +5.4 ps, on the stride unit's path through ``sum_offset[1]``
   * - Hold at FF, func mode
     - +7.9 ps
     - +7.9 ps
   * - Timing model check, port checks compared at SS and FF
     - 2,053
     - 2,053, all matching
   * - Power at SS
     - 159.4 mW
     - 159.4 mW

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
     - The scan netlist with and without its physical cells, and the table of its scan chains
   * - Parasitics
     - SPEF at SS and at FF
   * - Constraints
     - The SDC of the functional mode and of the shift mode
   * - Timing model
     - Liberty models of the block at SS and at FF, checked against the block's own timing
   * - Pin orders
     - One file for each neighbour, with each pin's layer, side and offset, in order along the edge
   * - Spare map
     - Release 1.2 only. The spare cells that the page rule uses, with their groups and functions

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
     - 291.26
     - 493.21
     - 331.94 to 345.94
   * - ``axi_clk``
     - SS
     - 305.12
     - 335.36
     - 306.09 to 311.94
   * - ``clk``
     - FF
     - 180.81
     - 324.71
     - 203.05 to 210.75
   * - ``axi_clk``
     - FF
     - 189.09
     - 206.37
     - 189.91 to 192.85

The first two columns are the model's minimum and maximum clock tree paths, and the last column is the early
and late arrival at the register nearest the mean, from which the SDC counts the port budgets (full-15,
hand-off views). Sign-off drives the pins through the SDC's ``BUFx2`` driving cell, and with it measured a mean
arrival of 367.7 ps for ``clk`` and 359.3 ps for ``axi_clk`` at SS, and 216.8 ps and 211.2 ps at FF (full-15,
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
     - 24 VDD and 24 VSS on M7 in full-15, 0.544 um wide. 23 of each lie on a 10.8 um pitch for each net, and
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
full-15 meets it on both rails. Fed at these points, sign-off measured a static drop of 14.0 mV (2.22%) on
VDD and 10.3 mV (1.64%) on VSS, both worst at tag macro 1 in the west column (full-15, sign-off). The block
drew 159.4 mW at SS in the bench's workload, 131.9 mW of it in the SRAM macros and 6.8 mW in the clock
(full-15, sign-off). The SRAM macros have typical views only, so both figures are estimates.

Routing layers and abstract
---------------------------

The block routes its signals on M2 to M7 and uses M1 to M7 for its grid. M8 and M9 are left entirely to you,
for the compute unit's grid and for routing over the block. The summary of the abstract (full-15, hand-off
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
     - M1 to M7 over the block, and the cells' threshold-voltage implant layers (LVTN, LVTP, SLVTN, SLVTP)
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
within its region. The figures below are full-15's (hand-off views).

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
``make signoff``. None of the views is committed. On full-15's final database it took 3 minutes 48 seconds on
2 threads and wrote 527 MB, most of it in the database, the GDS and the two SPEF files.

For release 1.2, ``make eco1-handoff`` at the release's commit runs the same ``make handoff`` on ``tl1_eco1``'s final database, with
both timing models checked, and writes the views into ``build/tl1_eco1/handoff``. It then copies the ECO's
spare map beside them as ``tl1_spare_map.txt``. Take release 1.2's views from that folder.

.. list-table::
   :header-rows: 1
   :widths: 26 48 26

   * - File
     - Contents
     - Written by
   * - ``tl1.odb``, ``tl1.gds``
     - The routed database and the GDS of the final stage. The SRAM macros have no layout in the kit and stay
       as abstracts in the GDS
     - The final stage
   * - ``tl1.v``
     - The scan netlist without the cells that have no signal pin (fillers, decaps, taps)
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
   * - ``tl1_spare_map.txt``
     - Release 1.2 only. Each spare cell that the ECO uses, with its instance, group, master, the name of the
       in-page bit's gate that it makes, and its function as output net, cell type and input nets
     - ``eco/edit.tcl`` at release 1.2's commit, copied by ``make eco1-handoff``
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

Release 1.2's page rule uses 46 spare cells of groups 8 to 11 (NAND2, NOR2, inverters, AOI and OAI gates)
and no spare flip-flop. ``tl1_spare_map.txt`` names them with their functions, and ``tl1_spares.txt`` marks
them used, since their outputs drive a load. The other spares stay free for a later fix.

The spares are part of the netlists that the hand-off writes, and they are fixed in the layout. Keep them
out of any optimization at the top, for example with ``set_dont_touch`` on ``spare_*``, so that the free
ones stay free for a fix and the used ones keep the page rule.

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
       not the setup and hold constraints. In full-15 the block's own derated slack on the inputs is smaller
       by up to 46.5 ps at SS and 27.5 ps at FF (full-15, hand-off views, the port tables in
       ``handoff/check/``). Keep that margin on the inputs' setup and hold, or time the compute unit flat with
       the block's netlist and SPEF
   * - Late clock-to-output only
     - The model gives each output one clock-to-output, the late one, so its output hold slack is optimistic
       by the spread between late and early arrival. In full-15 that is 18.0 ps on average and 102.8 ps at
       most at SS, and 8.7 ps on average and 62.8 ps at most at FF (full-15, hand-off views), the worst on
       ``req_ready`` and the AXI readys, whose reset gating gives them a longer path. Take output hold from
       the block's own figures below
   * - Output load
     - The output tables take the load at the pin for the whole net, so they leave out the block's wire to
       the pin. The model's clock-to-output is then early on the scan outputs, by up to 3.18 ps at SS on
       ``scan_out[9]`` and 4.24 ps at FF on ``scan_out[2]`` (full-15, hand-off views)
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
check the FF model under the SS model's name and conditions. On full-15's models the check then fails on 2,046
of the 2,053 compared port checks, as it should.

Slack against the port budgets, in ps, worst port of each kind (full-15, hand-off views). "Model" is the model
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
     - +90.76, ``l2_fill_valid``
     - +90.75
     - +54.64, ``l2_fill_data[435]``
   * - Input hold
     - SS
     - 708
     - +51.46, ``l2_fill_data[175]``
     - +51.45
     - +15.79, ``l2_fill_data[175]``
   * - Output setup
     - SS
     - 637
     - +125.69, ``scan_out[3]``
     - +123.39
     - +108.65, ``scan_out[3]``
   * - Output hold
     - SS
     - 637
     - +87.51, ``tex_data[337]``
     - +70.01
     - +64.73, ``tex_data[384]``
   * - Input setup
     - FF
     - 708
     - +183.41, ``l2_fill_valid``
     - +183.41
     - +160.47, ``l2_fill_valid``
   * - Input hold
     - FF
     - 708
     - +25.51, ``l2_fill_data[175]``
     - +25.51
     - +2.97, ``l2_fill_data[175]``
   * - Output setup
     - FF
     - 637
     - +248.28, ``scan_out[3]``
     - +244.74
     - +236.07, ``scan_out[3]``
   * - Output hold
     - FF
     - 637
     - +42.32, ``tex_data[119]``
     - +34.22
     - +31.42, ``tex_data[384]``

The model meets every budget at both corners. The derated block, timed without input drivers, meets every
budget too, with its smallest input hold slack of 2.97 ps at FF on ``l2_fill_data[175]`` (full-15, hand-off
views). With the SDC's ``BUFx2`` driving cell on the inputs, sign-off meets hold at every corner, by 20.4 ps
at SS from ``scan_in[3]`` and by 7.9 ps at FF on a path inside the tag pipeline (full-15, sign-off). The slew
stage split 11 nets with a buffer each, among them the outputs of five hold buffers in front of data bank 8's
write data pins (full-15, slew log). The timing ECO on the routed database then swapped 5 cells, 1 of them for
hold, 4 for setup and none for slew (full-15, ECO log). Sign-off finds no pin over the slew limit or over its
load limit at any corner (full-15, sign-off). The model leaves the derates out and shows 25.51 ps on
``l2_fill_data[175]`` at FF, where the derated block has 2.97 ps. Keep that margin on the inputs' hold in your
own timing, or time the compute unit flat.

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
gates take ``scan_en`` as their test enable, so every scan flip-flop shifts. Every flip-flop is a scan
flip-flop except the four of the reset synchronizers.

The flow stitches 16 chains. The table below is full-15's (hand-off views). ``tl1_scan_chains.txt`` gives the
same with each chain's first and last flip-flop, traced through the buffers and inverters of the final netlist.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - Chains
     - Clock
     - Length
     - Ports
   * - 0, 1, 3, 5, 7, 9, 11, 13
     - ``clk``
     - 685 each
     - ``scan_in[n]`` to ``scan_out[n]``
   * - 2, 4, 6, 8, 10, 12, 14
     - ``clk``
     - 686 each
     - ``scan_in[n]`` to ``scan_out[n]``
   * - 15
     - ``axi_clk``
     - 73
     - ``scan_in[15]`` to ``scan_out[15]``

The chains hold 10,355 scan flip-flops, and the 32 spare scan flip-flops are on no chain (full-15, hand-off
views). Each stage inverts, since the kit's scan flip-flop has only an inverted output, so a chain of odd
length returns its input inverted. The seven chains of 686 return it true and the other nine inverted. A load
takes 686 shift cycles, 3.4 us at 200 MHz. ``make scan-shift`` shifts a stream through all 16 chains of the
final netlist without delays, and passed on full-15 (full-15, project scripts). The shift constraints time the
reset inputs as synchronous inputs, which the flow does not repair, and in full-15 they meet hold in shift
mode. Sign-off meets hold in shift mode at every corner, with its smallest slack of 7.9 ps at FF on the same
path as in the functional mode (full-15, sign-off).

Figures of the final run
------------------------

All figures below are from run full-15. Each row names where it was measured.

.. list-table::
   :header-rows: 1
   :widths: 28 20 34 18

   * - Item
     - Limit
     - full-15
     - Measured by
   * - Outline
     - 1.6:1, 48% starting utilization
     - Die 251.64 x 159.30 um (40,086 um2), core 247.32 x 154.98 um, 56% utilization after routing
     - Sign-off
   * - Cells
     - About 50,000
     - 63,976 placed, fillers and taps aside, with 20 SRAM macros
     - Sign-off
   * - Setup, func mode
     - 889 ps
     - +22.6 ps at SS, +119.1 ps at TT, +158.6 ps at FF
     - Sign-off
   * - Hold, func mode
     - 8 ps uncertainty
     - +20.4 ps at SS, +15.8 ps at TT, +7.9 ps at FF
     - Sign-off
   * - Hold, shift mode
     - 8 ps uncertainty
     - +20.4 ps at SS, +15.8 ps at TT, +7.9 ps at FF
     - Sign-off
   * - Port registers against the mean arrival
     - Within 44.5 ps
     - Up to 37.0 ps at SS, none of the 1,561 of ``clk`` outside. Those of ``axi_clk`` lie within 12.7 ps,
       against their own limit of 88.9 ps
     - Sign-off
   * - Clock-pin slew at TT
     - 60 ps
     - 51.1 ps on the flip-flops. The SRAM clock pins, which sign-off does not list, reach 21.2 ps at data
       bank 12
     - Sign-off, physical report
   * - Signal slew
     - 320 ps
     - None over at any corner. The worst pin is ``_62679_/A1`` at 289.7 ps at SS, and the worst at TT
       (272.1 ps) and FF (285.6 ps) is the scan enable of a clock gate in the tag pipeline's queue
     - Sign-off
   * - Load capacitance
     - Each cell's own limit
     - None over, worst 18.27 fF at SS on ``_57604_/Y`` against its 23.04 fF
     - Sign-off
   * - Static IR drop at SS
     - 3% per rail
     - VDD 14.0 mV (2.22%), VSS 10.3 mV (1.64%)
     - Sign-off
   * - Power at SS
     - None set
     - 159.4 mW, 131.9 mW of it in the SRAM macros
     - Sign-off
   * - DRC and LVS
     - Clean
     - 58 DRC markers in 84 sampled windows, all of rule M4.S.2 and all inside the data banks' SRAM
       abstracts. No routing violation, short or open, and no LVS short or open
     - Sign-off
   * - Timing models
     - Match the block
     - Within 0.01 ps on inputs and 4.24 ps on outputs, on all 2,053 compared port checks at SS and at FF
     - Hand-off views
   * - Abstract
     - M8 and M9 free, supply on M7
     - Held, with 24 supply shapes of each net on M7
     - Hand-off views

The open DRC row is given with its figures in the sign-off report in the build folder
(``signoff/tl1/report.json``) and in the run record of full-15 (*full-15: release run of 1.1*, section
Sign-off).
