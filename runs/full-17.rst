full-17: first try at the release run of 2.0
============================================

This run was meant as the release run of 2.0, one ``make signoff`` from an empty build folder at commit
a29310d, the first commit with the leakage recovery stage. It started at 12:40 in a fresh clone, beside
spin-1, which was then in its detailed route. It reached the global route with the same figures as a
probe of the new global route stage on spin-1's clock tree, and stopped in its own detailed route.

Cause
-----

Each detailed route of the block holds 22 to 28 GB, and the machine has 47 GB. With spin-1's slew stage
routing at the same time, the kernel killed a router nine times between 13:08 and 14:29, spin-1's five
times and full-17's four, the first at 13:08 in spin-1. The last three kills read as follows.

.. code-block:: text

   Out of memory: Killed process 20894 (openroad.bin) total-vm:26000360kB, anon-rss:25096092kB
   Out of memory: Killed process 21060 (openroad.bin) total-vm:29071200kB, anon-rss:28182764kB
   Out of memory: Killed process 21257 (openroad.bin) total-vm:25867928kB, anon-rss:24827464kB

``scripts/signoff_run.sh`` went on to its later steps after the failed flow, and each of them started the
flow again through make's prerequisites. Both runs then restarted a detailed route in every step, and
killed each other again. full-17 was stopped at 14:32.

Fix
---

``make signoff`` now stops when the flow fails, and names every later step as not run (commit d48804a,
seen failing on a ``make`` that always fails). Only one detailed route runs on the machine at a time. The
release run of 2.0 is left to a later run, since a whole run takes about three hours.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - full-17
     - Probe on spin-1's tree, 4 threads
   * - Global route, setup WNS at SS
     - -15.2 ps
     - -15.2 ps
   * - Global route, hold WNS at FF
     - +6.5 ps
     - +6.5 ps
   * - Fresh route after GRT-0116, then hold repaired again
     - yes
     - yes

What was not checked
--------------------

Nothing after global route finished, so this run gives no routed, extracted or signed-off figure.
