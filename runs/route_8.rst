Route-8: the release run
========================

Route-8 is ``make -k signoff RECORD=--record`` in a clean clone of commit f21a2ce, run once from an empty build folder with HOME empty, 8 threads on CPUs 0 to 7. Route-8b ran beside it on CPUs 7 to 14 (``route_8b.rst``). Its stage log is ``route_8_stages.txt``, its sign-off ``route_8_signoff.txt``, its own reports ``route_8_clocks.txt`` and ``route_8_final_*.txt``, and its layout ``route_8.png``. The late change of the same run is in ``eco_route_8.rst``.

What changed since route-7: the flow to routing is the same (every stage key up to ``5_2_route`` equals route-7's). The routed repair, the late change's rounds, the own reports and the views share one extraction (``flow/scripts/spef.tcl``), and the rounds are one script (``shared_extraction.rst``).

The tree stage does not repeat
------------------------------

The placed database of route-8 has the same bytes as route-7's, and the tree stage ran with the same script and thread count, but it gave other trees: 315 balance buffers in route-7, 340 in route-8, and 321 in a third run of the stage on route-8's placed database (CPUs 7 to 14, during route-8). The skew before balancing was 0.704, 0.713 and 0.703 ns, so the difference starts in the stock tree or in the global route that the stage times on. Every later figure of route-8 differs from route-7's for that reason.

Cause, found after route-8: the stock tree is the same on each run (two runs of the stage up to ``clock_tree_synthesis`` at 4 threads gave the same database bytes). Two full runs of the stage at 4 threads on route-8's placed database gave 340 and 323 balance buffers, and their databases after the legalization of the tree differed in one place only: bank 3's read clock, where the leaf buffers ``clkbuf_3_1__f`` and ``clkbuf_3_2__f`` of ``g_bank[3].u_bank.read_clk`` had traded places and loads. The step that joins each bank's ``B_CLK`` to the leaf with most of its capture registers took the registers in the order of their odb handles (``lsort -unique`` on handle strings, which are memory addresses), and every bank has eight leaves with four capture registers each, so the tie went to whichever leaf came first. The pick moves that leaf's buffer beside the SRAM pin, and the balancing then differs.

Commit b74feb8 sorts the capture registers by name and breaks ties between leaves by net name. Two runs of the fixed stage at 4 threads on the same placed database gave byte-identical ``4_1_cts.odb`` (322 balance buffers, clk_core skew 0.704 to 0.173 ns). No other stage was tested for repeatability this way.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - route-8
     - route-7
   * - 4_1_cts, skew after balancing (global-route parasitics)
     - clk_core 0.172 ns, clk_sample 0.156 ns
     - 0.171 ns, 0.170 ns
   * - 4_cts, setup / hold WNS at 8.0128 ns
     - +0.001 / +0.080 ns, 1,059 cells added
     - +0.001 / +0.080 ns, 1,071 cells added
   * - 5_1_grt, setup / hold WNS at 8.0128 ns
     - -0.081 / -0.234 ns
     - -0.047 / -0.209 ns
   * - 5_2_route
     - 2,315 s, 0 violations, 2 antenna rounds
     - 1,891 s, 0 violations, 2 antenna rounds
   * - 5_3_repair, before repair at 8.0128 ns (extracted)
     - setup -0.955 ns, hold -0.292 ns
     - -0.422 ns, -0.283 ns
   * - 5_3_repair, changes
     - 375 added, 40 resized, 75 loaded drivers buffered, 373 nets rerouted, 3 antenna rounds, 0 violations, 2,231 s
     - 341, 45, 62, 366, 2 rounds, 0 violations, 1,446 s

Sign-off
--------

``signoff run signoff/sts.toml --record``: SIGNOFF PASS, 29 checks passed (frozen, rebuilt, levels, faults and record not applicable).

- Setup WNS +0.323 ns at 8.3333 ns (route-7: +0.207 ns), hold WNS +0.048 ns (+0.039 ns).
- No pin over the slew, capacitance or fanout limits.
- Clock-pin slew 66.8 ps at typical (78 ps). Port-register skew at most 0.205 ns (0.364 ns).
- DRC and LVS clean. Power 79.8 mW on the workload at 120 MHz. Static IR drop 0.20% (VDD). Cell area 1.123 mm2, utilization 55.5%.

``signoff run --release`` on the same build: see the Release section of the README and ``route_8_release.txt``.

Own checks and reports
----------------------

- Scan shift through all eight chains and the four-state reset check on the RTL and the synthesized netlist passed.
- The floorplan check on the final database failed on local density alone: 90 of 1,243 bins of 50 um over 70%, worst 96.6% at (1118, 1919) um, as in route-7.
- Views: built and read back, all checks passed. The SPEF of each corner is read at its corner; the Liberty port slacks lie within 0.8 ps of the block's timing; the func SDC reads +0.3233 ns at slow, as sign-off does.
- Clock report (``route_8_clocks.txt``; slow corner, extracted as the sign-off command extracts): clk_core skew 0.512 ns over 5,952 registers and 12 SRAMs, insertion 2.565 to 3.077 ns, mean 2.665 ns; clk_sample skew 0.339 ns; clk_reg 0.065 ns; every bank's ``B_CLK`` on a leaf with 4 of its 32 capture registers, at most 0.034 ns after them; clock-pin slew at most 0.101 ns.
- Routed report at 8.3333 ns: bank reads keep 0.644 ns; 1 of 1,130 macro paths is under 0.35 ns (0.323 ns, the refine SRAM's ``A_DOUT`` to ``u_refine.next_word``); clk_core setup WNS +0.323 ns with the test controls at 0, +0.143 ns with them free.
- Routed report at 8.0128 ns: bank reads keep 0.324 ns; banks 0, 1, 3 and 7 are under 0.35 ns, and banks 0, 1, 3, 6 and 7 carry about 0.14 ns of wire behind their ``B_DOUT`` pins; 29 macro paths under 0.35 ns, worst +0.003 ns; clk_core setup WNS +0.003 ns with the test controls at 0, -0.177 ns with them free (scan-enable paths, which sign-off holds by case analysis). SRAM input hold +0.174 ns at slow and +0.048 ns at fast, with 986 delay cells.
- The kit's stricter antenna deck on route-8's GDS (21 minutes): 12 Ant.b gate shapes at 6 places, two shapes about 2 um apart at each. Cumulative ratios 200.0 to 239.2 against 200; 3 places over 220: (1136, 1023) um at 239.2, (2126, 97) um at 238.3 and (431, 1036) um at 229.7. No diode is placed for them.
