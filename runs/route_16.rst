Route-16: the merged fixes, run in full
=======================================

Route-16 is ``make -k signoff RECORD=--record NUM_CORES=8 FLOW_CPUS=0-7`` in a clean clone of commit c595c62 (``main``: the slew buffering of branch ``release-1.1-slew`` and the write-port clocks of branch ``release-1.1-write-clocks``, merged in f9b24a3, with records and a refactor after it), run from an empty build folder with HOME empty. Its stage log is ``route_16_stages.txt``, its base sign-off ``route_16_signoff.txt``, its own reports ``route_16_place_8.3333.txt``, ``route_16_spares.txt``, ``route_16_clocks.txt``, ``route_16_final_*.txt`` and ``route_16_long_nets.txt``, and its layout ``route_16.png``.

The base revision's sign-off gave SIGNOFF FAIL with 27 checks passing: ``electrical`` failed only because nothing failed any more under the pending slew row (the sign-off command's own words: "nothing fails under the pending row sts:electrical:slew/*: remove the row"), and ``drc`` stayed open on route-15's one Metal2 place, which the pending row named. The make was stopped by hand in the stricter antenna deck, after the base's sign-off, own checks and final reports, since its base had failed and the next run (route-18) needed the CPUs; the deck and the late change have no figures from this run.

Results
-------

=============================================  ===========================  ==============================
Figure                                         route-15                     route-16
=============================================  ===========================  ==============================
sign-off, base revision                        FAIL: electrical, drc        FAIL: electrical (pending row
                                                                            left over), drc (1 place)
pins over the slew limit, sign-off (slow)      2 (2.576 ns)                 0
setup WNS at 8.3333 ns, sign-off               +0.261 ns                    +0.256 ns
hold WNS, sign-off (fast)                      +0.0002 ns                   +0.004 ns
power, workload at 120 MHz                     81.7 mW                      81.7 mW
macro paths under 0.35 ns at 8.3333 ns         0, worst 0.435 ns            0, worst 0.420 ns
bank reads at 8.3333 ns, worst wire+skew       0.655 ns, 0.121 ns           0.661 ns, 0.115 ns
wire behind ``B_DOUT``, worst bank             0.003 ns                     0.003 ns
clk_core skew, slow, with SRAMs                0.190 ns                     0.195 ns
clk_sample skew, slow, with SRAMs              0.296 ns                     0.304 ns
bins over 70%: placement, tree, final          0, 0, 0                      0, 0, 0 (worst 65.2% final)
utilization (floorplan check, final)           56.0%                        56.0%
=============================================  ===========================  ==============================

The slew buffering works in a clean run: the first routed pass buffered 135 drivers (capacitance or slew over the limit on the parasitics scaled by 1/0.8), the second 9, and sign-off's ``electrical`` check found no pin over a limit. The wire behind ``B_DOUT`` that route-14 had in banks 0 and 2 (0.149 and 0.159 ns) is not in route-15 or route-16 (at most 0.003 ns); the write-port clock change is the only difference in their placement and tree from route-14's flow, and why it took the ``B_DOUT`` drivers off the capacitance list was not examined.

The Metal2 place
----------------

Route-16's placement, tree and routed database before repair are route-15's, byte for byte (``4_cts.odb`` and ``5_2_route.odb`` have the same MD5 sums), since the two commits differ only after detailed routing. The routed repairs did not touch the net at route-15's place, so the same place came back: M2.b at (988.32, 1,447.07) um. Read from the layout and the routed DEF, it is one net, ``_032863_`` (driver ``_118822_/Y``, loads ``_118828_/A`` and ``_118857_/A2``), whose Metal2 wire leaves a ``Via1_YY`` and ``Via2_YX`` stack at x = 988.320 um and goes on at x = 988.315 um, 5 nm off the track, to a horizontal Metal2 piece at y = 1,447.19 um. The via pads (0.21 and 0.20 um wide) and the wire (0.20 um) then form a stair of 5 nm steps, and the deck measures 0.2099 um from a step's corner to the corner under the horizontal piece, within the same net. The router checks no such notch in one net, so it reported none.

1,065 nets of route-15's final database carry a wire piece shorter than 50 nm, so such a jog is common and a pattern search on the wiring cannot tell the one place that breaks the rule; only the sign-off DRC does.

The fix is a scripted change on the routed database, in the final stage (commit f28c0ba): ``flow/drc_places.tcl`` lists the places that the sign-off DRC found and the router does not check, and the final stage removes the wires of every net with a wire on that layer within 0.3 um of a place and routes them again, before the fill. It stops if a place has no such wire or a net comes back with the same wire, and the router must end with no violation. On a copy of route-16's second routed repair database (4 threads, 688 s) it found ``_032863_`` alone, and routed it again without the jog: the net now leaves the via stack on Metal3 and has no Metal2 piece off its track there. The router's incremental pass changed the wires of 129 nets in all, clock balance nets among them, as the routed repairs' passes also do. The sign-off DRC has not been run on that copy; the run below is the test. Seen to fail: given a place at (5.0, 5.0) um on route-16's same database, where no wire runs, the procedure stopped with "no Metal2 wire within 0.3 um of (5.0, 5.0) um". Its other stop, a net that comes back with the same wire, has not been seen.

Route-17
--------

Route-17 was the same make of the same commit on CPUs 8-14 with ``NUM_CORES=7``, started beside route-16 as a second run. Its ``5_2_route.odb`` has the same MD5 sum as route-16's and route-15's, so detailed routing gives the same result at 7 and 8 threads, and the second run could show nothing new. It was stopped by hand in its first routed repair.

Route-18
--------

Commit fbd0d7f adds an antenna cell beside the enable input of each of the 144 clock gates (route-14's one place over 200 in the stricter deck was such an input), placed before global routing with the SRAMs' cells (1,320 placed or joined at global routing, against 1,159 in route-16). Commit 9abc585 takes the slew and Metal2 rows out of ``signoff/pending``, as route-16's sign-off asked for the first. Route-18 was ``make -k signoff RECORD=--record NUM_CORES=14 FLOW_CPUS=0-14`` in a clean clone of 9abc585 (stage log ``route_18_stages.txt``): global routing at setup WNS -0.489 ns at 8.0128 ns (route-16: -0.534), detailed routing in 1,214 s on 14 threads with no violation, and a first routed repair from -0.727 ns. Although global and detailed routing ran on a layout with 144 more cells, ``_032863_`` came out of detailed routing with the same wire and the same jog (read from its routed database), since the cells and tracks around it are the same; so route-18 could not pass the DRC either, and it was stopped by hand in its second routed repair, once the final-stage fix above had been tried.

Route-19 is the same make at 14 threads of commit f28c0ba, route-18's flow with the final-stage fix (its record: ``route_19.rst``).
