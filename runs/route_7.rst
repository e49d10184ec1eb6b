Route-7: the base revision signed off
=====================================

Route-7 is ``make -k signoff RECORD=--record`` in a clean clone whose build folder began empty, on 8 threads, with ``HOME`` empty. The clone was made at commit 38a918f and built synthesis to detailed routing (``make route``). It was then brought forward to 33df0e4. In between, only the extraction and repair on the routed database (``flow/scripts/extract.tcl``, ``repair_routed.tcl`` and ``reroute.tcl``), the late change's files and the pending list changed, so the stage keys up to ``5_2_route`` stayed as they were and make did not run those stages again. Each later stage ran on the commit that it names below. Stage log: ``route_7_stages.txt``; reports: ``route_7_clocks.txt``, ``route_7_final_8.3333.txt``, ``route_7_final_8.0128.txt``; sign-off: ``route_7_signoff.txt`` and ``signoff.csv``; picture: ``route_7.png``.

What changed from route-6
-------------------------

Route-6's base failed only ``electrical``: 3 pins over the slew limit and 18 over the capacitance limit at the slow corner. Three causes were found, and each has a fix:

- The repair on the routed database timed the extraction from the platform's RC script. That script gives every via 2 ohm, where the kit's technology LEF gives 22 ohm (Cont), 20 ohm (Via1 to Via4), 4 ohm (TopVia1) and 2.2 ohm (TopVia2). It also had one RC corner, where the sign-off command scales wire capacitance by 1.12 at slow and 0.88 at fast. ``extract.tcl`` now reads each cut layer's resistance from the kit's LEF and writes a slow and a fast SPEF with those scales, and the repair reads one SPEF for each corner (commit c8f495e).
- New buffers from that repair are timed on estimates until they are routed, and route-6's slew misses sat on a ``sg13g2_buf_1`` that it had inserted. ``sg13g2_buf_1`` and ``sg13g2_buf_2`` are now barred there (c8f495e).
- ``repair_design`` cannot mend a capacitance miss on a net whose parasitics come from a SPEF. Once it buffers such a net, the driver still carries the net's extracted load, so the buffering shows no gain. A probe on the first repair's final database, loaded with the sign-off command's slow SPEF, showed this: it found 56 capacitance misses, inserted 5 buffers, and all 8 of sign-off's misses stayed. ``buffer_loaded_drivers`` (``reroute.tcl``) now gives a ``sg13g2_buf_8`` to each driver whose extracted load at slow is over 80% of its limit. The buffer stands beside the driver and takes the whole net. Clock nets are left out (b672042).

First repair (c8f495e): delay cells as fanout buffers
-----------------------------------------------------

With ``sg13g2_buf_1`` and ``buf_2`` barred, ``repair_design`` took ``sg13g2_dlygate4sd3_1`` as a fanout buffer. Sign-off of that database (stopped after its timing checks) gave:

- ``slack``: setup at slow in ``func`` missed by -1.172 ns, from ``u_refine.pass_start`` to ``u_read.bank_rd_addr[25]``, through two ``dlygate4sd3_1`` with 1.83 ns of slew.
- ``electrical``: 8 pins over the capacitance limit at slow, the worst ``g_bank[3].u_bank.rd_data[18]`` at 317.7 fF against 300 fF, and 1 at typical (``u_code.u_sram`` ``A_DOUT[12]``, 66.5 fF against 64 fF).

Commit b7b1de5 bars delay cells outside hold repair, and repairs slew, capacitance and fanout a second time after hold repair. Its run was stopped during the repair, once the probe above had shown that the capacitance misses needed the driver buffers of b672042.

Stages of the signed-off base
-----------------------------

::

   3_place     worst setup slack -0.059 ns, clk_core at 8.3333 ns
   4_1_cts     skew clk_core 0.704 to 0.171 ns, clk_sample 0.995 to 0.170 ns on global-route parasitics
   4_cts       clk_core at 8.0128 ns: setup WNS 0.001 ns, hold WNS 0.080 ns
   5_1_grt     0 overflow; setup WNS -0.047 ns, hold WNS -0.209 ns (estimates)
   5_2_route   0 routing violations, 2 antenna rounds, 1,891 s
   5_3_repair  extracted at 8.0128 ns, kit vias, corner spread: setup WNS -0.422 ns, hold WNS -0.283 ns before repair;
               341 cells added, 45 resized, 62 drivers buffered, 366 nets rerouted, 0 routing violations

