Route-6: the whole sign-off from a clean checkout
=================================================

Route-6 is ``make -k signoff RECORD=--record`` on a clean clone of commit 2d4b5be (RTL of commit 7e14dd9), with an empty build folder, on 8 threads. It builds the base revision to GDS, runs ``signoff run`` on it with ``--record``, the project's own checks, reports and views, and then the late change and its checks. Stage log: ``route_6_stages.txt``; reports: ``route_6_clocks.txt``, ``route_6_final_8.3333.txt``, ``route_6_final_8.0128.txt``; sign-off: ``route_6_signoff.txt`` and ``signoff.csv``; picture: ``route_6.png``.

What changed from route-5
-------------------------

Route-5 lost its balanced tree in routing, because clock nets into the bank channels went around the bank block. Route-6 feeds the sinks in each channel from a buffer at the channel's east mouth, moves the buffer below each clock gate beside the gate, splits clock nets over the fanout limit, buffers clock wires over 400 um, and balances on parasitics from a global route. It also puts a buffer at each channel mouth on nets that reach both channels, repairs slew and capacitance 20% inside their limits, and places at a density of 0.62.

Stages
------

::

   3_place     worst setup slack -0.059 ns, clk_core at 8.3333 ns        (route-5: +0.005 ns at density 0.70)
   4_1_cts     skew clk_core 0.701 to 0.174 ns, clk_sample 1.068 to 0.157 ns on global-route parasitics
   4_cts       clk_core at 8.0128 ns: setup WNS 0.001 ns, hold WNS 0.080 ns
   5_1_grt     0 overflow; setup WNS -0.016 ns, hold WNS -0.253 ns (estimates)
   5_3_repair  extracted at 8.0128 ns: setup WNS -0.384 ns, hold WNS -0.275 ns before repair;
               250 cells added, 12 resized, 287 nets rerouted, 0 routing violations, 1 antenna round

The repair on the routed database found 10 setup endpoints (route-5: 46) and 135 hold endpoints, and inserted 203 hold buffers (route-5: 428).

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - Clock, slow corner, extracted
     - route-4
     - route-5
     - route-6
   * - clk_core skew, registers and SRAMs
     - 1.920 ns
     - 1.103 ns
     - 0.435 ns
   * - clk_core insertion
     - 2.53 to 4.45 ns
     - 1.89 to 3.00 ns
     - 2.52 to 2.95 ns
   * - clk_sample skew
     - 0.718 ns
     - 0.367 ns
     - 0.402 ns
   * - clock pin slew
     - 0.451 ns
     - 0.272 ns
     - 0.116 ns

Grouped by clock gate, every group of ``clk_core`` now has its mean between 2.57 and 2.69 ns, and the ungated registers arrive at 2.53 to 2.69 ns. The skew of 0.435 ns comes from a few leaves of one copy of row 1's gate, which arrive at up to 2.953 ns; without them the spread is 0.21 ns. A global route after the tree had given 0.247 ns for ``clk_core`` and 0.255 ns for ``clk_sample``, so routing still moves the tree by up to 0.2 ns. The sign-off command's clock check (sharp edges, port-register skew) passes; the project's target of 0.35 ns is missed by 0.085 ns in ``clk_core`` and 0.052 ns in ``clk_sample``.

Sign-off of the base revision
-----------------------------

The verdict was SIGNOFF OPEN: 28 checks passed and only ``electrical`` was open. Setup and hold passed in both modes at every corner (setup WNS +0.107 ns at 8.3333 ns at the slow corner, hold WNS +0.027 ns), DRC (2,426 s) and LVS were clean, and the clock check passed with a clock-pin slew of 83 ps at typical and port-register skew of 0.078 ns in ``clk_core`` at slow. The workload's power at 120 MHz was 79.3 mW, static IR drop 0.21% on VDD and 0.17% on VSS, and the cells took 1.120 mm2 (55.4% with the macros). ``record`` wrote its 16 figures to ``runs/signoff.csv``, and the next whole run compares against them. Electrical failed with 3 pins over the slew limit and 18 over the capacitance limit at the slow corner (4 at typical, none at fast).

The project's own checks of the same run passed: scan shift through all eight chains, the four-state reset check on the RTL and the synthesized netlist, the views read back, and the floorplan check except local density.

The remaining electrical misses are on nets that the repair on the routed database changed. The write address bus (``u_capture.wr_addr[5]``, 355 fF against 300 fF) goes to a channel-mouth buffer that global placement had sized at ``sg13g2_buf_1``, and the refine SRAM's ``A_DIN[3]`` and ``A_DIN[35]`` hang on a ``sg13g2_buf_1`` that the repair inserted against wire-load models, since new nets had no parasitics in that session (EST-0027). A second repair of slew and capacitance after the reroute, from a new extraction, and a floor of ``sg13g2_buf_4`` for buffers inserted on the routed database, are the next step; neither was run.

Margins for the late change
---------------------------

At 8.0128 ns, with the sign-off command's own extraction (the late change's configuration pointed at the base database, ``--only slack``), setup misses on 6 of 13,852 endpoints by -0.213 ns at worst and 0.360 ns in all, the worst from ``g_row[1].u_row.table_sine[24]`` to ``g_row[1].u_row.product_q[39]``; hold passes (+0.027 ns). The routed timing report gives the 256 bank read paths at 0.364 ns at 8.0128 ns (reserve 0.35 ns) and 0.685 ns at 8.3333 ns, no macro path under 0.35 ns at 8.3333 ns (worst 0.377 ns), and 14 under 0.35 ns at 8.0128 ns (worst 0.057 ns). Hold at the SRAM inputs is +0.119 ns (slow) and +0.037 ns (fast) with 967 delay cells.

Local density stays over the target: the floorplan check on the final database counts 88 of 1,243 bins of 50 um over 70% (route-5: 206), the worst at 96.6% in the register-port band at the north edge, where the register file's flip-flops sit by their pins. The placement density of 0.62 cost 0.06 ns of setup at placement and was recovered by the later repairs.

Antennas
--------

The kit's stricter antenna deck was run on route-6's GDS: Ant.b on 16 nets, cumulative ratios of 200.0 to 238.3 against 200, 2 of them above 220, the worst at (2126, 98) um (route-4: 20 nets, up to 259.6, 8 above 220). As with route-4, the nets end at SRAM pins, whose LEF has no antenna areas. The decision stands: no antenna cell at every SRAM pin, since that overflowed global routing in route-3; the two nets above 220 want a diode each, placed by script from this report, which was not done in this run.

Not run
-------

The own routed timing report times with the test controls free, as the flow does, so its setup WNS (-0.553 ns at 8.3333 ns) is set by paths from ``scan_en`` to the scan-enable pins of bank 0's capture registers (checked in a separate session: -0.44 ns, every one of the five worst ``clk_core`` endpoints an ``SCE`` pin). Both sign-off modes hold ``scan_en`` at a constant, so the sign-off command's figures are the ones that count.
