place-4: filter update pipelined, set compares moved out of E3
==============================================================

The RTL of commit 4be2847, with ``FILTER_ENTRIES`` at 48, reached this result in three placements. Each
placement took the fixes that the previous one's paths called for.

.. list-table::
   :header-rows: 1

   * - Step
     - Change
     - WNS at SS
     - TNS at SS
     - Failing endpoints
   * - place-3
     - filter probe in s1, RRPV row held (32 entries)
     - -144.9 ps
     - -35.4 ns
     - 918
   * - 1
     - filter commands registered and applied a cycle later, RRPV bypass on the reading side, leader flags
       and reserved way registered early, pairwise victim choice, one-hot queue pointer
     - -290.1 ps
     - -8.0 ns
     - 161
   * - 2
     - the command's match vector found in the decision cycle and registered with it, fill records loaded
       without the allocate enable
     - -141.7 ps
     - -5.8 ns
     - 94
   * - 3 (place-4)
     - per-group registers of "any match" and "any free entry" in the filter, groups of eight
     - -74.3 ps
     - -0.42 ns
     - 9

Step 1 moved the filter's compare and its recency shift into one cycle after the decision, and the shift
came out as a ripple of OR4 and OR5 gates over 48 entries. Step 2 left the shift's prefix, an 18-gate AND
chain. Step 3 split the search for the first match or free entry into groups of eight with registered
group flags, and the filter paths cleared by more than 60 ps. Random lockstep runs of each step against the
committed RTL matched at every port, and the bench passed.

The nine remaining failures were all in the event counters, a 32-bit increment that synthesis built as a
ripple of OR3 gates::

   Startpoint: u_csr.g_counter[2].count[0]$_SDFF_PP0_
   Endpoint: u_csr.g_counter[2].count[31]$_SDFF_PP0_
     3  141.4  141.4 v u_csr.g_counter[2].count[0]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
     4   81.4  222.9 v _65063_/Y (OR3x1_ASAP7_75t_L)
     2   41.9  844.8 v _65078_/Y (OR3x1_ASAP7_75t_L)
     1   41.4  886.2 ^ _71809_/Y (XOR2x2_ASAP7_75t_L)

Commit 9f2228e splits each counter into two 16-bit halves with a registered carry (place-5). Synthesis at
48 entries gave 45,421 cells and 10,345 flip-flops, and the floorplan came out at 247.21 x 154.98 um of core.
Step 1 also showed the legalizer failing once (DPL-0036) on a staging flop that had to move 46 um, so the
flow's search window was widened. The clock was ideal, and hold, congestion and routing were not examined.
