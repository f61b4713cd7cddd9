OLONGAPO-TL1 integration notes
==============================

OLONGAPO-TL1 is the texture L1 cache that the compute-unit top places once in each of its 96 compute
units. It is one hardened level, about 249 um by 156 um in the plan (the flow recomputes the outline from
the synthesized area), with 20 SRAM macros inside. It sits between the texture address unit on its west
edge, the filter unit on its east edge and L2 on its south edge, with AXI4-Lite, clocks, resets and scan
on its north edge. These notes list what you, as the integrator of the compute unit, must provide and what
you receive. The ports and their behaviour are given in the interface document (``doc/interface.rst``).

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
     - Core clock.
   * - ``axi_clk``
     - 1,778 ps
     - Divided by two from ``clk`` in the compute unit, rising edges aligned with ``clk``. The two pins may
       differ by at most 20 ps at every corner.

The block has no synchronizer between the two domains. The paths between them are timed as synchronous
paths, with 20 ps added to their setup and hold uncertainty for the skew between the pins. A skew above
20 ps at any corner invalidates the block's timing. In scan shift both pins run at 5 ns.

Port delays are counted from the mean clock arrival at the block's registers, so the block's insertion
delay does not enter your budgets. The budgets that the block meets are west 355 ps, east 400 ps, south
485 ps, and 890 ps for AXI4-Lite against ``axi_clk``.

Resets
------

``rst_n`` and ``axi_rst_n`` are active low and may be asserted and released at any time. Each is
synchronized inside the block, and both assertion and release take effect at the second rising edge of
its own clock. Keep each clock running while its reset is asserted, for at least 3 of its cycles.

L2 serves other clients and is not reset with the block. Hold ``rst_n`` asserted until L2 has returned
every fill beat and every credit for the block's earlier requests. The block ignores fills and credits
while in reset and then starts again with 8 credits and free miss buffers, so a late fill or credit would
be taken for a new request. After ``rst_n`` is released, the block clears its tags for 64 cycles before
``req_ready`` rises.

A reset of the AXI domain alone returns the configuration registers to their defaults and leaves the cache
running. The AXI4-Lite manager should be reset with it, because responses owed at the reset are not given.
With R the first ``axi_clk`` edge at which ``axi_rst_n`` is sampled high, the slave's readys can rise at
R+2, so the first transfer is accepted at R+3 at the earliest.

AXI4-Lite
---------

The slave raises ``s_axi_awready`` and ``s_axi_wready`` together, for one cycle, only after it has seen both
``s_axi_awvalid`` and ``s_axi_wvalid`` high, and ``s_axi_arready`` only after it has seen
``s_axi_arvalid``. The AXI rules allow this, but your manager must drive W without waiting for
``s_axi_awready``, or no write completes. Each transfer costs one ``axi_clk`` cycle more than a slave with
its ready held high, and the slave takes one write and one read at a time. A ``COMMAND.INVALIDATE`` write
made while ``INVALIDATE_BUSY`` is 1 is dropped. Nothing is lost by this, because the invalidate already
requested or running still clears every line present at the write.

Supply
------

The block's supply pins are its vertical M7 straps, VDD and VSS. Feed them from your horizontal M8 straps,
crossing the block's M7 straps every 20 um along each strap. The block's static IR drop is held to 3% of
the supply (18.9 mV at 0.63 V, SS), measured from those crossings as ideal sources. That 3% is the block's
own share. The drop in your grid down to the M8 straps comes on top of it and is yours to budget.

The block draws about 108 mW at SS in the plan: 68 mW in the macros (16 data banks at 4 mW and 4 tag
macros at 1 mW) and about 40 mW of logic. The figure will be replaced by the workload's power from
sign-off.

Routing layers
--------------

The block routes its signals on M1 to M7. M8 and M9 are left entirely to you, for the compute unit's grid
and for routing over the block. The macros inside obstruct M1 to M4 over their area.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 10 44 12 34

   * - Edge
     - Ports
     - Pins
     - Neighbor
   * - West
     - ``req_*``
     - 145
     - Texture address unit
   * - East
     - ``tex_*``
     - 543
     - Filter unit
   * - South
     - ``l2_*``
     - 556
     - L2
   * - North
     - ``clk``, ``axi_clk``, ``rst_n``, ``axi_rst_n``, ``scan_*``, ``s_axi_*``
     - 144
     - Compute-unit top

West and east pins lie on horizontal layers (M4 and M6) and north and south pins on vertical layers (M5
and M7), within M1 to M7.

Hand-off views
--------------

The Makefile builds each view from the routed database. The targets below are the planned ones, and the
flow confirms their names and output paths.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - View
     - Target
     - Contents
   * - GDS
     - ``make gds``
     - Layout with the macros' GDS merged
   * - LEF
     - ``make lef``
     - Abstract with pins and obstructions, supply pins on M7
   * - Liberty
     - ``make lib``
     - Timing model at SS, TT and FF, one corner per file. Each is written in its own session from an SDC
       without the clock port's driving cell, so that the driver's delay is not counted into every arc
   * - Netlist
     - ``make netlist``
     - Final scan netlist
   * - SPEF
     - ``make spef``
     - Extracted parasitics, one file per corner
   * - SDC
     - ``make sdc``
     - Constraints of the modes ``func`` and ``shift``

The timing model rests on the typical-only views of the SRAM macros, derated by 10%, so its figures for
paths through the macros are estimates.

Pin orders for the neighbors
----------------------------

The flow writes the final order of each edge's pins, with their coordinates, from the placed database,
and the lists here are then replaced by that output. Until the first placed run they give the planned
order.

West edge, texture address unit, from north to south: ``req_valid``, ``req_ready``, ``req_wave_id[5:0]``,
``req_id[7:0]``, ``req_line_addr[32:0]``, ``req_lane_mask[15:0]``, ``req_word_sel[79:0]``.

East edge, filter unit, from north to south: ``tex_data`` lanes 15 to 8 (bits 511 down to 256),
``tex_valid``, ``tex_lane_mask[15:0]``, ``tex_wave_id[5:0]``, ``tex_req_id[7:0]``, then ``tex_data`` lanes
7 to 0 (bits 255 down to 0). The sideband sits at the height of the central band, where the texel register
stands.

South edge, L2, from west to east: ``l2_req_valid``, ``l2_req_id[2:0]``, ``l2_req_prefetch``,
``l2_req_line_addr[32:0]``, ``l2_req_credit``, ``l2_fill_valid``, ``l2_fill_id[2:0]``, ``l2_fill_beat``
under the west region, then ``l2_fill_data`` in eight slices of 64 bits, slice ``j`` (bits ``64j`` to
``64j+63``) under bank column ``j``, so that each slice rises straight to banks ``j`` and ``j+8``.
