Late change on route-7's base
=============================

The late change ran on a copy of route-7's routed base database (``runs/route_7.rst``) in the same clean clone, in two rounds. Round 1 (``eco/round_1.tcl``) ran inside route-7's ``make -k signoff`` at commit 33df0e4. The round's inputs (the round script, ``reroute.tcl``, the flow's common files and the base sign-off's SPEFs) are unchanged at cebdaa6, so its database was moved from ``build/eco`` to ``build/eco/round_1`` by hand and not built again. At cebdaa6, ``make -k eco-signoff-run eco-checks eco-views RECORD=--record`` then ran the extraction of round 1, round 2 (``eco/round_2.tcl``), the GDS, the sign-off of ``signoff/sts_eco.toml``, the disturbance count, the own checks, and the views. Stage lines: ``eco_route_7_stages.txt``; sign-off: ``eco_route_7_signoff.txt``; round 1's routed report: ``eco_route_7_round_1_final_8.0128.txt``.

What failed at 8.0128 ns on the base
------------------------------------

Round 1 times the base with the base sign-off's own SPEF files. With ``scan_en`` free, as the flow times it, it found 21 endpoints under 0 at 8.0128 ns, the worst -0.372 ns. The five worst are ``SCE`` pins of bank 0's read registers, which the sign-off command holds constant, and the worst functional path was ``u_refine.next_word[30]`` at -0.11 ns. Hold passed (+0.044 ns). The routed report of the base (``route_7_final_8.0128.txt``, the flow's nominal extraction) gives the 256 bank read paths at 0.323 ns, and 22 macro paths under 0.35 ns, the worst at 0.045 ns.

Round 1
-------

Round 1 repairs slew, capacitance and fanout, then setup with a margin of 0.05 ns, then hold with 0.03 ns, by sizing and buffering only: no gate cloning, no buffer removal and no pin swap. It then buffers the drivers whose extracted load is over 80% of their capacitance limit. It added 17 cells and resized 11, buffered 6 loaded drivers, rerouted 21 nets with 0 routing violations and one antenna round, in 1,182 s. Setup repair stopped at -0.017 ns (RSZ-0062): its rebuffering failed at ``wire26624`` (RSZ-0075).

Its sign-off was stopped after the ``routing`` check, since round 2 was ready. By then 22 checks had passed, among them electrical, frozen, equiv, clocks and routing. ``slack`` failed on one endpoint, setup at slow in ``func``: -0.0096 ns from ``u_refine.u_sram`` ``A_DOUT[30]`` to ``u_refine.next_word[30]``. The SRAM output passes three long-wire buffers, then an ``sg13g2_o21ai_1`` that drives 33.7 fF with 0.54 ns of slew and an ``sg13g2_nand3_1`` that drives 39.0 fF with 0.59 ns. The library has no larger size of either cell. Power, IR, DRC and LVS of round 1 were not run.

Round 1's database gives the 256 bank read paths at 0.323 ns at 8.0128 ns in the routed report (the flow's nominal extraction). The report also counts 24 macro paths under 0.35 ns, the worst at 0.124 ns, and puts ``clk_core`` setup WNS at +0.124 ns where sign-off measured -0.0096 ns. That report is optimistic, and the rounds time with the kit's cut resistances and the corner spread instead.

Round 2
-------

Round 2 runs on round 1's database. It is timed with an extraction of that database by ``flow/scripts/extract.tcl`` in a process of its own, with the kit's cut resistances and capacitance x1.12 at slow and x0.88 at fast. That extraction gave -0.010 ns on 1 endpoint, against sign-off's -0.0096 ns on the same database. Each standard-cell driver that is not a buffer and has an output slew over 0.25 ns at slow on a path under the 0.05 ns margin gets an ``sg13g2_buf_4`` beside it, which takes the whole net: ``_211999_`` (the o21ai) and ``_212026_`` (the nand3). The repairs of round 1 follow. Setup repair then read -0.141 ns at that endpoint, because the two drivers' nets still carry their extracted load in that session, and it changed nothing. Round 2 added 3 cells (2 weak-driver buffers, 1 from repair_design) in 507 s, with 0 routing violations. Its count of rerouted nets (1) leaves out the two nets whose wires were removed before the buffers went in.

Sign-off of the late change
---------------------------

**SIGNOFF PASS** for ``signoff/sts_eco.toml``: 30 checks passed, and rebuilt, levels, faults and record were not applicable. ``record`` wrote the late change's 17 figures to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off command, 8.0128 ns)
     - Late change on route-7
   * - Setup WNS, slow, both modes
     - +0.066 ns
   * - Hold WNS (fast)
     - +0.038 ns
   * - Slew and capacitance
     - no pin over
   * - Frozen (ports, logic, clock tree, pins, pin order, outline) and equiv
     - pass
   * - ``cells_added_or_moved`` (goal at most 1,500)
     - 26
   * - DRC / LVS
     - clean (2,301 s) / clean
   * - Power, workload with ``clk_core`` at 8.0128 ns
     - 82.1 mW
   * - Cell area
     - 1.123 mm2

The project's count (``eco_route_7_count.txt``) gives 20 cells added, 0 removed, 11 moved and 11 resized against the base, 31 added or moved. Flops, macros, pins, pin order, outline and the 2,385 clock-tree cells are unchanged. The sign-off command's figure is 26. The two counts were not reconciled cell by cell. Both are far inside 1,500.

The own checks on round 2's database: the count passed, scan shift passed through all eight chains, and the views of the revision were built and read back (``make eco-views``, all passed). The floorplan check failed on local density alone (91 bins over 70%, the base has 90). Because of that failure the make recipe stopped before the routed and clock reports. Those two were then run by hand with the same commands, and the recipe now runs them first.

- Routed report at 8.0128 ns (``eco_route_7_final_8.0128.txt``, the flow's nominal extraction): the 256 bank read paths keep 0.323 ns, unchanged from the base. The reserve of 0.35 ns is missed in banks 1, 3 and 7, as in the base. 22 macro paths are under 0.35 ns, the worst at 0.178 ns (base: 0.045 ns). SRAM input hold is +0.147 / +0.043 ns.
- Clock report (``eco_route_7_clocks.txt``): ``clk_core`` skew 0.232 ns and ``clk_sample`` 0.529 ns at slow. The tree cells are the base's (count above); ``clk_sample`` reads 4 ps more than in the base, which was not traced.

``signoff run signoff/sts_eco.toml --release`` in the same clone, at commit c7fc34c with the late change's figures recorded, gave SIGNOFF PASS with 31 checks. Record was among them, within 2% of the recorded figures (``eco_route_7_release.txt``).
