Route-14: the second attempts, run in full
==========================================

Route-14 is ``make -k signoff RECORD=--record NUM_CORES=8 FLOW_CPUS=0-7`` in a clean clone of commit 3522596, run from an empty build folder with HOME empty. Its stage log is ``route_14_stages.txt``, its sign-off ``route_14_signoff.txt``, its own reports ``route_14_place_8.3333.txt``, ``route_14_spares.txt``, ``route_14_clocks.txt``, ``route_14_final_*.txt``, ``route_14_long_nets.txt`` and ``route_14_strict_antenna.txt``, and its layout ``route_14.png``. Commit 3522596 differs from route-12's commit b64f502 in two items, both second attempts at the open rows (``route_13.rst``): far tie cells of SRAM inputs move to their pins before global routing, with an antenna cell where one is still far, and ``clk_sample`` registers beyond the far mouth of the bank channels join the nearest channel's tap.

The base revision's sign-off failed on one check, ``electrical``, with two pins over the slew limit. The make was stopped during the late change's first round, after the base's sign-off, own checks, final reports, views and stricter antenna deck had run, once the late change could not make the release; the late change has no record from this run.

Results
-------

=============================================  ===========================  ==============================
Figure                                         route-12                     route-14
=============================================  ===========================  ==============================
sign-off, base revision                        PASS, 29 checks              FAIL: ``electrical`` (28 passed)
setup WNS at 8.3333 ns, sign-off               +0.279 ns                    +0.252 ns
hold WNS, sign-off (fast)                      +0.001 ns                    +0.003 ns
pins over the slew limit, sign-off (slow)      0                            2 (2.649 ns, at most 2.507)
macro paths under 0.35 ns at 8.3333 ns         0, worst 0.486 ns            0, worst 0.478 ns
bank reads at 8.3333 ns, worst wire+skew       0.705 ns, 0.097 ns           0.555 ns, 0.210 ns
clk_core skew, slow                            0.236 ns                     0.234 ns
clk_sample skew, slow: registers / with SRAMs  0.525 / 0.525 ns             0.317 / 0.377 ns
stricter antenna deck, base GDS                7 over 200, 2 over 220       1 over 200 (201.2), 0 over 220
bins over 70%: placement, tree, final          0, 0, 0 (worst 65.3%)        0, 0, 0 (worst 68.2% final)
utilization (floorplan check, final)           56.0%                        56.1%
power, workload at 120 MHz                     82.6 mW                      82.6 mW
=============================================  ===========================  ==============================

Slew
----

Sign-off's slew item failed at the slow corner in both modes on one net: ``_225726_`` (``sg13g2_a221oi_1`` at (1,539, 1,179) um, east of the bank block) drives ``_225728_/A2`` at (1,272, 1,255) um through 0.118 pF of extracted wire (the second routed pass's extraction), 2.649 ns against 2.507 ns. On the second routed pass's own input and extraction the net was already over the limit (2.65 ns; 3.27 ns with the capacitance scaled by 1/0.8), and both passes' ``repair_design`` reported slew misses and mended others, but left this one: as the routed repair's note on capacitance says, after it buffers a net whose parasitics come from a SPEF, the driver keeps the net's extracted load, so it sees no gain. Capacitance misses get a buffer beside the driver for that reason; slew misses did not. The fix (the driver of each net with a pin over the slew limit on the scaled parasitics gets the same buffer) is commit 5d8091a on branch ``release-1.1-slew``, tried on route-14's databases as route-14b below.

``clk_sample``
--------------

Both registers beyond the east mouth, ``u_capture.wr_en[5]`` and ``wr_en[7]``, joined the lower channel's tap (``channel_tap_clk_sample_2:168+2:west``), and the spine's spread fell from 0.525 ns to 0.317 ns over registers (1.990 ns at ``u_capture.in_valid`` on the west edge to 2.308 ns at ``u_capture.in_data[8]``). Insertion fell by 0.6 ns (mean 2.180 ns against 2.847). The SRAM clock pins now set the skew: ``A_CLK`` of banks 4 and 6, each behind a buffer of its own hung from the net above the nearest leaf, arrive at 2.367 ns, 0.059 ns after the last register, so the skew over registers and SRAM pins together is 0.377 ns against 0.35 ns. The trial route-13a had shown the same on its routed database before repair (0.372 ns), and the change tried next, in which each bank's ``A_CLK`` joins the leaf of the registers that drive its write port as ``B_CLK`` joins its capture registers' leaf, is commit 41204ab on branch ``release-1.1-write-clocks`` (trial route-14a: 0.293 ns with SRAM pins, on the routed database before repair; run route-15).

