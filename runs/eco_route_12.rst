Late change on route-12's base
==============================

The late change ran on a copy of route-12's routed base database (``route_12.rst``) inside the same ``make -k signoff RECORD=--record``, in the clean clone of commit b64f502: round 1, the extraction of its database, round 2, the GDS, the sign-off of ``signoff/sts_eco.toml``, the disturbance count, the own checks, the views and the stricter antenna deck. Nothing was run by hand between them. Stage lines: ``eco_route_12_stages.txt``. Sign-off: ``eco_route_12_signoff.txt``.

What failed at 8.0128 ns on the base
------------------------------------

Round 1 timed the base with the base sign-off's own SPEF files at 8.0128 ns: setup WNS -0.041 ns on 2 endpoints, hold WNS +0.001 ns. The base's routed report at that period gives the same -0.041 ns (``route_12_final_8.0128.txt``). Route-11's base had kept +0.017 ns there; route-12's routed repair ended its second pass at +0.025 ns on the flow's extraction, and the spreading after the repairs had cost it margin earlier (``route_12.rst``, Density).

Rounds
------

Round 1 (944 s) buffered 1 overloaded driver, then repaired slew, capacitance and fanout, setup with a margin of 0.05 ns and hold with 0.03 ns: 43 cells added and 8 resized. Its status line counts 100 nets rerouted, nets whose wires the repair had already removed included; route-11's round 1 had counted 0 after resizing 3 cells. Round 2 (533 s) ran on an extraction of round 1's database, at setup WNS -0.027 ns on 1 endpoint and hold +0.030 ns: it buffered 5 weak drivers and added 19 cells and resized 3, with 46 nets rerouted. Each round joined 14 antenna cells at the SRAMs to their pins' nets again after its buffering. No routing violation was left.

Disturbance
-----------

The project's count (``eco_route_12_count.txt``) gives 62 cells added, 0 removed, 4 moved and 11 resized, 66 added or moved against the limit of 1,500. The sign-off command counts 63. The difference is 3 antenna diodes that the router's own antenna repair added in round 1 (``ANTENNA_*``), which the project counts and the sign-off command does not: the 62 added cells are 29 fanout buffers, 24 hold delay cells, 6 weak- and loaded-driver buffers and those 3 diodes (odb comparison of the two databases, run by hand). Flops, macros, pins, pin order, outline, the 2,655 clock-tree cells and the 936 spare cells are unchanged.

Sign-off of the late change
---------------------------

**SIGNOFF PASS** for ``signoff/sts_eco.toml``: 30 checks passed, rebuilt, levels, faults and record not applicable. ``frozen`` found 0 changes to ports, logic, clock tree, pins, pin order and outline.

==============================================  ==========================  ==========================
Figure (sign-off command, 8.0128 ns)            late change on route-12     late change on route-11
==============================================  ==========================  ==========================
setup WNS, slow                                 +0.075 ns                   +0.054 ns
hold WNS, fast                                  +0.031 ns                   +0.050 ns
power, workload at 124.8 MHz                    85.2 mW                     82.0 mW
IR drop VDD / VSS                               0.136% / 0.137%             0.197% (worst rail)
cells added or moved                            63 (project count 66)       13
==============================================  ==========================  ==========================

Own checks
----------

The floorplan check passes on the late change's database, with no 50 um bin over 70% (worst 65.7%). The scan shift passes through all eight chains, the 104 spare flip-flops outside them. The routed report at 8.0128 ns gives setup WNS +0.075 ns, bank reads at 0.384 ns, 14 macro paths under 0.35 ns with the worst at 0.164 ns (the 0.35 ns bar belongs to 120 MHz), and SRAM input hold at +0.130 / +0.031 ns. The clock report gives the base's skews (``clk_core`` 0.235 ns, ``clk_sample`` 0.525 ns), since the tree is frozen. The views were built and read back, with port slacks within 1.4 ps of the block at each corner.

The stricter antenna deck on the late change's GDS (``eco_route_12_strict_antenna.txt``, 1,234 s) failed with the base's 7 places over 200, 2 over 220, all on tied BIST address pins that the rounds did not touch. With the base's failure of the same deck, it is the only error of the make, which ended after 16,631 s.

``signoff run --release`` on the late change, in the same clone after the make, gave SIGNOFF PASS with 31 checks (``eco_route_12_release.txt``).
