eco-2: the reroute ECO on full-7's route
========================================

full-7's swap ECO could not mend its slew misses or its hold at FF, since both need new buffers. eco-2 ran
the other ECO of the flow, ``ECO_MOVES := reroute``, on full-7's routed database, with the ECO's hold
margin at 12 ps to cover the 6 ps by which sign-off read full-7's worst fast-corner hold path below the
ECO's extraction. It ran by ``make eco`` in a worktree of commit 78271d1 with those two settings changed,
beside other jobs and at a lower priority, and it was stopped in its fifth routing pass.

Repair
------

The repair on the extracted wires did what it was meant to do.

.. code-block:: text

   eco: routed in fast: setup WNS 156.1 ps, TNS 0.0 ps, hold WNS 5.9 ps, TNS 0.0 ps
   eco: routed: 231 slew and 0 capacitance misses
   [INFO RSZ-0034] Found 54 slew violations.
   [INFO RSZ-0038] Inserted 44 buffers in 54 nets.
   [INFO RSZ-0032] Inserted 42 hold buffers.
   eco: repaired in fast: setup WNS 156.1 ps, TNS 0.0 ps, hold WNS 12.2 ps, TNS 0.0 ps
   eco: repaired: 56 slew and 0 capacitance misses
   eco: 86 cells added, 0 removed, 13 resized, 0 moved, 190 nets to route again

``repair_design`` found 54 of the 231 slew misses that the timer reports on the same wires, so 56 were
left. Hold at FF rose from +5.9 ps to +12.2 ps by the ECO's extraction.

Routing
-------

The router did not converge. Its passes left 2,224, 820, 3,066, 1,624 and 1,583 violations, and the fifth
held 614 M1 and 912 M2 metal spacing violations. The router lays no wire on M1, so those are between the
cells' own shapes after the ECO's legalization and fill, which no routing pass can mend. The first pass
already held 307 of them. The run was stopped after the fifth pass, about an hour into its routing. One
pin without an access point (DRT-1231) was mended by the stage's retry on the first attempt.

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
   * - Violations
     - 2,224
     - 820
     - 3,066
     - 1,624
     - 1,583

What was not checked
--------------------

The M1 shapes in conflict were not read, so whether the new buffers, the fill placed around them or the
locked neighbours cause them is open. No final views or sign-off were made from eco-2, and its route was
not kept. ``repair_design``'s count of slew misses was not compared with the timer's by net.
