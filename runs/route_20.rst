Route-20: the three revisions in one make (release 1.2)
========================================================

Route-20 is ``make -k -j6 -Otarget signoff RECORD=--record NUM_CORES=14 FLOW_CPUS=0-14`` in a clean clone of commit fe6580e, run from an empty build folder with HOME empty, started at 00:12 UTC on 2026-12-27. It builds the base, the late change and revision 0x02 to GDS, runs the sign-off command on each, and runs the project's own checks, reports and views on each. Commit fe6580e is route-19's flow (``route_19.rst``) and metal-1's change (``metal_1.rst``) with the make's steps side by side (commits 76b5a56 and fe6580e); no script of the base or the late change changed. Its stage lines are ``route_20_stages.txt``, its sign-off runs ``route_20_signoff.txt``, its release runs ``route_20_release.txt``, the own checks' verdict lines ``route_20_checks.txt``, the end time of each step ``route_20_timeline.txt``, and its stage lines set against route-19's and metal-1's ``route_20_compare.txt``.

Steps side by side
------------------

The make ran with six job slots. What it does beside the serial make of route-19:

- The goal lists the longest chain first (revision 0x02's sign-off run, which needs the base flow, the late change's rounds and the change), so that make starts that chain's steps first.
- The late change's first round reads the base's parasitics from the sign-off command's extraction run alone (``signoff run signoff/sts.toml --only parasitics --out build/signoff/sts_parasitics``), not from the base's whole sign-off run, so the rounds start while the base's sign-off runs. On route-19's base database that run took 170 s, and its two SPEF files equal the whole run's but for the date line; on route-19's late change the same holds for ``sts_eco``. The hold reports read the same extraction runs of each revision.
- The whole sign-off runs take one lock, one at a time: the DRC of one run used four KLayout processes, and with revision 0x02's DRC run alone (and an extraction run beside it) the machine had 13.1 GB in use at its peak, of 47 GB. They and the stricter antenna runs run at nice 10, below the flow's stages.
- Under the goal ``signoff``, the checks that read a database by name (the late change's count, reports and scan shift, and revision 0x02's checks) wait for it; the late change's chain lengths are one file target that ``eco-checks`` and ``metal-checks`` share.
- Revision 0x02's change routes at 6 threads, the count of metal-1, and the rest at 14.

Result
------

The make gave SIGNOFF PASS for ``signoff/sts.toml`` (29 checks), ``signoff/sts_eco.toml`` (30 checks) and ``signoff/sts_metal.toml`` (30 checks), every own check passed, and it exited 0 after 18,676 s (5 hours 11 minutes). Route-19 had taken 14,934 s for the first two revisions, one step after the other. ``signoff run --release`` passed in the same clone on all three (30, 31 and 31 checks). Memory, sampled every 20 s, peaked at 37.0 GB of 47 GB (03:03, with the base's whole sign-off run, revision 0x02's release run, two stricter antenna runs and views side by side).

Timeline
--------

End time of each step, from the modification time of its output (``route_20_timeline.txt``)::

  clone and start                              00:12
  base synthesis (1_synth.odb)                 00:14
  revision 0x02 copy synthesis (1_synth.v)     00:14
  base placement (3_place.odb)                 00:22
  base clock tree (4_cts.odb)                  00:32
  base detailed route (5_2_route.odb)          01:16
  base routed repairs (5_4_repair.odb)         02:00
  base final (6_final.odb)                     02:07
  base GDS                                     02:08
  base extraction run (sts_parasitics)         02:09
  late change round 1                          02:22
  late change round 2 (6_final.odb)            02:33
  late change GDS                              02:34
  revision 0x02 plan                           02:35
  revision 0x02 change (6_final.odb)           02:53
  revision 0x02 GDS                            02:53
  base sign-off run                            03:26
  late change sign-off run                     04:31
  revision 0x02 sign-off run                   05:23
  base strict antenna                          03:01
  late change strict antenna                   03:19
  revision 0x02 strict antenna                 03:53
  base views (sts_fast.lib)                    02:11
  late change views                            02:43
  revision 0x02 views                          03:05
  base release run                             04:25
  late change release run                      04:02
  revision 0x02 release run                    03:28
  make exit 0 after 18676 s

The base flow's stages took 6,919 s against route-19's 4,857 s. CI ran beside the first 21 minutes (on CPUs 0-7 at nice 10), and the placement reports and reset checks beside a few stages; but 5_3_repair took 1,686 s against route-19's 1,285 s with nothing else running beside it, so the machine itself ran slower than route-19's. From the base's GDS the late change's rounds and revision 0x02's change took 45 minutes, while the base's whole sign-off ran. The three whole sign-off runs, one at a time under the lock, then set the end: the base's ran 02:08 to 03:26, the late change's 03:26 to 04:31 and revision 0x02's 04:31 to 05:23, each slower than alone (route-19's base run: 39 minutes) because a release run, an antenna run or views ran beside it.

The make's 5 hours 11 minutes are inside the six hours that the release asks for, but not well inside. The cause is the serial tail of whole sign-off runs (3 hours 15 minutes from the base's GDS), each slowed by a release run beside it. Two whole sign-off runs at a time would shorten the tail; the peak of 37.0 GB with one whole run and one release run side by side leaves little room for that, and it was not tried.

