trial-1: tl1_1250 at 800 ps before any change
==============================================

trial-1 took the RTL and flow of release 2.0, at commit 11ee380 where the level ``tl1_1250`` was added, to
800 ps: ``make groute`` on 8 threads from an empty build folder. Synthesis, floorplan, placement and the
clock tree stage ran in 16 minutes. The global route stage routed the block and then stopped in setup
repair, at its first move, on an error of the incremental global router.

.. code-block:: text

   place: setup WNS -38.0 ps, TNS -2817.9 ps, hold WNS 21.6 ps at SS
   cts: at slow, setup WNS -34.7 ps, TNS -421.1 ps, hold WNS 18.5 ps, TNS 0.0 ps
   cts: at fast, setup WNS 79.6 ps, TNS 0.0 ps, hold WNS 14.0 ps, TNS 0.0 ps
   cts: cells 65461, LVT 61213 93.5%, SLVT 4248 6.5%, RVT 0 0.0%
   groute: global at slow: setup WNS -94.6 ps, TNS -12827.7 ps, hold WNS -3.1 ps, TNS -8.4 ps
   groute: global at fast: setup WNS 55.0 ps, TNS 0.0 ps, hold WNS -24.6 ps, TNS -485.8 ps
   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (106, 157) usage=65535 limit=3400

.. image:: trial-1.png
   :width: 600
   :alt: trial-1's clock tree database, the floorplan of release 2.0 with the band and both bank rows

The picture is trial-1's clock tree database, drawn by ``scripts/layout_picture.py``. The floorplan, the
macro places and the spare groups are release 2.0's.

Failing endpoints
-----------------

``make path-classes PATHS_STAGE=cts`` routed trial-1's clock tree database globally again and listed every
endpoint that fails setup at SS with its worst path. The stage's own reading above took the constraints
before the wires, so the SDC chose ``u_fill.staging_data[410]`` as the register nearest the mean clock
arrival. On the routed wires that register is 77 ps after the mean at SS, which took 77 ps from every input
and gave it to every output. Read over the wires, as sign-off reads them, 389 endpoints fail by
7,860.7 ps in all, against 572 and 12,827.7 ps in the stage's reading. No SRAM read path, tag compare,
output or path between ``clk`` and ``axi_clk`` fails.

.. list-table:: Failing endpoints at SS by path class, constraints read over the wires
   :header-rows: 1
   :widths: 30 14 18 14 24

   * - Class
     - Endpoints
     - Summed slack (ps)
     - Worst (ps)
     - Worst path
   * - E3 stall chain
     - 265
     - -6095.6
     - -44.3
     - 15 cells, 628 ps
   * - SRAM address
     - 19
     - -507.4
     - -52.2
     - 15 cells, 662 ps
   * - stride and page rule
     - 23
     - -408.4
     - -40.2
     - 16 cells, 681 ps
   * - south inputs
     - 22
     - -253.2
     - -36.9
     - 3 cells, 234 ps
   * - queue issue
     - 32
     - -230.0
     - -18.9
     - 15 cells, 538 ps
   * - crossbar lane select
     - 12
     - -163.7
     - -35.7
     - 9 cells, 640 ps
   * - clock gate enables
     - 10
     - -160.8
     - -30.4
     - 13 cells, 513 ps
   * - replacement row read
     - 6
     - -41.5
     - -12.6
     - 12 cells, 545 ps

.. list-table:: Failing endpoints at SS by start and end unit, constraints read over the wires
   :header-rows: 1
   :widths: 40 12 16 12 20

   * - Start to end unit
     - Endpoints
     - Summed slack (ps)
     - Worst (ps)
     - Worst path
   * - u_pfctl to u_pfctl
     - 126
     - -3637.3
     - -41.8
     - 24 cells, 669 ps
   * - u_pfctl to u_tag_pipe
     - 111
     - -1840.2
     - -29.4
     - 21 cells, 629 ps
   * - u_tag_pipe to u_tag_pipe
     - 25
     - -584.8
     - -44.3
     - 15 cells, 628 ps
   * - u_pfctl.u_stride to u_pfctl.u_stride
     - 31
     - -545.9
     - -40.2
     - 16 cells, 681 ps
   * - u_tag_pipe to tag way
     - 19
     - -507.4
     - -52.2
     - 15 cells, 662 ps
   * - u_tag_pipe.u_queue to u_tag_pipe
     - 32
     - -230.0
     - -18.9
     - 15 cells, 538 ps
   * - south ports to u_fill
     - 19
     - -219.9
     - -36.9
     - 3 cells, 234 ps
   * - u_xbar to u_xbar
     - 12
     - -163.7
     - -35.7
     - 9 cells, 640 ps
   * - u_tag_pipe to u_pfctl
     - 6
     - -41.5
     - -12.6
     - 12 cells, 545 ps
   * - south ports to top
     - 3
     - -33.3
     - -16.7
     - 3 cells, 69 ps
   * - u_pfctl to u_fill
     - 3
     - -33.3
     - -15.7
     - 23 cells, 672 ps
   * - u_tag_pipe to u_tag_pipe.u_skid_first_gate
     - 1
     - -21.5
     - -21.5
     - 12 cells, 498 ps
   * - u_tag_pipe.u_queue to u_tag_pipe.u_s1_gate
     - 1
     - -1.9
     - -1.9
     - 10 cells, 439 ps

The E3 stall chain is two thirds of the negative slack. Its worst paths from ``u_pfctl.use_held`` run
through 22 to 24 cells, 669 ps of them cell delay, and the register's select fans out to both victim
searches through two buffers of 67 ps before the row multiplexer. The paths from ``u_tag_pipe.s2_tag_valid``
and ``u_fill.credit_available`` to ``u_tag_pipe.s0_request`` end in the load select of 130 request bits
behind three buffers. The SRAM address class is the tag ways' address, where the held-s1 select comes last.

The south inputs took hold cells at the clock tree stage: ``l2_fill_data[3]`` reaches fill input slice 0
through two ``HB4xp67`` cells, 176 ps at SS. That slice's registers stand on long leaf nets, which slow
down little from FF to SS, so the clock stage found them 14.3 ps early at SS and gave them a delay stage,
and at FF they then arrived 42 ps after the mean on the routed wires, which the hold repair padded.

Repair
------

The same database, repaired outside the incremental route or with ``repair_timing -skip_buffer_removal``
inside it, reached -76.2 ps and -731 ps in the stage's reading, and -71.0 ps after a fresh route. The
repair took 270 cells to SLVT. Both runs ended without hold repair, so the trial gives no hold figure after
repair. Hold at FF before repair was -24.6 ps in the stage's reading.

What failed or went unchecked
-----------------------------

The global route stage did not finish, so trial-1 has no global route database, no repaired timing and no
congestion report of its own. Its table is the clock tree database on a new global route before repair.
The two repair runs were probes outside ``make``, on 6 threads.
