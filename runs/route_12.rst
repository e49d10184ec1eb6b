Route-12: the release 1.1 run
=============================

Route-12 is ``make -k signoff RECORD=--record NUM_CORES=8 FLOW_CPUS=0-7`` in a clean clone of commit b64f502, run once from an empty build folder with HOME empty. Its stage log is ``route_12_stages.txt``, its sign-off ``route_12_signoff.txt``, its own reports ``route_12_place_8.3333.txt``, ``route_12_spares.txt``, ``route_12_clocks.txt``, ``route_12_final_*.txt`` and ``route_12_long_nets.txt``, and its layout ``route_12.png``. The trials that led to it are in ``route_12a.rst``. The late change of the same run is in ``eco_route_12.rst``.

The base revision gave SIGNOFF PASS with 29 checks, and every own check passed but the ``clk_sample`` skew.

Results
-------

=============================================  ===========================  ==============================
Figure                                         route-11                     route-12
=============================================  ===========================  ==============================
setup WNS at 8.3333 ns, sign-off               +0.337 ns                    +0.279 ns
hold WNS, sign-off (fast)                      +0.050 ns                    +0.001 ns
macro paths under 0.35 ns at 8.3333 ns         1, worst 0.337 ns            0, worst 0.486 ns
bank reads at 8.3333 / 8.0128 ns               0.639 / 0.319 ns             0.705 / 0.385 ns
wire behind ``B_DOUT``, worst bank             0.152 ns                     0.003 ns
capture register from its pin, placement       up to 235 um (rebuild)       up to 61.5 um
clk_core / clk_sample skew, slow               0.264 / 0.572 ns             0.236 / 0.525 ns
bins over 70%: placement, tree, final          9, 84, 92                    0, 0, 0 (worst 65.3%)
utilization                                    55.5%                        56.0%
SRAM input hold delay cells                    950                          724
power, workload at 120 MHz                     79.5 mW                      82.6 mW
IR drop VDD / VSS                              0.195% / 0.163%              0.134% / 0.135%
wire length (sign-off)                         4.43 m                       4.78 m
=============================================  ===========================  ==============================

Route-11's placement figures are those of a rebuild of its commit, whose stage log matched route-11's line for line through global routing.

Density
-------

The north pins at 6.24 um, a placement density of 0.52 and the spreading of bins over 64% kept every 50 um bin under 70% at each stage: worst 63.7% at placement, 64.0% after the tree repair and 65.3% on the final database. The cost shows at the tree repair, where the spreading after the repairs moved cells on paths that had just been repaired: setup WNS there was -0.295 ns at 8.0128 ns (route-11: +0.001 ns), and -0.493 ns at global routing. The routed repair recovered it (5_3 started at -0.660 ns on its extraction, 5_4 at -0.010 ns). A side branch spreads ahead of the repairs instead (route-12c, below).

Bank reads and macro paths
--------------------------

With the capture registers fixed under their pins through placement, no bank read keeps more than 0.003 ns between ``B_DOUT`` and its register, and all eight banks lie within 0.031 ns of each other at 8.3333 ns. With 0.1 ns of extra setup uncertainty on macro paths in the repair stages, no macro path is under 0.35 ns at 8.3333 ns; the worst are the refine SRAM's reads into ``u_refine.next_word`` at 0.486 ns.

Clock skew
----------

``clk_core`` meets the target at 0.236 ns. ``clk_sample`` misses it at 0.525 ns. The clock report gives arrivals by subtree:

.. code-block:: text

   clk_sample  SRAM pins                          slow       8   2.824   2.913   2.881   0.089
   clk_sample  channel_tap_clk_sample_2           slow     168   2.788   2.950   2.901   0.162
   clk_sample  channel_tap_clk_sample_3           slow     168   2.863   2.894   2.878   0.031
   clk_sample  spine                              slow     154   2.632   3.157   2.754   0.525

