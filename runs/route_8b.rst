Route-8b: one site of cell padding in global placement (third local-density attempt)
====================================================================================

Route-8b was ``make -k signoff RECORD=--record`` in a clean clone of commit f21a2ce with one change: ``set cell_padding 1`` in place of 0 in ``flow/settings.tcl``, so that global placement pads every cell by one site on each side (commit b3d0c8c on a side branch, not merged). The build folder began empty and HOME was empty; 8 threads on CPUs 7 to 14, beside route-8 on CPUs 0 to 7. The run was stopped during its sign-off, after the checks below had reported and before DRC, LVS and power.

Why: route-5 (density 0.70, no padding) ended with 206 bins of 50 um over 70% standard-cell density, and route-6 (density 0.62) with 88; route-7 had 90. Most of those bins are at 70 to 80%, spread over the die, after the tree, the repairs and the hold cells had added to a placement packed to the target. Padding leaves room in every bin for what is added later.

Stage figures (``STATUS.txt`` of the run), against route-8 at the same commit without padding:

.. list-table::
   :header-rows: 1

   * - Stage
     - route-8b (padding 1)
     - route-8 (padding 0)
   * - 3_place, setup WNS at 8.3333 ns (estimated)
     - +0.048 ns
     - -0.059 ns
   * - 4_cts, setup / hold WNS at 8.0128 ns
     - -0.194 / +0.069 ns
     - +0.001 / +0.080 ns
   * - 5_1_grt, setup / hold WNS at 8.0128 ns
     - -0.223 / -0.189 ns
     - -0.081 / -0.234 ns
   * - 5_2_route, time
     - 1,620 s, 1 antenna round
     - 2,315 s, 2 antenna rounds
   * - 5_3_repair, setup / hold WNS before repair (8.0128 ns, extracted)
     - -0.693 / -0.024 ns; 218 cells added, 51 resized, 79 loaded drivers buffered
     - see ``route_8.rst``
   * - local density on the final database (floorplan check's rule)
     - 30 of 1,243 bins over 70%, worst 82.2% at (1268, 1919) um
     - 83 of 1,243 bins at the tree stage (4_cts)

Sign-off, as far as it ran: ``slack`` failed on one endpoint, ``u_refine.next_word[9]`` at -0.171 ns (func, slow, 8.3333 ns). The path runs from the refine SRAM's ``A_DOUT[9]`` through an ``sg13g2_o21ai_1`` and an ``sg13g2_nand4_1`` that drives 71 fF with 1.29 ns of slew. ``electrical`` failed on one pin, ``u_code.u_sram.u_macro/A_DIN[14]``, with a slew of 0.618 ns against 0.595 ns. lock, design, size, structure, antenna, bench, placement, grid, crossings, parasitics, coverage, corners, equiv, constrained, clocks, exceptions, sdc and macros passed. DRC, LVS, power and the rest did not run.

Result: the padding cut the bins over 70% from 90 to 30 and the worst bin from 96.6% to 82.2%, but it missed the target. The worst bins stay in the register-port band at the north edge. It also cost timing: the placement was looser, the tree stage's repair left -0.194 ns at 8.0128 ns, and the routed database failed sign-off on a weak driver that the routed repair did not buffer. This is the third attempt at the density target, after route-5 and route-6, and the target stays in ``signoff/pending``. The release is built without the padding (route-8).
