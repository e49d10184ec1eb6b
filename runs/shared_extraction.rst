Shared extraction and one round script
======================================

What changed: the extraction procedures (the kit's cut resistances, the corner spread of wire capacitance as a SPEF's ``*C_UNIT``) moved into ``flow/scripts/spef.tcl``, which the routed repair's extraction, the late change's rounds, the project's own reports and the hand-off SPEF now share. The buffer beside a driver is one procedure in ``flow/scripts/reroute.tcl``, used for loaded and for weak drivers. ``eco/round.tcl`` is the one round script; round 2 is the same script with ``ECO_WEAK_SLEW``.

Checks run on route-7's databases (the working tree of this commit, 8 threads, on copies of route-7's build folder):

- ``flow/scripts/extract.tcl`` on route-7's ``5_2_route.odb``: the nominal, slow and fast SPEFs equal route-7's byte for byte but for the ``*DATE`` line.
- ``flow/scripts/repair_routed.tcl`` on the same database: the stage line gives route-7's figures (setup WNS -0.422 ns and hold WNS -0.283 ns before repair; 341 cells added, 45 resized, 62 loaded drivers buffered, 366 nets rerouted, 0 routing violations, 2 antenna rounds). The databases were not compared cell by cell.
- ``eco/round.tcl`` as round 2 on route-7's round-1 database and its extraction: the DEF (comments and date aside) and the netlist equal route-7's late-change database.
- ``make views check-views`` on route-7's base: all checks pass; the SPEF of each corner is read back at its own corner, and the func SDC now reads +0.2068 ns of setup slack at slow, as sign-off does (+0.207 ns). A copy of the views whose typical SPEF had its ``*C_UNIT`` set to 1.12 failed the three SPEF checks.
- The own routed report on route-7's base, extracted as the sign-off command extracts: clk_core setup WNS at 8.3333 ns is -0.051 ns with the test controls free, on a ``scan_en`` path to a bank read register's ``SCE`` pin, and +0.207 ns with them held at 0, as in sign-off's func mode. At 8.0128 ns it reads -0.372 ns, as the late change's round 1 read from sign-off's own SPEF. Bank reads keep 0.313 ns at 8.0128 ns (0.323 ns with the nominal extraction). The clock report gives clk_core skew 0.269 ns and clk_sample 0.603 ns at slow (0.232 and 0.525 ns with the nominal extraction).
