Route-11: the release run
=========================

Route-11 is ``make -k signoff RECORD=--record`` in a clean clone of commit 6c8cdd5, run once from an empty build folder with HOME empty, 8 threads on CPUs 0 to 7. Its stage log is ``route_11_stages.txt``, its sign-off ``route_11_signoff.txt``, its own reports ``route_11_clocks.txt`` and ``route_11_final_*.txt``, and its layout ``route_11.png``. The late change of the same run is in ``eco_route_11.rst``.

What changed since route-8: the tree stage ranks capture registers and tied leaves by name (commit b74feb8, ``route_8.rst``, section The tree stage does not repeat), and the routed repair runs in two passes, the second on a new extraction of the first one's database (commits 243270e and a9e71c9, ``route_9.rst``). Route-10, a clean run of a9e71c9, was ended by a machine stop during its first routed pass and gave no result.

Repeatability
-------------

Route-11b ran beside route-11 on CPUs 7 to 14, also at 8 threads, from a clean clone of a side branch (commit c4ed30e, not merged) that adds a third routed pass (``5_5_extract``, ``5_5_repair``) to 6c8cdd5. Its ``5_1_grt.odb`` and ``5_2_route.odb`` had the same bytes as route-11's, so at a fixed thread count the flow repeats through detailed routing. Its third pass timed route-11's second-pass result on a new extraction at 8.0128 ns: setup WNS +0.017 ns, hold WNS +0.050 ns, no driver over 80% of its capacitance limit, and it changed no cell (its repair's last slew pass stopped on RSZ-0074, which the procedure reports and passes). Route-11b was stopped during its base sign-off, after route-11's had passed; it had passed every check through gatesim.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - route-11
     - route-8
   * - 4_1_cts, skew after balancing (global-route parasitics)
     - clk_core 0.173 ns, clk_sample 0.172 ns, 322 balance buffers
     - 0.172 ns, 0.156 ns, 340 balance buffers
   * - 4_cts, setup / hold WNS at 8.0128 ns
     - +0.001 / +0.072 ns, 1,076 cells added
     - +0.001 / +0.080 ns, 1,059 cells added
   * - 5_1_grt, setup / hold WNS at 8.0128 ns
     - -0.034 / -0.183 ns
     - -0.081 / -0.234 ns
   * - 5_2_route
     - 1,919 s, 0 violations, 2 antenna rounds
     - 2,315 s, 0 violations, 2 antenna rounds
   * - 5_3_repair, before repair at 8.0128 ns (extracted)
     - setup -0.406 ns, hold -0.189 ns
     - -0.955 ns, -0.292 ns
   * - 5_3_repair, changes
     - 379 added, 49 resized, 105 loaded drivers buffered, 381 nets rerouted, 2 antenna rounds, 0 violations, 1,641 s
     - 375, 40, 75, 373, 3 rounds, 0 violations, 2,231 s
   * - 5_4_repair (second pass), before repair at 8.0128 ns (new extraction)
     - setup -0.031 ns, hold -0.176 ns
     - no second pass
   * - 5_4_repair, changes
     - 21 added, 2 resized, 11 loaded drivers buffered, 15 nets rerouted, 1 antenna round, 0 violations, 1,021 s
     -

The second pass found what the first had left: a hold miss of -0.176 ns and 11 drivers over 80% of their capacitance limit, on the new routes and their neighbours. These are the kinds of miss that failed route-9 and route-9b at sign-off.

Sign-off
--------

``signoff run signoff/sts.toml --record``: SIGNOFF PASS, 29 checks passed (frozen, rebuilt, levels, faults and record not applicable). The whole run took 2,676 s, most of it DRC, with route-11b's sign-off running beside it.

- Setup WNS +0.337 ns at 8.3333 ns (route-8: +0.323 ns), hold WNS +0.050 ns at fast (+0.048 ns), both modes.
- No pin over the slew, capacitance or fanout limits.
- Clock-pin slew 75.3 ps at typical (66.8 ps). Port-register skew at most 0.200 ns (0.205 ns).
- DRC and LVS clean. Power 79.5 mW on the workload at 120 MHz. Static IR drop 0.195% (2.34 mV). Cell area 1.124 mm2, utilization 55.5%.

``signoff run signoff/sts.toml --release`` on the same build, after the make, with ``runs/signoff.csv`` as the make had written it: SIGNOFF PASS, 30 checks passed, record among them (``route_11_release.txt``).

Own checks and reports
----------------------

- Scan shift through all eight chains and the four-state reset check on the RTL and the synthesized netlist passed.
- The floorplan check on the final database failed on local density alone: 92 of 1,243 bins of 50 um over 70%, worst 96.6% at (1118, 1919) um (route-8: 90 bins).
- Views: built and read back, all checks passed. The SPEF of each corner is read at its corner; the Liberty port slacks lie within 0.9 ps of the block's timing at each corner, each corner's Liberty written in an OpenROAD process of its own.
- Clock report (``route_11_clocks.txt``; slow corner, extracted as the sign-off command extracts): clk_core skew 0.264 ns over 5,952 registers and 12 SRAMs, insertion 2.547 to 2.811 ns, mean 2.650 ns; clk_sample skew 0.572 ns (2.462 to 3.034 ns); clk_reg 0.067 ns; every bank's ``B_CLK`` on a leaf with 4 of its 32 capture registers, at most 0.039 ns after them; clock-pin slew at most 0.120 ns.
- Routed report at 8.3333 ns: bank reads keep 0.639 ns; 1 of 1,130 macro paths is under 0.35 ns (0.337 ns, the refine SRAM's ``A_DOUT[30]`` to ``u_refine.next_word[30]``); clk_core setup WNS +0.337 ns with the test controls free and held at 0.
- Routed report at 8.0128 ns: bank reads keep 0.319 ns; banks 0, 1, 2, 3, 5 and 7 are under 0.35 ns, each with about 0.14 ns of wire behind its ``B_DOUT`` pins; 35 macro paths under 0.35 ns, worst +0.017 ns; clk_core setup WNS +0.017 ns with the test controls free and held at 0. SRAM input hold +0.154 ns at slow and +0.050 ns at fast, with 950 delay cells.
- The kit's stricter antenna deck (``signoff help closing``) on route-11's GDS, 19 minutes: 12 Ant.b gate shapes at 6 places, two shapes about 2 um apart at each, none with a diode. Cumulative ratios 203.7 to 238.3 against 200; 3 places over 220: (2126, 97) um at 238.3, (2126, 1880) um at 221.6 and (1122, 1036) um at 220.1. All six places lie inside SRAM layouts (the CIR SRAMs of rows 0 and 1, and banks 1, 4, 6 and 7, found afterwards by the instance under each point in the final database): they are SRAM input gates on nets that end at SRAM pins, whose LEF gives no antenna area, as in route-6 and route-7. No diode is placed for them; the item stays on the pending list.
- An attempt to let the flow's own antenna check find these nets, run afterwards on route-11's final database (scratch folder, not part of the flow): ``check_antennas`` after giving every SRAM signal input a gate area through ``createDefaultAntennaModel`` and ``addGateAreaEntry``. With 0.2 um2 on each input (the two flagged gate shapes of one place measure 0.128 and 0.073 um2) it found 0 violations; with 0.01 um2 it found 1,153 nets. OpenROAD credits the driver's diffusion area under the technology LEF's cumulative diffusion rule (the limit rises from 200 to 3,200 above 0.16 um2 of diffusion), which the stricter deck withholds where only a higher metal joins the driver. Gate areas on the SRAM pins therefore do not steer the flow's antenna repair to these six nets; a fix needs the nets named from the deck's markers, which was not done. The SRAM pins nearest each place in x are ``A_ADDR[6]`` of both CIR SRAMs, ``B_ADDR[8]`` of bank 1, ``A_DIN[0]`` of banks 4 and 6 and ``B_ADDR[5]`` of bank 7; the markers lie about 40 um inside the SRAMs, and no net was traced through the SRAM layout to confirm them.
