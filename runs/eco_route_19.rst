Late change on route-19's base
==============================

The late change ran on a copy of route-19's routed base database (``route_19.rst``) inside the same ``make -k signoff RECORD=--record NUM_CORES=14 FLOW_CPUS=0-14``, in the clean clone of commit f28c0ba: round 1, the extraction of its database, round 2, the GDS, the sign-off of ``signoff/sts_eco.toml``, the disturbance count, the own checks, the views and the stricter antenna deck. Nothing was run by hand between them. Stage lines: ``eco_route_19_stages.txt``. Sign-off: ``eco_route_19_signoff.txt``.

Rounds
------

Round 1 (420 s) timed the base with the base sign-off's own SPEF files at 8.0128 ns: setup WNS -0.022 ns on 1 endpoint, hold WNS +0.002 ns (the base's routed report at that period gives the same -0.022 ns, ``route_19_final_8.0128.txt``). It repaired slew, capacitance and fanout, setup with a margin of 0.05 ns and hold with 0.03 ns: 58 cells added and 3 resized, 121 nets rerouted. Round 2 (394 s) ran on an extraction of round 1's database, at setup WNS +0.023 ns and hold +0.019 ns: it buffered 4 weak drivers, added 19 cells and resized 10, with 57 nets rerouted. Each round joined 22 antenna cells at the SRAMs and clock gates to their pins' nets again after its buffering. No routing violation was left.

Disturbance
-----------

The project's count (``eco_route_19_count.txt``) gives 77 cells added, 0 removed, 5 moved and 13 resized, 82 added or moved against the limit of 1,500; the sign-off command counts 82 as well. Flops, macros, pins, pin order, outline, the 2,556 clock-tree cells and the 936 spare cells are unchanged.

Sign-off of the late change
---------------------------

**SIGNOFF PASS** for ``signoff/sts_eco.toml``: 30 checks passed, rebuilt, levels, faults and record not applicable. ``frozen`` passed its 6 items, and ``drc`` its 3.

==============================================  ==========================  ==========================
Figure (sign-off command, 8.0128 ns)            late change on route-19     late change on route-12
==============================================  ==========================  ==========================
setup WNS, slow                                 +0.052 ns                   +0.075 ns
hold WNS, fast                                  +0.030 ns                   +0.031 ns
power, workload at 124.8 MHz                    84.3 mW                     85.2 mW
cells added or moved                            82 (project count 82)       63 (project count 66)
==============================================  ==========================  ==========================

Own checks
----------

The floorplan check passes on the late change's database, with no 50 um bin over 70% (worst 65.8%). The scan shift passes through all eight chains, the 104 spare flip-flops outside them. The routed report at 8.0128 ns (``eco_route_19_final_8.0128.txt``) gives setup WNS +0.052 ns, bank reads at 0.344 ns, 17 macro paths under 0.35 ns with the worst at 0.104 ns (the 0.35 ns bar belongs to 120 MHz), and SRAM input hold down to +0.117 / +0.030 ns at slow / fast. The clock report gives the base's skews (``clk_core`` 0.207 ns, ``clk_sample`` 0.267 ns), since the tree is frozen (``eco_route_19_clocks.txt``). The views were built and read back, with port slacks within 1.3 ps of the block at each corner. The stricter antenna deck on its GDS finds no place over 200 (``eco_route_19_strict_antenna.txt``).

Release mode
------------

``signoff run signoff/sts_eco.toml --release --out build/signoff/sts_eco_release`` in the same clone after the make's sign-off of the late change had written its figures into ``runs/signoff.csv``: SIGNOFF PASS, 31 checks (``eco_route_19_release.txt``). A first release run, started by hand once the make had built the late change's GDS but before its sign-off had written the record, failed the ``record`` item, since it compared with route-12's recorded figures that the clone still held (82 cells added or moved against 63, 7,848 excepted endpoints against 7,818); its other 30 checks passed (``eco_route_19_release_early.txt``).