The repair found 113 setup endpoints at 8.0128 ns and closed them by sizing (WNS +0.017 ns against its 0.05 ns margin). It also found 128 hold endpoints and inserted 176 hold buffers. Route-6's repair had found 10 setup endpoints on the platform's extraction.

Sign-off of the base revision
-----------------------------

**SIGNOFF PASS**: 29 checks passed, and frozen, rebuilt, levels, faults and record were not applicable. ``record`` wrote the run's 16 figures to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off command)
     - route-6
     - route-7
   * - Setup WNS, slow, 8.3333 ns (both modes)
     - +0.107 ns
     - +0.207 ns
   * - Hold WNS (fast)
     - +0.027 ns
     - +0.039 ns
   * - Slew / capacitance pins over
     - 3 / 18
     - 0 / 0
   * - Clock-pin slew, typical
     - 83 ps
     - 78 ps
   * - Port-register skew
     - 0.078 ns
     - 0.364 ns (bar 0.5 ns)
   * - DRC / LVS
     - clean / clean
     - clean (2,516 s) / clean
   * - Power, workload at 120 MHz
     - 79.3 mW
     - 79.5 mW (clock 31.8 mW)
   * - Static IR drop
     - 0.21%
     - 0.20% (2.4 mV)
   * - Cell area, utilization
     - 1.120 mm2, 55.4%
     - 1.123 mm2, 55.4%

The project's own checks of the same run: scan shift passed through all eight chains, and the four-state reset check passed on the RTL and the synthesized netlist. The floorplan check on the final database failed on local density alone: 90 of 1,243 bins of 50 um are over 70%, the worst 96.6% at (1118, 1919) um, in the register-port band at the north edge.

Clock tree
----------

The project's clock report (``route_7_clocks.txt``) times the trees from its own extraction. That is still the flow's nominal one, with the platform's via resistance; it is not the sign-off command's.

.. list-table::
   :header-rows: 1

   * - Slow corner, registers and SRAMs
     - route-6
     - route-7
     - target
   * - clk_core skew
     - 0.435 ns
     - 0.232 ns
     - 0.35 ns
   * - clk_core insertion
     - 2.52 to 2.95 ns
     - 2.52 to 2.75 ns
     - about 2.5 ns
   * - clk_sample skew
     - 0.402 ns
     - 0.525 ns
     - 0.35 ns
   * - clock-pin slew
     - 0.116 ns
     - 0.109 ns
     - 
   * - B_CLK after its capture registers, at most
     - 0.029 ns
     - 0.021 ns
     - 

``clk_core`` now meets the target, and ``clk_sample`` misses it by 0.175 ns. Its 490 registers arrive between 2.285 and 2.810 ns. The tree stage balanced them to 0.170 ns on global-route parasitics, so routing added the rest. Route-6 had also seen routing move the tree by up to 0.2 ns.

Margins for the late change
---------------------------

The routed timing report uses the same extraction as the clock report.

- The 256 bank read paths keep 0.644 ns at 8.3333 ns and 0.323 ns at 8.0128 ns. That misses the 0.35 ns reserve in banks 1, 3 and 7 (0.323, 0.344 and 0.346 ns). In banks 1, 3, 6 and 7, wire and skew take up to 0.170 ns of the 0.44 ns budget, against 0.03 ns in the others. Those banks have ``B_DOUT`` pins that the driver buffers took, at over 80% of the SRAM output's 64 fF limit.
- No macro path is under 0.35 ns at 8.3333 ns (worst 0.366 ns of 1,130). At 8.0128 ns, 22 are under 0.35 ns (worst 0.045 ns).
- SRAM input hold: +0.147 ns (slow) and +0.043 ns (fast), with 967 delay cells.

The late change's round reports setup at 8.0128 ns with the sign-off command's own parasitics of this base (``eco_round_1_route_7.rst``).

Antennas
--------

The kit's stricter antenna deck (``signoff help closing``) was run on route-7's GDS in 21 minutes. It gives 16 Ant.b markers, as two gate shapes 2 um apart at each of 8 places. Their cumulative ratios run from 203.7 to 238.3 against 200, and 5 places are over 220: (2126, 98), (464, 1037), (1122, 442), (1136, 1024) and (431, 1035) um. Route-6's record gave 16 nets, 2 of them over 220, and the same worst ratio, 238.3 at (2126, 98) um. Its report was not read again to tell nets from markers. No diode has been placed for them: the decision of route-6 stands and the row stays in ``signoff/pending``.