Stage lines
-----------

Every stage line of the base, the late change and revision 0x02 equals route-19's and metal-1's but for the seconds column (``route_20_compare.txt``), with these differences in text only:

- ``eco_round_1`` names the extraction run's file, ``build/signoff/sts_parasitics/parasitics/slow_1p08V_125C.spef``, where route-19 named the whole run's ``build/signoff/sts/parasitics/slow_1p08V_125C.spef``; its figures are the same (setup -0.022 ns on 1 endpoint, hold +0.002 ns, 58 cells added, 3 resized).
- The hold reports (``hold_8.3333`` on the base, ``hold_8.0128`` on the late change and revision 0x02) and the late change's report of the SRAM paths into ``next_word[10]`` (``edge_8.0128``, 0.284 ns) are steps that route-19's make did not have; their figures equal those of ``hold_route_19.rst`` and ``metal_1.rst``. The base's line counts 20 endpoints at fast under 0.02 ns with either parasitics: the 19 SRAM inputs of ``hold_route_19.rst`` at sign-off, and ``g_bank[0].u_bank.u_macro/A_DIN[27]``, under it only in the flow's extraction (+0.0160 ns; +0.0206 ns at sign-off).

Sign-off
--------

The three whole sign-off runs of the make (``route_20_signoff.txt``):

==============================  ===================  ===================  ===================
Figure                          base                 late change          revision 0x02
==============================  ===================  ===================  ===================
verdict                         PASS, 29 checks      PASS, 30 checks      PASS, 30 checks
period of ``clk_core``          8.3333 ns            8.0128 ns            8.0128 ns
setup slack                     +0.29899 ns          +0.05167 ns          +0.051479 ns
hold slack                      +0.001742 ns         +0.030129 ns         +0.030129 ns
power, workload                 81.683 mW            84.337 mW            84.354 mW
cells added or moved            none                 82 of 1,500          0 (goals of 0)
==============================  ===================  ===================  ===================

Route-19 gave the base and the late change the same figures to the last digit printed, and metal-1 revision 0x02's (``route_19_signoff.txt``, ``eco_route_19_signoff.txt``, ``metal_1_signoff.txt``). The make's ``--record`` wrote ``runs/signoff.csv`` in the clone, and it equals the committed file (``git diff`` in the clone shows no change).

Own checks
----------

Every own check passed on all three revisions (``route_20_checks.txt``): the floorplan check after the tree and on each final database, the scan shift through every chain of each final netlist (revision 0x02's chain 2 at 994 against the late change's 992), the four-state reset check on the RTL and the synthesized netlist and on revision 0x02's copied RTL and final netlist, the late change's count (77 added, 5 moved, 82 of 1,500, as route-19) and revision 0x02's count (no cell added, removed, moved or resized; 26 spares used in modules 6_4, 7_4 and 7_5; 910 unchanged; 27 new nets and 150 with changed wires, as metal-1), the stricter antenna deck on each GDS (no place over 200), the views built and read back for each revision, the clock and routed reports, and the hold reports (the base's 19 SRAM inputs under 0.02 ns at fast as in ``hold_route_19.rst``, none on the late change and revision 0x02). The report of the SRAM paths into ``next_word[10]`` gives 0.284 ns on the late change and 0.270 ns on revision 0x02, as metal-1.

Release runs
------------

``signoff run --release`` ran in the same clone for each configuration, one at a time under a lock of its own and at nice 10, beside the make (``route_20_release.txt``):

- Revision 0x02: started at 03:01, once the make had built its GDS and its whole sign-off run was waiting for the lock, so it compared its figures with metal-1's row of the committed ``runs/signoff.csv``: SIGNOFF PASS, 31 checks, with metal-1's figures.
- Late change: started at 03:01 and took the release lock at 03:28, before the make's own run of the late change had written its row, so it compared with route-19's committed row: SIGNOFF PASS, 31 checks, after 3,669 s.
- Base: started at 03:27, after the make's base verdict and record, and waited for the release lock until the late change's release run ended: SIGNOFF PASS, 30 checks, its record item against the row that the make had just written, 3,537 s in all.

The first release waiters matched the line ``SIGNOFF PARTIAL sts (not signed off)`` that the make prints for the extraction run alone, took it for a whole run's verdict and started no release run. All three were started again at 03:01 with a pattern that matches only a whole run's verdict. The base's release run came from that waiter; revision 0x02's waiter was replaced by one that started the run once the make's own sign-off run of revision 0x02 had started, and the late change's by a run started by hand, which waited for the release lock.

Layout
------

The final layout pictures of route-20 (``reports/6_final.png`` of the base and of revision 0x02) equal ``route_19.png`` and ``metal_1.png`` byte for byte, so no new picture is committed.

What was not run
----------------

No second clean run was made at another thread count or on another machine; route-19's repeat across machines (release 1.1) is the evidence that runs at 14 threads repeat. More job slots, or a second whole sign-off run at a time inside the make, were not tried. The copy's bench was not run with ``ROWS = 3``.
