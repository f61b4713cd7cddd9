place-1: first placement at full size
=====================================

This was the first run of the flow on the whole RTL of commit 373fa4c, with ``FILTER_ENTRIES`` at 32 and
the flow scripts as they stood before their own commit. Synthesis gave 41,248 cells and 9,678 flip-flops, the floorplan came out at
243.22 x 152.01 um of core, and timing-driven placement finished with setup failing at SS.

::

   place: setup WNS -152.5 ps, TNS -140320.3 ps, hold WNS -0.2 ps at SS
   place: Design area 18789 um^2 51% utilization.

Every one of the 1,261 failing endpoints started at the compare register ``u_tag_pipe.s2_request`` (E2)
and ended in the state that the E3 decision writes: RRPVs, prefetched marks, filter entries, miss buffers
and the candidate buffer. The worst path ran through the 32-entry compare of the prefetch filter into the
drop decision, then into the allocation and the row enables.

::

   Startpoint: u_tag_pipe.s2_request[135]$_DFF_P_
   Endpoint: u_pfctl.unused_mark[251]$_SDFFE_PP0P_
    101.2  101.2 v u_tag_pipe.s2_request[135]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     22.5  296.2 ^ _37973_/Y (OR5x1_ASAP7_75t_SL)
     31.2  327.4 ^ _37990_/Y (OR5x1_ASAP7_75t_SL)
     86.4  684.9 v _39888_/Y (OR5x1_ASAP7_75t_SL)
     13.8  990.4 v _67838_/Y (AOI21x1_ASAP7_75t_L)
   -152.5   slack (VIOLATED)

The cause lies in the RTL, not the flow: gate sizing cannot take 24 levels into 889 ps. The next run
moved the filter compare a cycle earlier and wrote the updated RRPV row a cycle later (place-3).

The clock was ideal. Hold, congestion and routing were not examined in this run.
