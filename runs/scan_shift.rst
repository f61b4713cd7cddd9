Scan shift through every chain
==============================

``make scan-shift`` wrote the netlist of run place-5's placed database (commit 9f2228e), modelled its
cells from the SS Liberty files, and shifted a pseudo-random stream through all 16 chains in shift mode at
5 ns. Each chain's output was checked against its input delayed by the chain's length and inverted once
for each scan flip-flop, since the SDFH cells have only an inverted output.

::

   chain 0: 684 flops, 129 bits checked, ok
   chain 1: 685 flops, 128 bits checked, ok
   chain 14: 685 flops, 128 bits checked, ok
   chain 15: 73 flops, 740 bits checked, ok
   scan_shift: PASS, 16 chains shifted 813 cycles

The chains hold all 10,347 scan flip-flops, 15 chains on ``clk`` and one on ``axi_clk``. ``make
scan-shift-fault`` swaps the ends of chains 3 and 8 in a copy of the database, and the same simulation then
fails on those two chains alone, as it must.

``make scan-shift`` now takes the final database. Run on the clock-tree database of cts-2, with its
clock and hold buffers, it passed in the same way, and the swapped-chain fault failed on chains 3 and 8.
The simulation has no delays, so it checks the chains' connections, not shift timing. Capture mode, the
functional path through the scan flip-flops with ``scan_en`` low, and a final routed netlist were not
simulated.
