Route-12a and route-12b: trials of the release 1.1 flow
=========================================================

Route-12a ran the release 1.1 flow from the working tree ahead of commit 5a7572a (no spare cells yet) through global routing, on 8 threads pinned to CPUs 8-14, while a rebuild of route-11's commit ran beside it on CPUs 0-7. Route-12b was the first clean run of commit d604805 (``make -k signoff RECORD=--record NUM_CORES=8 FLOW_CPUS=0-7``), which stopped at global routing. Both are trials: their figures decided the changes below, and no sign-off ran on them.

Route-12a
---------

The first try of the capture-register placement put all 32 registers of a bank in the fence row next to it, at the x of their pins. Detailed placement then stopped (DPL-0033): the registers of bits 0 and 31 reached past the fence ends and overlapped the next bank's, and after repair had upsized some of them to ``sg13g2_sdfrbpq_2``, neighbours 17.28 um apart overlapped. The registers now alternate between the first and second fence rows, 35 um apart in each, pushed inside the fence and clear of each other.

Scan stitching then stopped: the serpentine order ended chain 7 on two synchronizer first stages side by side, and the rule that swaps the last two flops only swapped them back and forth. The nearest flop to the end that is no first stage now moves to the end.

With the north pins over the whole free span (6.24 um pitch) and a placement density of 0.52, two bins were over 70% at placement, both in a bank fence of channel N (75.8% at (1118, 869) um). Spreading left fence cells out, and the fences are only 38% full, so fence cells are now spread along their fence. After the tree, one spreading pass at 66% left 6 bins over 70%. Spreading now repeats.

=============================  =====================  ==========================
Stage                          route-11 (rebuild)     route-12a
=============================  =====================  ==========================
bins over 70%, placement       9, worst 77.9%         2, worst 75.8% (fences)
bins over 70%, tree stage      70, worst 92.0%        6, worst 75.6%
bins over 70%, tree repair     84, worst 96.6%        7, worst 75.2%
bank capture wire, placement   up to 235 um           up to 61.5 um
global route overflow          0                      0
global route wire length       5.76 m                 6.01 m
setup / hold WNS at 5_1_grt    -0.034 / -0.183 ns     -0.067 / -0.181 ns
=============================  =====================  ==========================

Route-12a's setup figure at global routing includes the 0.1 ns of extra setup uncertainty that the repair stages now put on macro paths. Global routing placed or joined 1,129 antenna cells at the SRAMs and converged with no overflow, where route-3's 3,579, tied SRAM inputs included, had overflowed by 1,995 over the north banks. Its tree stage gave ``clk_sample`` 1.980 ns of skew before balancing and 0.191 ns after (route-11: 0.994 and 0.172 ns), with both ``clk_sample`` channel taps at the west mouth.

The picture ``route_12a.png`` shows route-12a's placement after the tree repair (``4_cts``). The logic spreads into more of the free core than in route-11's picture.

Route-12b
---------

Route-12b added the spare modules (52 modules, 13,398 um2, 1.31% of the placed cells, the farthest register 197.6 um from a module). It stopped in global routing:

.. code-block:: text

   [WARNING DPL-0005] Overlap check failed (2).
    spare_1_2_inv1 (sg13g2_inv_1) overlaps g_bank\[4\].u_bank.rd_data\[22\]$_DFF_P_ (sg13g2_sdfrbpq_2)
    spare_3_3_buf8 (sg13g2_buf_8) overlaps g_bank\[3\].u_bank.rd_data\[6\]$_DFF_P_ (sg13g2_sdfrbpq_2)
   [ERROR DPL-0033] detailed placement checks failed.

Repair had upsized two capture registers, which are fixed, toward spare cells that are fixed too. The capture registers are now dont_touch from the tree repair on, and keep their size. They must stay free before the tree, because the tree builder rewires their clock pins.

Its tree stage also left one bin at 71.3% at (968, 1869) um, so ``make check-tree`` failed. Four spreading passes at a padding of 100 / limit had not converged there. On that database, eight passes at a padding of 100 / (limit - 4) left no bin over 70% (worst 68.9%), and the flow now spreads so.

Stage log of route-12b (``build/flow/STATUS.txt``, long lines cut):

.. code-block:: text

   3_1_global       309 s  density target 0.52, 3392 bank cells held in their fences, 256 capture registers fixed under their pins
   3_2_spares        13 s  52 modules on a 259.4 x 241.9 um grid, 936 cells of 18 each, 13398 um2, 1.34% of 1002097 um2 of cells
   3_place           65 s  worst setup slack -0.009 ns, clk_core at 8.3333 ns; 5 bins over 64% spread
   4_1_cts          473 s  channel taps ...:west ...; 2246 tree cells, 87 delay buffers, 357 balance buffers (skew clk_core 0.720 to 0.171 ns, clk_sample 1.983 to 0.210 ns); 40 bins over 64% spread
   4_cts            188 s  clk_core at 8.0128 ns: setup WNS -0.052 ns, hold WNS 0.064 ns, 972 cells added, 622 joined bank fences, 22 bins over 64% spread
   report_8.3333     16 s  clk_core 8.3333 ns: WNS -0.009 ns, bank reads 256 paths, min slack 0.827 ns, max wire 0.001 ns, utilization 53.3%
   report_spares      3 s  52 modules, pitch 259.5 x 241.9 um, 936 cells, 13398 um2 (1.31% of cells), farthest register 197.6 um

Its placed layout is ``route_12b.png``. Its checks at placement and after the tree passed but density, with 104 spare flops and 832 spare gates in no chain, and both four-state reset checks passed.
