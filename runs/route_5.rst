Route-5: a designed clock tree and repair on the routed database
================================================================

Route-5 is the flow of commit 619d0b6 on the RTL of commit 7e14dd9 (the turnaround assertion of commit 88fc1b3 is simulation-only and left the synthesized netlist unchanged, 2,908,041 um2 with ABC buffers). It was built from synthesis to GDS on 8 threads and judged by ``signoff run`` in both modes. Stage log: ``route_5_stages.txt``; reports: ``route_5_clocks.txt``, ``route_5_final_8.3333.txt``, ``route_5_final_8.0128.txt``, ``route_5_signoff.txt``; picture: ``route_5.png``.

Clock tree
----------

Route-4's ``clk_core`` skew of 1.9 ns came from the clock gates. Each row's gate drove 1,766 registers spread over 1.7 x 0.5 mm, and its own tree took 1.5 ns below the gate, which the tree builder's latency balancing could only match by delaying the rest of the domain (insertion 2.5 to 4.4 ns). The bank ``A_CLK`` pins shared macro-tree leaves whose wires spread over 1.5 mm, and the leaf buffers of a few outlying registers stood up to 900 um away.

The tree stage was rebuilt in steps on route-4's placed database, each judged with placement estimates at the slow corner after legalization:

.. list-table::
   :header-rows: 1

   * - Step
     - clk_core skew
     - clk_sample skew
     - Clock pin slew
     - Note
   * - route-4's tree
     - 1.501 ns
     - 0.958 ns
     - 1.017 ns
     - insertion 2.72 to 4.22 ns
   * - gates split into copies of at most 64 sinks and 400 um (11 gates into 129), SRAM clock pins off the tree, buffers every 300 um
     - 0.442 ns
     - 0.637 ns
     - 0.458 ns
     - insertion 1.67 to 2.11 ns
   * - balancing leaf by leaf toward a percentile taken again each round
     - rejected
     -
     -
     - the percentile rose with each round, 6,400 buffers
   * - leaf by leaf toward a fixed target
     - 0.720 ns
     - 0.561 ns
     - 0.184 ns
     - 2,238 buffers
   * - subtrees delayed at their root nets
     - 0.410 ns
     - 0.464 ns
     -
     - 159 buffers; legalization moved tree buffers up to 724 um
   * - blockages over the abutting bank rows while the tree is built
     - 0.410 ns
     - 0.464 ns
     -
     - largest move 127 um
   * - early registers split off nets that feed later branches
     - 0.173 ns
     - 0.159 ns
     - 0.158 ns
     - 235 buffers (a first version passed the pin names as a list and split none)

Route-5 took the last step into the flow (commit 21f6225). At its tree stage, with placement estimates, ``clk_core`` skew was 0.169 ns and ``clk_sample`` 0.177 ns, with insertion of 2.04 to 2.21 ns.

Routed, the tree did not hold::

   clk_core    slow   5952   1.893   2.996   2.159   1.103
   clk_sample  slow    490   1.784   2.152   1.871   0.367

Grouped by clock gate, every group arrived between 2.0 and 2.3 ns except six of the eight bank gates, at 2.68 to 2.98 ns. One clock net from above the bank block into the north channel had 1,822 um of wire for 398 um of Manhattan distance (0.42 pF, 0.548 ns across it): no vertical layer that clocks may use (Metal4) crosses an SRAM, so the router took the net around the block. The bank gates' own outputs (``sg13g2_slgcp_1``) also drove their tree's first buffer over up to 397 um. A global route of route-5's database already showed the banks at 2.46 to 2.72 ns, so placement estimates were the wrong parasitics for balancing.

Repair on the routed database
-----------------------------

The new stage read parasitics extracted in a process of its own and repaired at 8.0128 ns::

   repair_timing -setup: WNS -0.488 -> +0.041 ns, 46 endpoints, 28 resized
   repair_timing -hold:  WNS -0.465 -> +0.050 ns, 428 hold buffers
   5_3_repair  535 cells added, 29 resized, 531 nets rerouted, 0 routing violations, 2 antenna rounds

