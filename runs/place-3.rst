place-3: filter probe in s1 and a held RRPV row
===============================================

Commit 06eacd9 probes the filter with the line in s1 and registers the result, so that the prefetch drop at
E3 reads a flip-flop, and writes the updated RRPV and mark row into the 64-row arrays a cycle after the
decision. ``FILTER_ENTRIES`` was still 32.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells placed
     - WNS at SS
     - TNS at SS
     - Failing endpoints
   * - place-1
     - 42,684
     - -152.5 ps
     - -140.3 ns
     - 1,261
   * - place-3
     - 45,555
     - -144.9 ps
     - -35.4 ns
     - 918

TNS fell to a quarter, and the paths into the RRPV arrays and the marks left the list. The worst slack hardly
moved, because the filter's own update still hangs on the decision: the drop, the allocation and the
eviction choose whether the 32 entries shift, and that choice drives the entries' clock-gate enables and
valid bits through the compare of the s2 line and the prefix OR.

::

   -144.9    32 u_tag_pipe.s2_request[*]/QN -> u_pfctl.u_filter.entry_valid[*]/D
   -131.0    32 u_tag_pipe.s2_request[*]/QN -> u_pfctl.u_filter.g_entry[*].u_entry_gate.u_cell/ENA
   -113.0     8 u_tag_pipe.s2_request[*]/QN -> u_pfctl.row_rrpv[*]/D
    -58.3    33 u_pfctl.row_rrpv[*]/QN -> u_fill.record_line[*]/D
    -49.7   139 u_tag_pipe.s2_request[*]/QN -> u_tag_pipe.s0_request[*]/D

The next step registers the filter commands and applies them a cycle later, moves the RRPV bypass to the
reading side, and precomputes the signals that depend only on the set. The clock was ideal, and hold,
congestion and routing were not examined.
