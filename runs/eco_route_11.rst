Late change on route-11's base
==============================

The late change ran on a copy of route-11's routed base database (``route_11.rst``) inside the same ``make -k signoff RECORD=--record``, in the clean clone of commit 6c8cdd5: round 1, the extraction of its database, round 2, the GDS, the sign-off of ``signoff/sts_eco.toml``, the disturbance count, the own checks and the views. Nothing was run by hand between them. Stage lines: ``eco_route_11_stages.txt``. Sign-off: ``eco_route_11_signoff.txt``.

What failed at 8.0128 ns on the base
------------------------------------

Nothing. Round 1 times the base with the base sign-off's own SPEF files at 8.0128 ns: setup WNS +0.017 ns with no endpoint under 0, hold WNS +0.050 ns. The base's routed report (``route_11_final_8.0128.txt``) gives the same +0.017 ns for clk_core setup, with the test controls free and held at 0, on the refine SRAM's ``A_DOUT[30]`` to ``u_refine.next_word[30]``. The routed repair of the base already times setup at 8.0128 ns, so the raise costs no endpoint here; what it costs is margin: 35 of 1,130 macro paths are under 0.35 ns, and the 256 bank read paths keep 0.319 ns.

Round 1
-------

Round 1 repairs slew, capacitance and fanout, then setup with a margin of 0.05 ns, then hold with 0.03 ns, by sizing and buffering only, after it has buffered the drivers whose extracted load is over 80% of their capacitance limit (none here). Its setup pass found 3 endpoints under the 0.05 ns margin and sized up 3 wire buffers (``wire26624``, ``wire26637`` and ``wire26547``, sg13g2_buf_4 to buf_8), all near the north edge (y 1,833 to 1,882 um). The slew pass after hold repair stopped on RSZ-0074 (a global route to 1 of a net's 2 pins, on ``_085932_``, which no step had changed); the shared repair procedure keeps what was done, goes on and says so in the status line. 477 s.

The status line reports 0 nets rerouted, although 3 cells were resized: the line counts only the wires that the script destroyed, and the wires of the resized cells' nets were changed without it. The nets of the three resized buffers have other wires in round 1's database than in the base (read afterwards with odb), and LVS and the routing check of the sign-off passed. The count in the status line is therefore low; it is a weakness of the report, not of the layout.

The routed report of round 1's database at 8.0128 ns (``eco_route_11_round_1_final_8.0128.txt``, ``flow/scripts/report_final.tcl`` run by hand on it after the make, since ``make signoff`` writes this report for the last round only): clk_core setup WNS +0.031 ns with the test controls free and held at 0, the 256 bank read paths at 0.319 ns, 35 macro paths under 0.35 ns with the worst at 0.031 ns, SRAM input hold +0.154 / +0.047 ns.

Round 2
-------

Round 2 runs on round 1's database, timed on an extraction of it in a process of its own: setup WNS +0.031 ns on 0 failing endpoints, hold +0.047 ns. Its weak-driver step buffered 4 drivers whose output slew was over 0.25 ns on paths within the setup margin (``weak_driver_buffer28975`` to ``28978``, sg13g2_buf_4). Its setup pass then found 2 endpoints under the margin and resized 7 cells (its status line), and could not lift them all above the margin (RSZ-0062, endpoints above 0 and below the 0.05 ns margin). No hold miss. 9 nets rerouted, 0 routing violations, 521 s.

Disturbance
-----------

The project's count (``eco_route_11_count.txt``) gives 4 cells added, 0 removed, 9 moved and 9 resized against the base, 13 added or moved, the same 13 as the sign-off command's ``cells_added_or_moved``. The 9 moved cells are the 9 resized wire buffers, which legalization moved by up to 41 um once they had grown (read afterwards by comparing the two databases with odb). Flops, macros, pins, pin order, outline and the 2,392 clock-tree cells are unchanged.

Sign-off of the late change
---------------------------

**SIGNOFF PASS** for ``signoff/sts_eco.toml``: 30 checks passed, and rebuilt, levels, faults and record were not applicable. ``record`` wrote the late change's 17 figures to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off command, 8.0128 ns)
     - Late change on route-11
     - Late change on route-8
   * - Setup WNS, slow, both modes
     - +0.054 ns
     - +0.058 ns
   * - Hold WNS (fast)
     - +0.050 ns
     - +0.049 ns
   * - Slew, capacitance and fanout
     - no pin over
     - no pin over
   * - Frozen (ports, logic, clock tree, pins, pin order, outline) and equiv
     - pass
     - pass
   * - ``cells_added_or_moved`` (goal at most 1,500)
     - 13
     - 16
   * - DRC / LVS
     - clean (2,104 s) / clean
     - clean / clean
   * - Power, workload with ``clk_core`` at 8.0128 ns
     - 82.0 mW
     - 82.4 mW
   * - Static IR drop
     - 0.197% (VDD), 0.164% (VSS)
     - 0.20%
   * - Cell area
     - 1.124 mm2
     - 1.123 mm2

``signoff run signoff/sts_eco.toml --release`` in the same clone after the make, with ``runs/signoff.csv`` as the make had written it: SIGNOFF PASS, 31 checks passed, record among them (``eco_route_11_release.txt``).

Own checks on the late change's database
----------------------------------------

- The count passed, and scan shift passed through all eight chains. The floorplan check failed on local density alone (92 bins over 70%, worst 96.6%, as in the base).
- Routed report at 8.0128 ns (``eco_route_11_final_8.0128.txt``): clk_core setup WNS +0.054 ns with the test controls free and held at 0, equal to sign-off's. The 256 bank read paths keep 0.319 ns, as in the base, under the 0.35 ns reserve in banks 0, 1, 2, 3, 5 and 7. 33 macro paths are under 0.35 ns (base 35), the worst at 0.054 ns. SRAM input hold is +0.154 / +0.050 ns.
- Clock report (``eco_route_11_clocks.txt``): clk_core skew 0.264 ns and clk_sample 0.572 ns at slow, as in the base.
- Views: built and read back inside the make, all checks passed; Liberty port slacks within 0.9 ps of the block's timing at each corner, each corner written in an OpenROAD process of its own.
- The kit's stricter antenna deck was not run on the late change's GDS.
