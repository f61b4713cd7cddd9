Hit latency by way and bank
===========================

The testbench's ``test=latency`` run fills set 37, then sends hits alone to each of the 16 banks in each of
the four ways, and measures the cycles from the edge that accepts the request to the edge at which the filter
unit samples ``tex_valid``. The table below is that run's own output, from ``signoff run signoff/tl1.toml
--only lock,design,bench,coverage,mutants`` at commit 9f2228e. The limit is 8 cycles.

::

   hit latency in cycles, rows are ways, columns banks 0 to 15
   way 0: 7 7 7 7 7 7 7 7 7 7 7 7 7 7 7 7
   way 1: 7 7 7 7 7 7 7 7 7 7 7 7 7 7 7 7
   way 2: 7 7 7 7 7 7 7 7 7 7 7 7 7 7 7 7
   way 3: 7 7 7 7 7 7 7 7 7 7 7 7 7 7 7 7
   FIGURE hit_latency_cycles 7

The same run also sends back-to-back hits and a hit in every set, and checks each at 7 cycles. This is RTL
simulation with the project's own SRAM models, so it shows the pipeline's cycle count, not the timing of the
macros. Each bank's read-path slack on the routed database is still open, since routing has not been run.
