Closure history
===============

This record keeps the history of tl1's closure, from the RTL freeze through release 1.0 to full-12, the
clean rebuild that closed every class that had failed in full-4. Each run named here has its own record in
``runs/``. Release 1.1's figures, from full-13, are in the README and in ``runs/full-13.rst``.

RTL freeze
----------

The RTL was frozen at commit 23418b4, and full-4 took it through the whole flow and a whole sign-off run.
One change has entered since, with its reason from that run's report: full-4's sign-off names the tag
queue's head select as the worst setup path at SS (-25.7 ps on 65 endpoints), and commit 725f631 starts the
issue decision from a registered head and selects the sideband by the queue's empty flag. Bench, coverage
and mutants give the same figures as before, and the hit latency stays at 7 cycles in all 64 way and bank
cases. The outline is fixed at freeze, a core of 247.32 x 154.98 um and a die of 251.64 x 159.30 um
(40,086 um2), and the limits hold the die to it as a goal.

From full-4 to release 1.0
--------------------------

The closure work took each class that failed in full-4 to its cause, and full-7, the run behind release
1.0, combines the fixes. The table gives each class's change and its effect at sign-off.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Class
     - Change
     - full-4 to full-7, sign-off
   * - Routing
     - The router runs its passes to the end from a global-route stage of its own, and the gates with
       four or five adjacent short input pins are kept out of synthesis (route-1)
     - 24,476 router violations after the capped first pass to none after pass 6. Shorts 1,855 to 0,
       LVS shorts 839 to 0
   * - Setup at SS
     - Registered queue head (RTL, 725f631)
     - -25.7 ps to +16.1 ps
   * - Hold
     - Reset pins constrained in shift mode as the crossing schemes say, hold repair after global route
       at both corners, and the swap ECO on the extracted route
     - FF -10.9 ps to -0.05 ps on one endpoint, shift -45.3 ps to -0.05 ps
   * - Clocks
     - Clock gates whose registers spread over 120 um are copied per group of registers (cts-4)
     - worst clock pin slew 169.6 ps to 40.5 ps, port registers outside the window 66 to 1
   * - Electrical
     - ``scan_en`` is freed for repair in every stage
     - ``scan_in[7]`` now buffered. Slew misses at SS 75 to 216, capacitance 1 to 1
   * - IR drop
     - The tag macros get an M5 and M6 mesh at 1.35 um and one more M7 pair (ir-1)
     - VDD 3.36% over the whole straps to 2.22% fed every 20 um
   * - ECO
     - The timing ECO swaps threshold-voltage twins, which share footprint and pins, so it needs no reroute
     - no swap was needed in full-7

Release 1.0
-----------

Release 1.0 is the commit tagged ``v1.0``. Its figures come from run full-7, which took the RTL of commit
725f631 through ``make`` from an empty build folder to the GDS and a whole ``signoff run``
(``runs/full-7.rst``). Sign-off gave ``SIGNOFF OPEN (not signed off)`` on full-7, with 24 checks passing
and four open. Hold at FF missed by 0.05 ps on one input path, one port register sat 22 ps outside its
clock window, 216 pins exceeded the slew limit at SS and one buffer output was 0.2% over its capacitance
limit. The DRC item stayed open on the SRAM abstract's pin gaps.

From release 1.0 to full-12
---------------------------

After release 1.0 the flow moved on, and its closing run was full-12 (``runs/full-11.rst``).
``make signoff`` from an empty build folder at commit 9acae60 gives ``SIGNOFF OPEN (not signed off)`` on
full-12, with 27 checks passing and one open. Setup, hold in both modes, the port register window, clock
slew, slew, capacitance, routing, LVS and IR drop all pass. The DRC item stays open on the kit's SRAM
abstract as in release 1.0, on a pending row whose reason starts with ``tool:``.

These changes since the release brought full-12 there.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Stage
     - Change
     - Effect in full-8, full-9 or full-11
   * - Floorplan, tree
     - Each SRAM clock buffer stands fixed in a reserved site beside its pin
     - SRAM clock pin slew at TT from 74.3 to 85.6 ps to 19.5 to 21.2 ps
   * - Tree
     - The clock gate of port registers that arrive over a stage late moves up one level
     - latest port register from 61.6 ps to 38.7 ps after the mean at SS
   * - Global route
     - Slew and capacitance repair with 25% and 10% margins, and a delay cell in front of each register
       that an input reaches within 30 ps of hold at FF
     - slew misses at SS from full-7's 216 to none in full-8 and 6 in full-9, hold at FF from full-8's
       -3.2 ps to +7.5 ps
   * - Slew
     - The extracted route's loads within 10% of the slew limit get a buffer, and the block is routed again
     - slew misses at SS, TT and FF from full-9's 6, 7 and 13 to none in full-11
   * - Reroute
     - A check of the route in 40 um tiles, and a new route of the nets of each short or spacing marker
       between two nets
     - found full-8's one spacing miss, and none in full-9 or full-11
   * - ECO
     - Setup and slew repaired by SLVT swaps under a hold guard, as hold is by LVT swaps
     - setup at SS from -21.3 ps to +4.0 ps by the ECO's extraction in full-9
   * - Final
     - Plain fillers in the reserved clock sites, with their supplies connected
     - full-8's 16 untapped n-wells gone