The channel taps at the west mouth hold both channels within 0.162 ns. The spread is in the spine. Its latest pins are ``u_capture.wr_en[5]`` and ``wr_en[7]`` at 3.154 and 3.157 ns, east of the bank block at (1,591, 554) and (1,608, 365) um, fed through a long-wire buffer of the tree (``wire28216``). Its earliest is ``u_capture.seq_count[0]`` at the west edge at 2.632 ns. Without the two ``wr_en`` registers the spread is 0.318 ns. Route-11's routed database showed the same kind of cause: its spread was in the spine too, from ``u_capture.seq_count`` at the west edge to ``u_capture.seg_words`` behind copies of the payload clock gate at (780, 1455) um (``route_11_clock_subtrees.txt``). The tap position was one attempt at the item's cause as it had been stated; the next must keep the capture logic's far registers near the rest of their domain, or drive them from a subtree of their own.

These figures are in route-12's clock report (``route_12_clocks.txt``), whose sections by subtree and of the earliest and latest pins came in with commits 5a7572a and 98fe8d2.

Antennas
--------

Global routing placed or joined 1,136 antenna cells at the SRAMs, the routed passes 34 and 16 more, and 1,115 stand in the final database, besides 284 diodes of the router's own antenna repair. Routing finished with no violation after one antenna round. The sign-off command's antenna check passed.

The stricter deck (``make strict-antenna``, 1,191 s on 8 threads) failed on the base GDS with 7 places over 200 and 2 over 220, worst 230.8 (``route_12_strict_antenna.txt``). None of route-11's six places, all on SRAM signal inputs, is left. Every new place is on a tied BIST address pin of bank 0, 3 or 5, each tied by its own ``sg13g2_tielo`` through 193 to 226 um of wire, and the flow put antenna cells on signal inputs only. Route-11's record said that the SRAM LEFs give no antenna area. They do give gate areas on their inputs (``A_ADDR[6]``: 0.20085 um2 on Metal2); the flow's antenna check passes such nets because it credits the driving cell's diffusion.

North band
----------

``route_12_long_nets.txt`` lists 464 nets in the north half with over 500 um of horizontal wire (route-11's routed database: 353). The band in the picture is Metal5, the top horizontal signal layer, and the nets are led by row 1's datapath (56 nets, 40 mm), refine to its result stream (32 nets, 35 mm), the metric logic and the bank reads to ``u_read``. The denser placement of route-11 is spread wider in route-12, so these nets grew. None of them lies on a failing item: setup, slew and capacitance pass with margin, the worst slew being an SRAM data input (``u_code.u_sram.u_macro/A_DIN[14]``, 0.564 ns against 0.595 ns at slow). No net was shortened.

Route-12c
---------

Route-12c ran beside route-12 on CPUs 8-14, 8 threads, from a clean clone of a side branch (commit 9d73dd3, not merged) that spreads density ahead of the repairs of the tree repair and global routing stages, and after them only bins over 68%. It was stopped after its base sign-off and final reports (``route_12c_stages.txt``, ``route_12c_signoff.txt``, ``route_12c_clocks.txt``).

====================================================  ==================  ==================
Figure                                                route-12            route-12c
====================================================  ==================  ==================
setup / hold WNS at 4_cts (8.0128 ns)                 -0.295 / +0.068 ns  -0.000 / +0.069 ns
setup / hold WNS at 5_1_grt (8.0128 ns)               -0.493 / -0.101 ns  -0.097 / -0.085 ns
sign-off setup at 8.3333 ns / hold                    +0.279 / +0.001 ns  +0.329 / +0.002 ns
setup at 8.0128 ns, routed report                     -0.041 ns           +0.008 ns
clk_core / clk_sample skew                            0.236 / 0.525 ns    0.264 / 0.397 ns
macro paths under 0.35 ns at 8.3333 ns, worst         0, 0.486 ns         0, 0.435 ns
bank reads at 8.3333 ns, largest wire and skew        0.705, 0.097 ns     0.503, 0.284 ns
====================================================  ==================  ==================

The other order keeps the tree repair's setup and gives better timing through routing and a smaller ``clk_sample`` spread, still over 0.35 ns and still in the spine (2.647 to 3.044 ns). It also let the spreading move a capture register of bank 2, which had become movable after placement, so that bank's reads carry 0.214 ns of wire. Both runs passed the sign-off command; route-12 is the release run because it ran from ``main`` and completed.

Weaknesses
----------

- Hold at the fast corner is +0.001 ns, on the refine SRAM's ``A_DIN[32]``; the routed repair's hold margin of 0.05 ns was not kept there after extraction.
- Spreading after the repairs costs setup that the routed repair must win back (see Density and route-12c).
