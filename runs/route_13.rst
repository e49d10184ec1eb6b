Route-13 and route-13a: second attempts at the antennas on tied SRAM inputs and at the ``clk_sample`` skew
==========================================================================================================

Route-13 was one clean run of commit 8103842 (``make -k signoff RECORD=--record NUM_CORES=8 FLOW_CPUS=0-7``, HOME empty), which stopped in global routing. Route-13a is a trial of the same commit's tree stage and of the next commit's global-routing stage, run from route-12's placed database (``3_place``, which commit 8103842 does not change) on 7 threads pinned to CPUs 8-14. Neither reached sign-off; their figures decided commit 3522596.

Changes in commit 8103842
------------------------

- ``clk_sample``: a register of a clock listed in ``channel_far_clocks`` (``clk_sample`` only) that lies outside the bank block, beyond the far mouth of the bank channels and within 400 um of the block, joins the tap of the channel nearest to it in y (``flow/scripts/cts.tcl``). In route-12 the two such registers, ``u_capture.wr_en[5]`` and ``wr_en[7]`` at about (1600, 460) um, set the skew of 0.525 ns.
- Antennas: a tied SRAM input whose tie cell stands more than 100 um from the pin (Manhattan distance, cell centre to pin) gets an antenna cell like a signal input (``flow/scripts/diodes.tcl``). On route-12's tree database these were 296 pins, all seven places of the stricter deck among them. The fence rows beside the banks hold 2,470 tie cells, one a pin; the distances from tie cell to pin were, by 25 um buckets from 25 um up: 722, 1,308, 137, 92, 65, 54, 27, 25, 18, 11, 5 and 6 cells (the rest under 25 um).

Route-13
--------

The tree stage joined both registers to the tap of the lower channel (``channel_tap_clk_sample_2:168+2:west``) and balanced ``clk_sample`` from 1.086 ns to 0.171 ns on global-route parasitics (route-12: 2.018 to 0.209 ns). Placement and the tree repair were as in route-12 (the tree repair's figures: setup WNS -0.295 ns, hold WNS +0.062 ns at 8.0128 ns). Global routing then stopped in the incremental pass after the density spreading:

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: channel_tap_clk_sample_3_net
   [ERROR GRT-0183] Net net2495: heap underflow during 3D maze routing.
   Error: grt.tcl, 46 GRT-0183

``net2495`` is a tie net in the channel between banks 2 and 0: an ``sg13g2_tiehi`` at (260, 898) um driving ``RESET_B`` of ``g_bank[2].u_bank.read_addr[2]`` at (434, 902) um. The first global route of the stage had no overflow (Metal2 50.5%, Metal3 43.8%). ``make -k`` went on with the targets that do not need the routed database and exited 2 after 1,304 s. The picture ``route_13.png`` is route-13's placement after the tree repair (``4_cts``).

Route-13a
---------

On route-12's placed database, commit 8103842's tree stage gave the same status line as route-13's on 7 threads as on 8, and its global-routing stage stopped with the same error on the same net. Since the antenna cells of the far tied inputs were the only change in that stage, commit 3522596 moves each far tie cell to its pin's site before global routing instead, lets detailed placement take it to the nearest free site, and gives an antenna cell only to a tied input whose tie cell is still far after that (``move_far_ties`` in ``flow/scripts/diodes.tcl``). On the same tree database, that stage routed without error: 273 tie cells moved, 1,188 antenna cells placed or joined again (route-12: 1,136), setup WNS -0.425 ns and hold WNS -0.085 ns at 8.0128 ns on global-route parasitics (route-12: -0.493 and -0.101 ns).
