Route-19: the DRC place routed again
====================================

Route-19 is ``make -k signoff RECORD=--record NUM_CORES=14 FLOW_CPUS=0-14`` in a clean clone of commit f28c0ba, run from an empty build folder with HOME empty, started at 08:49 UTC on 2026-12-26. Commit f28c0ba is route-16's flow (``route_16.rst``) with two changes: an antenna cell beside the enable input of each clock gate (commit fbd0d7f, first run as route-18), and the final stage's routing of the places in ``flow/drc_places.tcl`` (commit f28c0ba). Its stage log is ``route_19_stages.txt``, its base sign-off ``route_19_signoff.txt``, its own reports ``route_19_place_8.3333.txt``, ``route_19_spares.txt``, ``route_19_clocks.txt``, ``route_19_final_*.txt`` and ``route_19_long_nets.txt``, and its layout ``route_19.png``.

Base revision
-------------

The base revision gives SIGNOFF PASS for ``signoff/sts.toml``, 29 checks passing, none failing or open: ``drc`` passed its 3 items (2,325 s), so the Metal2 place of route-15 and route-16 is gone. The final stage found ``_032863_`` alone at the listed place and routed it again with no routing violation (276 s on 14 threads).

=============================================  ===========================  ==============================
Figure                                         route-16                     route-19
=============================================  ===========================  ==============================
sign-off, base revision                        FAIL: electrical (pending    PASS, 29 checks
                                               row left over), drc (1)
setup WNS at 8.3333 ns, sign-off               +0.256 ns                    +0.299 ns
hold WNS, sign-off (fast)                      +0.004 ns                    +0.002 ns
power, workload at 120 MHz                     81.7 mW                      81.7 mW
macro paths under 0.35 ns at 8.3333 ns         0, worst 0.420 ns            0, worst 0.425 ns
bank reads at 8.3333 ns, worst wire+skew       0.661 ns, 0.115 ns           0.664 ns, 0.126 ns
wire behind ``B_DOUT``, worst bank             0.003 ns                     0.004 ns
SRAM input hold, slow / fast                   0.070 / 0.004 ns             0.057 / 0.002 ns
clk_core skew, slow, with SRAMs                0.195 ns                     0.207 ns
clk_sample skew, slow, with SRAMs              0.304 ns                     0.267 ns
bins over 70%: placement, tree, final          0, 0, 0                      0, 0, 0 (worst 63.7%, 64.0%,
                                                                            65.8%)
utilization (floorplan check, final)           56.0%                        56.0% (cells 1.148 mm2)
spare modules                                  52, farthest register        52, farthest register
                                               197.6 um                     197.6 um
=============================================  ===========================  ==============================

The placement density figure is the floorplan check run on route-19's placed database after the make had passed it (``make ci`` runs it at placement; ``make signoff`` runs it after the tree and on the final database). The global routing stage placed or joined 1,320 antenna cells (route-16: 1,159), the 144 clock-gate cells among them. The routed repairs buffered 135 and 8 drivers over their capacitance or slew limit on the scaled parasitics, and no pin is over a limit at sign-off.

Late change and release mode
----------------------------

The late change in the same make gives SIGNOFF PASS for ``signoff/sts_eco.toml``, 30 checks, with setup +0.052 ns and hold +0.030 ns at 8.0128 ns and 82 cells added or moved (``eco_route_19.rst``). The own checks passed on both revisions: the floorplan check, the scan shift, the four-state reset check, the late change's count, the views read back, and the stricter antenna deck (no place over 200 on either GDS). The make exited 0 after 14,934 s (4 hours 8 minutes).

``signoff run signoff/sts.toml --release --out build/signoff/sts_release``, started in the same clone once the make's base sign-off had passed, gives SIGNOFF PASS with 30 checks (``route_19_release.txt``); the late change's release run is in ``eco_route_19.rst``.
