Route-9 and route-9b: two release attempts that missed sign-off
===============================================================

Both runs were ``make -k signoff RECORD=--record`` in a clean clone with an empty build folder and HOME empty, 8 threads. They were stopped during their base sign-off, once it had reported a failing check, and their late change did not run. Stage logs: ``route_9_stages.txt`` and ``route_9b_stages.txt``.

- Route-9: commit c190c50, CPUs 0 to 7. A second clean clone of c190c50 ran beside it on CPUs 7 to 14 and was stopped after the tree stage, when the cause of the tree stage's run-to-run difference was found (below). Its ``4_1_cts.odb`` and ``4_cts.odb`` had the same bytes as route-9's, and its placed database the same as route-8's.
- Route-9b: commit b74feb8, which mends that difference, CPUs 7 to 14.

The tree stage
--------------

Two runs of the tree stage of commit c190c50 at 4 threads on route-8's placed database gave 340 and 323 balance buffers. The cause and the fix are in ``route_8.rst``, section The tree stage does not repeat. With the fix (b74feb8), the stage gave byte-identical ``4_1_cts.odb`` in three runs on the same placed database: two at 4 threads and route-9b's at 8 threads (322 balance buffers, clk_core skew 0.704 ns before balancing and 0.173 ns after it, on global-route parasitics).

Sign-off misses
---------------

Each run missed one sign-off check, both times in what the routed repair (stage ``5_3_repair``) left after its last timing.

.. list-table::
   :header-rows: 1

   * - Run
     - Check
     - Miss
     - Cause
   * - route-9
     - electrical, capacitance at slow, both modes
     - ``place25116/X`` (sg13g2_buf_1) drives 325.3 fF against 300 fF
     - The net ``net25115`` runs 1,235 um from ``place25116`` to ``wire26722``, and its wires were the same in ``5_2_route`` and ``6_final``. The flow's extraction of ``5_2_route`` gave it 0.2076 pF before the corner spread (232 fF at slow), under the 80% at which the routed repair buffers a driver (240 fF); the sign-off command's extraction of ``6_final`` gave 0.2831 pF (317 fF). The flow's extraction (``flow/scripts/extract.tcl``) of route-9's ``5_3_repair`` database, run afterwards, gave every net the same total capacitance as the sign-off command's, 0.2831 pF for this one. So the extraction is the same, and the net gained capacitance from the wires around it, which the routed repair's rerouting changed: between ``5_2_route`` and ``6_final`` some nets' totals rose by up to 83%. Nothing timed or checked the database after those new wires.
   * - route-9b
     - slack, hold at every corner, func mode
     - -0.186 ns at slow (2 of 13,781 endpoints), ``u_refine.sram_din[5]`` to the refine SRAM's ``A_DIN[37]``
     - The path runs through ``loaded_driver_buffer28950`` (sg13g2_buf_8), which the routed repair put beside the register's output after its hold pass, since the register drove 189 fF. The stronger edge took the data path below the SRAM's 0.94 ns hold time, and no later step timed hold.

Both failures share one cause: the routed repair changed the database after its last timing against extracted parasitics. Commit 243270e (with a9e71c9) buffers the loaded drivers ahead of the repair's hold pass, in the base flow and in the late change's rounds, and adds a second pass (``5_4_extract``, ``5_4_repair``) that extracts the first pass's database and repairs it again. The first of these does less than it was meant to: a net whose pins ``insert_buffer`` changes keeps its annotation from the extraction, so the hold pass times the buffered driver on the old capacitance (the repair's slew and capacitance pass reported 88 violations in both orders, on route-9's and route-9b's databases). The second pass is the fix that counts; it reads a new extraction of every net. On route-9's and route-9b's databases it repaired 16 and 11 capacitance or setup items and added 3 and 2 hold buffers; the sign-off of those trial databases was not run. Route-10, a clean run of commit a9e71c9, was ended by a machine stop in its first routed pass; route-11 runs the release.

Checks that reported before the runs were stopped: route-9 passed every other check through gatesim (lock, design, placement, size, structure, antenna, bench, grid, crossings, parasitics, coverage, slack, corners, macros, constrained, clocks, exceptions, sdc, equiv, routing, power, rtl, mutants, lvs, ir, gatesim); DRC and the record were not reached. Route-9b passed lock, design, placement, size, structure, antenna, bench, grid, crossings, parasitics, electrical, corners, coverage, macros, constrained, clocks, sdc, exceptions and equiv; the rest was not reached.