Antennas
--------

Global routing moved 273 tie cells to their SRAM pins and placed or joined 1,188 antenna cells. The stricter deck on the base GDS (1,343 s on 8 threads) found none of route-12's seven places on tied BIST pins, and one new place at a ratio of 201.2, under the 220 that may stand: the ``GATE`` input of the pass clock gate ``u_refine.u_gate_pass.u_cell`` at (908, 1,624) um, a net that touches no SRAM. The check passed; the goal of no place over 200 is missed by that one.

Bank reads
----------

The reads keep 0.555 ns at 8.3333 ns, over the specification's 0.35 ns, but banks 0 and 2 now have 0.149 and 0.159 ns of wire behind ``B_DOUT`` (route-12: at most 0.003 ns). The first routed pass buffered 119 drivers over 80% of their capacitance limit, against 74 in route-12, and on the second pass's input that list holds ``B_DOUT`` pins of banks 0 and 2 (``g_bank[2]``'s ``B_DOUT[13]`` among them), whose nets carry antenna cells. The cause was not examined further.

Route-14b
---------

Route-14b is a trial of the slew fix (commit 5d8091a, branch ``release-1.1-slew``): ``make gds NUM_CORES=8 FLOW_CPUS=0-7`` in a clone of that commit holding a copy of route-14's build folder, so that the two routed passes, the final stage and the GDS ran again, then ``signoff run signoff/sts.toml --only electrical`` and ``--only slack``, each with its own ``--out`` (``route_14b.txt``). The first routed pass buffered 159 drivers (route-14: 119), the 40 more being drivers of nets over the slew limit on the scaled parasitics. The ``electrical`` check passed (19 of 19 items), and ``slack`` passed with setup +0.256 ns at 8.3333 ns and hold +0.003 ns at the fast corner. The other checks were not run on it.

Route-15
--------

Route-15 is ``make -k signoff RECORD=--record NUM_CORES=8 FLOW_CPUS=8-14`` in a clean clone of commit 41204ab (branch ``release-1.1-write-clocks``: route-14's flow, and each bank's ``A_CLK`` on the leaf of the registers that drive its write port), started beside route-14 on the other CPUs. Its clock report on the final database (``route_15_clocks.txt``, from the make; the same script run on a copy of that database while the base sign-off was still running gave the same figures) gives ``clk_sample`` 0.296 ns with SRAM pins (registers 1.998 to 2.294 ns, SRAM pins 2.146 to 2.288 ns) and ``clk_core`` 0.190 ns, both within 0.35 ns. Its base sign-off (``route_15_signoff.txt``) failed two checks, 27 passing: ``electrical`` on the same kind of net as route-14, ``_226549_/Y``, the ``sg13g2_a221oi_1`` beside route-14's, at 2.575 ns, and ``_226559_/A1`` at 2.576 ns, against 2.507; and ``drc``, with one Metal2 spacing place (M2.b, 0.21 um) at (988.32, 1,447.07) um, where the router had reported no violation. Setup was +0.261 ns at 8.3333 ns and hold +0.0002 ns at the fast corner, power 81.7 mW. The Metal2 place was not examined further; the cells there are ordinary logic (``_118822_``, ``_118825_``, ``_118828_``, ``_118857_``). Its routed report at 8.3333 ns (``route_15_final_8.3333.txt``) has no macro path under 0.35 ns (worst 0.435 ns), bank reads at 0.655 ns with 0.121 ns of wire and skew, and SRAM input hold at the fast corner down to 0.000 ns on the refine SRAM (route-12: 0.001 ns there); the banks, whose ``A_CLK`` moved, keep 0.006 to 0.034 ns. Its stricter antenna deck found no place over 200 on the base GDS (``route_15_strict_antenna.txt``, 1,359 s on 8 threads): route-14's one place on the clock gate's enable did not recur in this layout. Its stage log as far as it had run is ``route_15_stages.txt``.

Route-15 was stopped during its late change, after its base sign-off, own checks, final reports, views and stricter deck had run; the late change has no record from it.

Commit f9b24a3 on ``main`` merges the two branches. It has not run in full.
