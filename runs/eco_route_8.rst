Late change on route-8's base
=============================

The late change ran on a copy of route-8's routed base database (``route_8.rst``) in the same clean clone. Round 1 (``eco/round.tcl``, ``ECO_ROUND=1``) ran inside route-8's ``make -k signoff`` at commit f21a2ce, and so did the extraction of its database. Round 2 stopped there with an OpenROAD error. After the fix below (commit 45ed938), ``make -k eco-signoff-run eco-checks eco-views RECORD=--record`` ran round 2, the GDS, the sign-off of ``signoff/sts_eco.toml``, the disturbance count, the own checks and the views. Round 1's database and its extraction were kept by ``make -o``: the fix acts only on the error, which round 1 did not meet, so its code path is unchanged. Stage lines: ``eco_route_8_stages.txt``. Sign-off: ``eco_route_8_signoff.txt``.

What failed at 8.0128 ns on the base
------------------------------------

Round 1 times the base with the base sign-off's own SPEF files. With ``scan_en`` free, as the flow times it, 8 endpoints were under 0, the worst at -0.177 ns. All 8 are ``SCE`` pins of the read registers of banks 0 and 2, which the sign-off command holds constant. The worst functional path, ``u_refine.next_word[0]``, was at 0.00 ns. Hold passed (+0.048 ns). The base's routed report (``route_8_final_8.0128.txt``) gives clk_core setup WNS +0.003 ns with the test controls at 0, the 256 bank read paths at 0.324 ns, and 29 macro paths under 0.35 ns.

Round 1
-------

Round 1 repairs slew, capacitance and fanout, then setup with a margin of 0.05 ns, then hold with 0.03 ns, by sizing and buffering only. It then buffers the drivers whose extracted load is over 80% of their capacitance limit. It added 15 cells and resized 4, buffered 5 loaded drivers, and rerouted 13 nets with 0 routing violations and one antenna round, in 1,156 s.

Round 2 and RSZ-0074
--------------------

Round 2 runs on round 1's database, timed with an extraction of it in a process of its own. That extraction gave setup WNS +0.062 ns on 0 failing endpoints and hold +0.049 ns, so no weak driver was buffered. In route-8's make the round stopped in the slew pass that follows hold repair::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place20258/X' and net 'net20257' at grid (896400, 1918800): found route to 1 pins, expected 4

No step of the round had changed ``net20257``. Its guides in round 1's database cover its five pins. A scratch run that routed the nets again globally (``global_route -end_incremental`` and ``-start_incremental``) and repeated the repair met the same error on the same net. The cause inside OpenROAD was not found. ``eco/round.tcl`` now keeps what the repair had done when it stops with RSZ-0074, goes on, and writes "repair stopped by RSZ-0074" in its status line. The sign-off command then judges slew and capacitance as on any round. Round 2 added, resized and moved nothing, in 502 s.

Sign-off of the late change
---------------------------

**SIGNOFF PASS** for ``signoff/sts_eco.toml``: 30 checks passed, and rebuilt, levels, faults and record were not applicable. ``record`` wrote the late change's 17 figures to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off command, 8.0128 ns)
     - Late change on route-8
     - Late change on route-7
   * - Setup WNS, slow, both modes
     - +0.058 ns
     - +0.066 ns
   * - Hold WNS (fast)
     - +0.049 ns
     - +0.038 ns
   * - Slew, capacitance and fanout
     - no pin over
     - no pin over
   * - Frozen (ports, logic, clock tree, pins, pin order, outline) and equiv
     - pass
     - pass
   * - ``cells_added_or_moved`` (goal at most 1,500)
     - 16
     - 26
   * - DRC / LVS
     - clean (2,356 s) / clean
     - clean / clean
   * - Power, workload with ``clk_core`` at 8.0128 ns
     - 82.4 mW
     - 82.1 mW
   * - Cell area
     - 1.123 mm2
     - 1.123 mm2

The project's count (``eco_route_8_count.txt``) gives 15 cells added, 0 removed, 2 moved and 4 resized against the base, 17 added or moved, where the sign-off command counts 16. The two counts were compared cell by cell afterwards, from the instance lists that the sign-off command's frozen check wrote for the base and the ECO database in its run folder: it counts 14 cells added, and the project's count adds the antenna diode ``ANTENNA_322`` (``sg13g2_antennanp``), which the round's antenna repair placed. The other 14 added cells (13 buffers of the repair and one wire buffer), the 2 moved buffers (``wire26694`` and ``wire26695``, resized from buf_4 to buf_8 and moved) and the 4 resized cells are the same in both. Fill cells are left out of both counts. Flops, macros, pins, pin order, outline and the 2,412 clock-tree cells are unchanged.

Own checks on the late change's database: the count passed, and scan shift passed through all eight chains. The floorplan check failed on local density alone (90 bins over 70%, worst 96.6%, as in the base).

- Routed report at 8.0128 ns (``eco_route_8_final_8.0128.txt``): clk_core setup WNS +0.058 ns with the test controls at 0, equal to sign-off's. The 256 bank read paths keep 0.298 ns (base 0.324 ns). Bank 1 lost 0.026 ns to a wire of 0.155 ns behind its ``B_DOUT`` pins (base 0.144 ns), which round 1's buffering lengthened. 29 macro paths are under 0.35 ns, the worst at 0.058 ns. SRAM input hold is +0.174 / +0.049 ns.
- Clock report (``eco_route_8_clocks.txt``): clk_core skew 0.512 ns and clk_sample 0.339 ns at slow, as in the base.

Views: ``make eco-views`` starts a second make without the ``-o`` options, so it began to run round 1 again, since ``eco/round.tcl`` was newer than round 1's database. That make was stopped within two minutes, before round 1 wrote anything, and ``make views check-views VIEW_REV=build/eco`` with the same ``-o`` options then built the views and read them back: all checks passed, Liberty port slacks within 0.8 ps of the block's timing at each corner.

``signoff run signoff/sts_eco.toml --release`` in the same clone at commit 45ed938, with the late change's figures recorded, gave SIGNOFF PASS with 31 checks, record among them (``eco_route_8_release.txt``).

After this run the RSZ-0074 handling moved from ``eco/round.tcl`` into ``repair_routed_design`` in ``flow/scripts/reroute.tcl``, around the last slew pass alone: an RSZ-0074 in an earlier step now stops the stage as any other error does, and the base's routed repair reports the same way. Round 2 run again with it on route-8's round-1 database (8 threads, scratch folder) stopped the last pass on the same net, went on, and wrote the same DEF (date aside) and netlist as the round above.
