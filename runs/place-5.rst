place-5: setup met at placement
===============================

Commit 9f2228e splits each 32-bit event counter into two halves that step on a registered carry, which
removed the last failing group of place-4. With ``FILTER_ENTRIES`` at 48, synthesis gave 45,609 cells and
10,351 flip-flops (14.5% SLVT before placement), and the floorplan sized the core at 247.37 x 154.98 um for
48.0% starting utilization.

::

   floorplan: cells 6815 um2, macros 11587 um2, core 247.37 x 154.98 um, die 251.69 x 159.30 um
   place: setup WNS 9.5 ps, TNS 0.0 ps, hold WNS -1.4 ps at SS
   place: Design area 19391 um^2 51% utilization.
   place: cells 45835, LVT 42397 92.5%, SLVT 3438 7.5%, RVT 0 0.0%

.. list-table::
   :header-rows: 1

   * - Run
     - WNS at SS
     - TNS at SS
     - Failing endpoints
   * - place-4
     - -74.3 ps
     - -0.42 ns
     - 9
   * - place-5
     - +9.5 ps
     - 0
     - 0

The paths within 80 ps of failing, grouped by start and end and listed by the pipeline step they belong to:

.. list-table::
   :header-rows: 1

   * - Step
     - Slack
     - Endpoints
     - Start and end
   * - stride table, candidate address
     - +9.5 ps
     - 6
     - ``u_stride.sum_line`` to ``u_stride.candidate_line`` (33-bit add)
   * - E3 decision, candidate buffer
     - +21.6 ps
     - 132
     - ``u_pfctl.use_held`` to ``u_pfctl.buffer_line``
   * - E3 issue from the queue head
     - +29.9 ps
     - 89
     - ``u_queue.read_select`` to ``read_word_sel`` and ``read_lane_mask``
   * - E3 issue register copies
     - +34.0 ps
     - 32
     - ``u_queue.read_select`` to ``g_copy[*].copy_address``
   * - E3 decision, miss buffers and credits
     - +32.4 to +54.3 ps
     - 17
     - ``u_pfctl.use_held`` to ``u_fill.credit_available``, ``buffer_written``, ``credits``
   * - E2 capture with forwarding
     - +46.1 to +50.3 ps
     - 105
     - ``u_pfctl.use_held`` to ``u_tag_pipe.s2_tags``, ``s2_hit``, ``s2_tag_valid``

Hold at placement has one endpoint at -1.4 ps with ideal clocks, which the clock tree stage repairs. The
``check_floorplan`` script held every target on this database (aspect 1.596, utilization 48.0%, 16 chains
with 10,347 scan flip-flops, pins on their sides, keep-outs clear). The clock was ideal, and congestion and
routing were not examined in this run. The layout picture in the README is this database.