It took 27 minutes, most of it in three detailed routing passes. New nets had no parasitics in that session (EST-0027), so repair_design sized them on wire-load models. A ``sg13g2_buf_1`` that it put in the west spine drove one write-bus bit to four banks in both channels over 3.3 mm (654 fF, 4.19 ns of slew at the antenna cell that routing then added).

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure (slow corner unless noted)
     - route-4
     - route-5
   * - Setup WNS, func, 8.3333 ns
     - -1.434 ns (10 endpoints)
     - -0.301 ns (2 endpoints, bank 0 capture to ``u_read``)
   * - Hold WNS, func, every corner
     - -0.146 / -0.199 / -0.222 ns
     - passes (+0.025 ns at slow)
   * - clk_core / clk_sample skew (clock report)
     - 1.918 / 0.718 ns
     - 1.103 / 0.367 ns
   * - Clock pin slew at typical
     - 424 ps
     - 226 ps (``u_capture.wr_en[2]``)
   * - Port-register skew, clk_core
     - 0.886 ns
     - 0.623 ns (``g_bank[6].u_bank.rd_data[0]``, a late bank)
   * - Slew / capacitance misses
     - 184 / 138 pins
     - 75 / 86 pins
   * - Ports without a buffer
     - 81
     - 0
   * - SRAM input hold (routed report)
     - -0.037 / -0.136 ns, 1,310 delay cells
     - +0.095 / +0.040 ns, 977 delay cells
   * - Bank read slack at 8.0128 ns
     - 0.346 ns
     - 0.343 ns (uncertainty 0.25 ns, was 0.241)
   * - Macro paths under 0.35 ns at 8.3333 ns
     - 0
     - 1 (0.267 ns, refine SRAM to ``next_word``)

The verdict was SIGNOFF OPEN: 26 checks passed, DRC (2,647 s) and LVS among them, and slack, clocks, electrical and record were open. The workload's power at 120 MHz was 78.1 mW (route-4: 83.3 mW), and the cells took 1.112 mm2, 55.2% of the core with the macros.

Fixes for the next run
----------------------

Commit 9a38575 takes the causes on: the sinks of each root clock inside a bank channel hang on a buffer at the channel's east mouth, so that no clock net needs to cross the block; the buffer below each clock gate moves beside the gate; balancing reads parasitics from a global route; clock nets over the fanout limit of 8 (eight tree roots with 16 loads) are split; clock wires over 400 um are buffered; nets that reach the banks of both channels get a buffer at each channel's mouth (124 buffers on 62 nets); slew and capacitance are repaired 20% inside their limits; and global placement runs at a density of 0.62 for local density.

On route-5's placed database, with parasitics from a global route after the tree stage: the taps alone brought every gate group of ``clk_core`` within 2.38 to 2.58 ns (a spread of 0.77 ns before them, on the same estimate); with balancing on global-route parasitics as well, ``clk_core`` skew was 0.167 ns and ``clk_sample`` 0.371 ns, with clock pin slew at most 0.146 ns at slow.

Antennas
--------

The kit's stricter antenna deck (``signoff help closing``) was run once on route-4's GDS. It reported Ant.b on 20 nets, cumulative ratios of 201.6 to 259.6 against 200, 8 of them above 220, the worst at (1122, 442) um inside the bank block. The nets end at SRAM pins, whose LEF carries no antenna areas. The SRAM antenna cells stay off, since at every pin they overflowed global routing (route-3); a diode on each flagged net is the next step. The deck was not run on route-5.

Not checked
-----------

Route-5's local density after routing was not held by a check in the run; measured afterwards, 206 of 1,243 bins of 50 um were over 70%, the worst at 98.9% in the register-port band at the north edge. Shift mode was judged only by the sign-off command.
