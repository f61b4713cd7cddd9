OLONGAPO-TL1 releases
=====================

This table is the record of each release of the block: the commit that it is, the run that gave its
figures, and that run's sign-off verdict. The git tags ``v1.0``, ``v1.1``, ``v1.2`` and ``v2.0`` are set on these commits in
the repository where each release was made, but tags are not carried into the main line, so you find a
release by its commit here and not by a tag. The date is that of the release commit.

.. list-table::
   :header-rows: 1
   :widths: 9 11 10 52 18

   * - Version
     - Commit
     - Run
     - Verdict
     - Date
   * - 1.0
     - 85c5622
     - full-7
     - ``SIGNOFF OPEN (not signed off)``, 24 checks passing. Open are drc on its ``tool:`` row, and slack
       (hold at FF), clocks (one port register outside its window) and electrical (slew and capacitance)
       on rows of the pending list
     - 21 December 2026
   * - 1.1
     - 2679af5
     - full-15
     - ``SIGNOFF OPEN (not signed off)``, 27 checks passing, drc alone open on its ``tool:`` row
     - 23 December 2026
   * - 1.2
     - 084aeb3
     - full-16
     - level ``tl1_eco1``: ``SIGNOFF OPEN (not signed off)``, 28 checks passing, frozen among them, drc alone
       open on its own ``tool:`` row. ``tl1`` in the same run: 27 passing, drc alone open, as full-15
     - 23 December 2026
   * - 2.0
     - d125c42
     - full-18
     - ``SIGNOFF OPEN (not signed off)``, 27 checks passing, drc alone open on its ``tool:`` row. Power
       134.1 mW at SS against the goal of 140 mW
     - 23 December 2026

No release is signed off, since only ``SIGNOFF PASS`` counts. In each, the DRC item's 58 markers of
rule M4.S.2 are gaps between pins and supply shapes inside the kit's ``fakeram_256x64`` abstract, which
``make check-macro-pin-gaps`` matches one by one.

Release 1.0 is the first closed block, and its run record is *full-7: the closing run*. Release 1.1 adds 32
groups of spare cells and the flow fixes of runs full-13 and full-14, and its run record is *full-15: release
run of 1.1*. full-15 started at commit 586621f, and the commits from there to 2679af5 change documents,
records and the picture step's report lookup only, so 2679af5 builds the layout of full-15. Release 1.2
adds the prefetch page rule as a metal-only ECO on release 1.1's routed database, level ``tl1_eco1``
(*OLONGAPO-TL1 texture L1 cache*, section Page rule), and its run record is *full-16: release run of 1.2*.
full-16 started at commit 9b91373 and moved to 876fc8f before the ECO's first step. The commits from
876fc8f to the release commit change documents, records, ``runs/signoff.csv`` and ``runs/layout.png``
only, so 084aeb3 builds both levels of full-16. This table names it in the
commit after it, which changes this table alone.

Release 2.0 is the low-power spin of ``tl1``, with the page rule in the RTL, bank reads by need, gated data
bank clocks, a sliced line register and leakage recovery after routing. Its run record is *full-18: release
run of 2.0*. full-18 ran at d125c42 from start to end, and the commit after it adds the run record, the
figures in ``runs/signoff.csv``, the picture and the documents of the release, and this row.

Rebuilding a release
--------------------

You rebuild a release from its commit. Check the commit out in a fresh clone beside the locked files, link
``build/`` to an empty folder, and run ``make signoff``, which builds the flow to the GDS, signs it off and
runs the project's scripts. At 084aeb3 that builds ``tl1`` of release 1.1 and then ``tl1_eco1`` from its
routed database, and signs off both, in about three hours (full-16 took 3 h 4 min). At d125c42 it builds
release 2.0's ``tl1`` in about 3 h 14 min (full-18). The main line no longer builds ``tl1_eco1``, since release 2.0
changes the RTL that its start was built from.

From commit 11ee380 the main line has two levels, and ``make`` builds the 1.25 GHz grade ``tl1_1250``
unless you give ``LEVEL=tl1``. ``make signoff LEVEL=tl1`` on the main line builds the 1.125 GHz grade from
the same RTL and flow as ``tl1_1250``, whose flow has changed since release 2.0. Release 2.0 itself is rebuilt
only from its commit d125c42, where ``make signoff`` builds ``tl1`` alone.
