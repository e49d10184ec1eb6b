Late change, round 1
====================

The round ran ``eco/round_1.tcl`` of the working tree after commit 2d4b5be on a copy of route-6's routed base database, timed with the base sign-off's own parasitics (one SPEF for each corner), and the sign-off command judged the result with ``signoff/sts_eco.toml`` (odb and gds pointed at the round's folder). Sign-off summary: ``eco_round_1_signoff.txt``; stage line: ``eco_round_1_stages.txt``.

What failed at 8.0128 ns on the base
------------------------------------

With the sign-off command's extraction of the base at 8.0128 ns, setup missed on 6 of 13,852 endpoints, by -0.213 ns at worst (``g_row[1].u_row.table_sine[24]`` to ``g_row[1].u_row.product_q[39]``, a register driving 287 fF with 1.81 ns of slew) and 0.360 ns in all. Hold passed (+0.027 ns), and so did every bank read path (0.364 ns) and SRAM input hold.

A first version of the round timed the base with the flow's own extraction, which uses the platform's via resistance of 2 ohms (the kit's LEF gives 20 to 22 ohms) and one RC corner, where sign-off takes the kit's vias and scales capacitance for the slow and fast corners. It saw the worst path above at +0.166 ns, repaired 6 cells elsewhere, and left sign-off's figures unchanged (run in the clean checkout of route-6, and again by hand). The round now reads the sign-off command's SPEF files, repairs slew and capacitance as well, and inserts no buffer weaker than ``sg13g2_buf_4``.

The round
---------

::

   eco_round_1  setup WNS -1.313 ns on 771 endpoints before repair (the flow's view, test controls free);
                36 cells added, 27 resized, 107 nets rerouted, 0 routing violations, 1 antenna round (1,066 s)

The project's count against the base: 36 added, 13 moved, 27 resized, none removed, 49 added or moved against the limit of 1,500; flops, macros, pins, pin order, outline and the 2,359 clock-tree cells unchanged.

Sign-off at 8.0128 ns
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - base at 8.0128 ns
     - after round 1
   * - Setup WNS, slow
     - -0.213 ns (6 endpoints)
     - +0.055 ns
   * - Hold WNS
     - +0.027 ns
     - +0.026 ns
   * - Capacitance pins over, slow
     - 18
     - 6 (worst 320.4 fF against 300 fF)
   * - Slew pins over, slow
     - 3
     - 0

27 checks passed, among them slack, clocks, frozen, goals, DRC and LVS. Four failed: electrical (above), power and IR, because the workload bench runs ``clk_core`` at 8.334 ns while the mode signs off at 8.0128 ns and the configuration does not yet pass the bench that period (``power.workload``), and record, since no figures of this configuration were recorded. The routed timing report and the views were not run on the round's database.
