# STS carrier-offset and channel estimator

`sts` estimates the residual carrier offset of one STS segment by maximum likelihood and re-estimates its 32-tap channel impulse response, for secure 802.15.4z ranging in a UWB anchor. A segment of 16,384 samples is captured into eight two-port banks on the 124.8 MHz sample clock. Two hypothesis rows then derotate and correlate it with the STS code over a 16-point grid, up to six refine steps and a final pass, and the offset, metrics and both CIRs leave on a 70-word result frame. The block is flat on IHP SG13G2, with 12 SRAMs, a 120 MHz core clock and a later timing ECO to 124.8 MHz. Revision 0x02 is a functional change of the 124.8 MHz revision made in metal only (section Revision 0x02).

![routed layout of the base revision, run route-19](runs/route_19.png)

Release 1.1 respins the base layers with the RTL unchanged (commit 7e14dd9): antenna cells at the SRAM pins and the clock gates' enables, spare cells for a metal-only change, the north pins spread over the free span, the capture registers fixed under the bank pins, channel clock taps at the mouth nearest each clock pin with the far `clk_sample` registers and the banks' write clocks on channel leaves, local density held at every stage, slew buffering on the routed database and a final-stage reroute of the sign-off DRC's places.

**Release 1.2 is declared at commit fe6580e.** Run route-20 is one uninterrupted `make -k -j6 -Otarget signoff RECORD=--record NUM_CORES=14 FLOW_CPUS=0-14` in a clean clone of that commit, with an empty build folder and HOME (`runs/route_20.rst`). It builds the base, the late change and revision 0x02 to GDS and gives SIGNOFF PASS for `signoff/sts.toml` (29 checks), `signoff/sts_eco.toml` (30 checks) and `signoff/sts_metal.toml` (30 checks); every own check passes, and the make exits 0 after 18,676 s (5 hours 11 minutes). `signoff run --release` passes on all three in the same clone (30, 31 and 31 checks). The base and the late change repeat route-19 stage line for stage line and the sign-off figures to the last digit, and revision 0x02 repeats metal-1, so the figures below stand for release 1.2. The make runs independent steps side by side (section Release 1.2). Later commits change records, documents and a comment of the Makefile only.

**Release 1.1 is declared at commit f28c0ba.** Run route-19 is one uninterrupted `make -k signoff RECORD=--record NUM_CORES=14 FLOW_CPUS=0-14` in a clean clone of that commit, with an empty build folder and HOME (`runs/route_19.rst`, `runs/eco_route_19.rst`). It gives SIGNOFF PASS for `signoff/sts.toml` and `signoff/sts_eco.toml`, every own check passes, and it exits 0 after 4 hours 8 minutes; `signoff run --release` then passes on both configurations in the same clone. At that commit `signoff/pending` held two rows of the project's own (the `clk_sample` skew and the stricter antenna deck), which the sign-off command reads no item from; route-19 meets both, and they were removed after it. Later commits change records, documents and `signoff/pending` only.

- Base revision, 120 MHz: SIGNOFF PASS for `signoff/sts.toml` in both modes, 29 checks, setup +0.299 ns and hold +0.002 ns (`runs/route_19_signoff.txt`). `signoff run --release` on the same build: SIGNOFF PASS, 30 checks (`runs/route_19_release.txt`).
- Late change, 124.8 MHz: rounds 1 and 2 on a copy of route-19's routed base in the same make, from -0.022 ns at 8.0128 ns on the base: SIGNOFF PASS for `signoff/sts_eco.toml`, 30 checks, setup +0.052 ns and hold +0.030 ns, 77 cells added and 5 moved, 82 against the limit of 1,500 by the project's count and by the sign-off command (`runs/eco_route_19.rst`). `signoff run --release` on it: SIGNOFF PASS, 31 checks (`runs/eco_route_19_release.txt`).
- Own targets: `clk_core` 0.207 ns and `clk_sample` 0.267 ns of skew with SRAM pins; no place over 200 in the kit's stricter antenna deck on either GDS; no 50 um bin over 70% at placement, after the tree or at the end of either revision; no macro path under 0.35 ns at 8.3333 ns.

Before it, route-12 (commit b64f502) passed the sign-off command on both revisions but missed the `clk_sample` skew (0.525 ns) and the stricter antenna deck (7 places over 200); route-14 (3522596), route-15 (41204ab), route-16 (c595c62) and route-18 (9abc585) each failed or were stopped on the way (`runs/runs.rst`).

## Revision 0x02

Revision 0x02 is the late change with a functional change made in metal only: header bit 10 of the result frame carries `refine_edge` (1 when at least one refine step ran and every step moved the offset the same way), and `ID` reads revision 0x02 (specification, Revisions and Refine steps). The RTL, model, bench and vector changes are patches in `eco/metal/` that make applies to a copy under `build/metal/src`, whose synthesis with the base's own script is the reference for equivalence. `eco/metal/plan.py` plans the change on the late change's routed netlist, and `eco/metal/change.tcl` makes it on a copy of `build/eco/6_final.odb` with 26 spare cells of three modules and new wires only.

| Revision | `clk_core` | `ID` bits 15:8 | Configuration | Run |
|---|---|---|---|---|
| base | 120.0 MHz (8.3333 ns) | 0x01 | `signoff/sts.toml` | route-20 (commit fe6580e, release 1.2); route-19 (commit f28c0ba, release 1.1) the same |
| late change | 124.8 MHz (8.0128 ns) | 0x01 | `signoff/sts_eco.toml` | route-20 (commit fe6580e, release 1.2); route-19 (commit f28c0ba, release 1.1) the same |
| revision 0x02 | 124.8 MHz (8.0128 ns) | 0x02 | `signoff/sts_metal.toml` | route-20 (commit fe6580e, release 1.2); metal-1 (commit 0ca50bd, on a copy of route-19's late change) the same |

Run metal-1 made the change on a copy of route-19's late-change database with the scripts of commit 0ca50bd and the patches of commit 7c4e455. `signoff run signoff/sts_metal.toml --record` on it gave SIGNOFF PASS with 30 checks, setup +0.051 ns, hold +0.030 ns and 84.4 mW at 8.0128 ns (`runs/metal_1_signoff.txt`), `signoff run --release` on the same build passed with 31 checks (`runs/metal_1_release.txt`), and every own check of the revision passed (`runs/metal_1.rst`). Route-20 then built revision 0x02 in its own make, on the late change that the same make had built, and repeated metal-1: the same plan, the same 26 spare cells and 59 nets, the same stage lines, SIGNOFF PASS with the same figures, and release mode PASS with 31 checks (`runs/route_20.rst`).

| Target (revision 0x02) | Specification | Metal-1, repeated by route-20 | Source |
|---|---|---|---|
| Cells added, removed, moved, resized | none | 0, 0, 0, 0 of 226,786 cells, fill included; sign-off `frozen` (base layers, ports, pins, pin order, outline) and goals pass | `runs/metal_1_count.txt`, sign-off |
| Spare cells | only spare cells; the rest stay tied | 26 used in modules 7_4, 6_4 and 7_5; 911 unchanged, tied and dont_touch | `runs/metal_1_count.txt` |
| Sign-off at 8.0128 ns | SIGNOFF PASS in `func` and `shift` | PASS, 30 checks (bench, coverage, mutants and gate-level runs on the patched copy); release mode PASS, 31 | `runs/metal_1_signoff.txt` |
| Equivalence | the copy's synthesis | `equiv` and `rtl` pass | sign-off |
| Setup and hold at 8.0128 ns | no negative slack | setup +0.051 ns, hold +0.030 ns (late change: +0.052 / +0.030 ns) | routed report, sign-off `slack` |
| SRAM paths into `next_word[10]` | the flag on a register-only branch | 2 paths, 0.284 ns before and 0.270 ns after | `runs/metal_1_edge_8.0128.txt` |
| Slew, capacitance, fanout | Liberty and SDC limits | 0 pins over | sign-off `electrical` |
| `clk_core` skew with the new sinks | at most 0.35 ns | 0.207 ns | `runs/metal_1_clocks.txt` |
| Antenna | no violation, no antenna cell added | check_antennas 0 nets; stricter deck: no place over 200 | `runs/metal_1_strict_antenna.txt` |
| Full scan | every flop on a chain | chain 2 992 to 994, every chain shifts intact | `runs/metal_1_scan_shift.txt` |

## Targets and results

Figures are from route-19 (commit f28c0ba, RTL of commit 7e14dd9), which route-20 (commit fe6580e, release 1.2) repeats to the last digit, and route-12 (commit b64f502), base revision unless the row says otherwise, with route-11 (release 1.0) beside them. `runs/runs.rst` lists every run with its commit.

| Target | Specification | Route-19 | Route-12 | Route-11 | Source |
|---|---|---|---|---|---|
| Sign-off, base revision at 120 MHz | SIGNOFF PASS in `func` and `shift` | PASS, 29 checks; release mode PASS, 30 | PASS, 29 checks | PASS, 29 checks | `runs/route_19_signoff.txt`, `runs/route_12_signoff.txt` |
| Routed setup and hold, every corner, both modes | no negative slack | met; setup +0.299 ns (slow), hold +0.002 ns (fast) | met; setup +0.279 ns at 8.3333 ns (slow), hold +0.001 ns (fast) | +0.337 / +0.050 ns | sign-off |
| Slew, capacitance and fanout | Liberty and SDC limits | 0 pins over | 0 pins over (route-14: **2 slew pins over, sign-off FAIL**; route-16: 0) | 0 | sign-off, `runs/route_19_signoff.txt`, `runs/route_14_signoff.txt`, `runs/route_16_signoff.txt` |
| Ports without a buffer | none | 0 | 0 | 0 | sign-off |
| Clock pin slew, typical | at most 150 ps | 62.8 ps | 68.7 ps | 75.3 ps | sign-off |
| Port-register skew | at most 0.5 ns (clk_reg 0.75 ns) | 0.146 ns | 0.168 ns | 0.200 ns | sign-off |
| clk_core / clk_sample skew, registers and SRAMs, slow | at most 0.35 ns | 0.207 / 0.267 ns, met | 0.236 ns met / **0.525 ns missed** (route-14: 0.234 / **0.377 ns**; route-16: 0.195 / 0.304 ns) | 0.264 / 0.572 ns | clock report, `runs/route_19_clocks.txt`, `runs/route_12_clocks.txt`, `runs/route_14_clocks.txt`, `runs/route_16_clocks.txt` |
| Insertion delay, clk_core, slow | about 2.5 ns or less | 2.446 to 2.653 ns, mean 2.533 ns | 2.447 to 2.683 ns, mean 2.535 ns | 2.547 to 2.811 ns, mean 2.650 ns | clock report |
| Macro paths at 8.3333 ns | none under 0.35 ns | 0 of 1,130 under, worst 0.425 ns | 0 of 1,130 under, worst 0.486 ns | 1 under, 0.337 ns | `runs/route_19_final_8.3333.txt`, `runs/route_12_final_8.3333.txt` |
| Bank read paths (256) at 8.3333 ns | at least 0.35 ns | 0.664 ns, wire behind `B_DOUT` at most 0.004 ns | 0.705 ns, wire behind `B_DOUT` at most 0.003 ns | 0.639 ns, wire up to 0.152 ns | same |
| SRAM input hold, slow / fast | no negative slack | +0.057 / +0.002 ns with 695 delay cells | +0.064 / +0.001 ns with 724 delay cells | +0.154 / +0.050 ns, 950 | routed report |
| Local placement density, 50 um bins | at most 70% at placement, after the tree and at the end | 0 bins over at each; worst 63.7%, 64.0% and 65.8% | 0 bins over at each; worst 63.7%, 64.0% and 65.3% | 92 bins over at the end, worst 96.6% | floorplan check |
| Stricter antenna deck, base GDS | no place over 200, none over 220 | 0 over 200, met | **7 over 200, 2 over 220, worst 230.8, all on tied BIST address pins; missed** (route-14: **1 over 200, at 201.2**, none over 220) | 6 over 200, 3 over 220 | `runs/route_19_strict_antenna.txt`, `runs/route_12_strict_antenna.txt`, `runs/route_14_strict_antenna.txt` |
| Spare cells | every register within about 200 um of a module, about 1.5% of the cell area | 52 modules, pitch 259.5 x 241.9 um, 13,398 um2 (1.31%), farthest register 197.6 um | 52 modules, pitch 259.5 x 241.9 um, 13,398 um2 (1.31%), farthest register 197.6 um | none | `runs/route_19_spares.txt`, `runs/route_12_spares.txt` |
| Throughput, last sample to accepted `res_last` | at most 33,000 core cycles | 31,614 | 31,614 | 31,614 | bench `test=workload` |
| Refine turnaround | at most 100 cycles | 50 | 50 | 50 | bench `test=workload` |
| Standard cells | about 31,000 (estimate), ceiling 62,000 | 58,466 after synthesis (the same RTL) | 58,466 after synthesis, buffers and ties aside | the same | synthesis |
| Utilization | 56% | 56.0% (cells 1.148 mm2) | 56.0% (cells 1.148 mm2, macros 1.383 mm2, core 4.519 mm2) | 55.5% | sign-off, floorplan check |
| Outline | 2,370 x 1,975 um (locked goal) | 2,370 x 1,975 um | 2,370 x 1,975 um | the same | sign-off goals |
| Power, workload at 120 MHz | reported | 81.7 mW | 82.6 mW | 79.5 mW | sign-off |
| Static IR drop | at most 3% | 0.222% (VDD), 0.157% (VSS) | 0.134% (VDD), 0.135% (VSS) | 0.195% / 0.163% | sign-off |
| **Late change at 124.8 MHz**, sign-off | SIGNOFF PASS in `func` and `shift` | PASS, 30 checks; release mode PASS, 31 | PASS, 30 checks | PASS, 30 checks | `runs/eco_route_19_signoff.txt`, `runs/eco_route_12_signoff.txt` |
| Late change: setup and hold at 8.0128 ns | no negative slack | met; setup +0.052 ns (slow), hold +0.030 ns (fast) | met; setup +0.075 ns (slow), hold +0.031 ns (fast) | +0.054 / +0.050 ns | sign-off |
| Late change: disturbance | at most 1,500 cells added or moved | 82 by the project's count (77 added, 5 moved) and by the sign-off command | 66 by the project's count (62 added, 4 moved), 63 by the sign-off command, which leaves out 3 diodes of the router's antenna repair | 13 | `runs/eco_route_19_count.txt`, `runs/eco_route_12_count.txt` |
| Late change: frozen netlist, tree, pins, outline, spares | unchanged | frozen and equiv pass; flops, macros, pins, 2,556 tree cells and 936 spare cells unchanged | frozen and equiv pass; flops, macros, pins, 2,655 tree cells and 936 spare cells unchanged | passed, 2,392 tree cells, no spares | sign-off, count |
| Late change: density, stricter antenna deck | at most 70%; no place over 200 | 0 bins over 70% (worst 65.8%); deck: no place over 200 | 0 bins over 70% (worst 65.7%); deck the base's 7 places over 200, 2 over 220 | density failed, deck not run | floorplan check, `runs/eco_route_19_strict_antenna.txt`, `runs/eco_route_12_strict_antenna.txt` |
| Late change: power, workload at 124.8 MHz | reported | 84.3 mW | 85.2 mW | 82.0 mW | sign-off |

## Open items and weaknesses

No item stands in `signoff/pending`, and no target of the three revisions is open.

These weaknesses are known, none of them a miss of a target:

- Hold at the fast corner is thin: +0.002 ns at the base's sign-off (route-16: +0.004 ns, route-15: +0.0002 ns), at 19 SRAM inputs. The routed repair holds them with a 0.05 ns margin on its own view, but its `add_macro_margin` sets a setup uncertainty on their clock pins, which drops the clock's 0.05 ns hold uncertainty there; extraction moves them by at most 5 ps (`runs/hold_route_19.rst`). The late change and revision 0x02 keep +0.030 ns. The base layers stay as released, so this is not mended.
- Revision 0x02's plan finds existing nets by random simulation (4,096 values, two seeds), which is no proof; the sign-off's `equiv` against the copy's synthesis and `rtl` against the copy's RTL prove the result. `repair_antennas -jumper_only` did not change the route of the one net over the antenna ratio, so an `sg13g2_buf_8` of the header module takes that net, which suits this layout only.
- `flow/drc_places.tcl` holds one place of this layout. A change upstream that moves the net there makes the final stage stop (by design), and a new place elsewhere needs a new entry from a sign-off run. The final stage's incremental routing also rerouted 129 nets on route-16's copy, clock balance nets among them, which the sign-off of route-19 has timed.
- The 1,065 short off-track jogs of the router's wiring (route-15's count) can form other notches in another layout; route-12, route-14 and route-19 had none.
- Why the write-port clock change took the `B_DOUT` drivers off the routed repair's buffering (route-14: 0.149 and 0.159 ns behind `B_DOUT` in banks 0 and 2, route-19 at most 0.004 ns) was not examined.
- Density-bin arithmetic exists twice (`open.tcl` and `check_floorplan.py`).
- Route-20's make took 5 hours 11 minutes, inside six hours but not well inside: its whole sign-off runs take one lock, sized by memory (route-20 peaked at 37.0 GB of 47 GB with a release run beside the make), so they ran one after another for 3 hours 15 minutes from the base's GDS, each slowed by a release run beside it. More job slots or a second sign-off run at a time were not tried.
- The late change's first round and the hold reports read the sign-off command's extraction run alone (`signoff run --only parasitics`), not its whole run. Their SPEF files were compared with the whole run's on route-19 (equal but for the date line), not on every run.

## Release 1.2

Release 1.2 adds revision 0x02 (section Revision 0x02) and runs the make's independent steps side by side; the base layers, the late change's rounds and their scripts are those of release 1.1. Route-20's `make -k -j6 -Otarget signoff` took 18,676 s for three revisions, against route-19's 4 hours 8 minutes for two, one step after the other. The late change's first round reads the base's parasitics from the sign-off command's extraction run alone (`signoff run --only parasitics`), so it runs while the base's whole sign-off runs; the whole sign-off runs take one lock, since memory binds; revision 0x02's change routes at 6 threads, metal-1's count. The make's rules and their reasons are in `runs/route_20.rst`, section Steps side by side.

Release 1.2 is declared at commit fe6580e on run route-20. Releases 1.1 and 1.0 stay buildable from their commits.

## Release 1.1

The RTL, outline, macro placement and supplies are those of release 1.0. What changed in the base layers, each at the cause that route-11 showed:

- Antenna cells: an `sg13g2_antennanp` beside each SRAM signal input and each gate that an SRAM output drives, placed before global routing (1,115 in route-12's final database), and joined to its pin's net again after every repair that buffers such a net. Route-3 had tried this with tied inputs included and overflowed global routing; route-12 routed with no overflow and no violation. The kit's stricter antenna deck is now a step of `make signoff` on the GDS of both revisions.
- Spare cells: 52 modules of two reset flip-flops and twelve gates, inputs tied, outputs open, dont_touch, out of the scan chains; the routed repair and the late change's rounds stop if one changes. The integration manual says how a spare flip-flop takes its clock and reset.
- Pins: the 115 north pins moved to a pitch of 6.24 um over the whole free span (x from 854.88 to 1,566.24 um), same edge and order. The west and east pins did not move. The integration manual's pin tables and the LEF view follow.
- Density: placement density 0.52, and 50 um bins over 64% spread by padded legalization at placement, in the tree stage, in the tree repair and at global routing. The floorplan check holds density at placement (in CI), after the tree and on the final database of both revisions.
- Bank reads: the 32 capture registers of each bank are fixed under their `B_DOUT` pins through placement, in the two fence rows next to the bank. The placement report gives the pin-to-register length of each bank (at most 61.5 um in route-12). Release 1.0's pending row for the bank reads held them to 0.35 ns at 8.0128 ns, which is not the specification's bar (0.35 ns on every macro path at 120 MHz), and is removed; route-12 keeps 0.705 ns at 8.3333 ns and 0.385 ns at 8.0128 ns.
- Macro paths: the repair stages time every path to or from an SRAM with 0.1 ns more setup uncertainty.
- Clock taps: each channel of each clock is tapped at the mouth nearest the clock pin (`clk_sample` at the west mouth), and the clock report gives arrivals by subtree.
- The north band of long wires in route-4 to route-11's pictures is named in `runs/route_11_long_nets.txt`: 353 nets in the north half with over 500 um of horizontal wire, mostly on Metal5, led by row 1's datapath, refine to its result stream and the bank reads to `u_read`. Every run's final reports now list them.

Later commits added, each at the cause that a run showed:

- Tie cells: tie cells of SRAM inputs that stand over 100 um from their pin move to it before global routing, and a tied input whose tie cell is still far gets an antenna cell (route-12's seven places over 200 on tied BIST pins; `runs/route_14.rst`).
- `clk_sample`: registers beyond the far mouth of the bank channels hang on the channel's tap, and each bank's `A_CLK` on the leaf of the registers that drive its write port (0.525 ns in route-12, 0.377 ns in route-14, 0.267 ns in route-19).
- Slew: a buffer beside the driver of each net over the slew limit on the routed database's scaled parasitics (route-14 and route-15 failed the sign-off command's slew item).
- Antenna cells beside the enable input of each of the 144 clock gates (route-14's one place over 200 in the stricter deck, at 201.2).
- The final stage routes again the nets at the places in `flow/drc_places.tcl` (route-15's and route-16's Metal2 notch).

Release 1.1 is declared at commit f28c0ba on run route-19, whose figures stand in Targets and results above. Release 1.0 stays buildable from its commit.

## Release 1.0

Release 1.0 is declared at commit 6c8cdd5. Run route-11 is one uninterrupted `make -k signoff RECORD=--record NUM_CORES=8` in a clean clone of that commit, with an empty build folder and HOME, on 8 threads (about 3 hours 15 minutes). It built both revisions to GDS, gave SIGNOFF PASS for `signoff/sts.toml` (29 checks) and for `signoff/sts_eco.toml` (30 checks), ran the project's own checks on both (all passed but local density), and built and read back the views of both. `signoff run --release` then passed in the same clone on both configurations: 30 checks for the base and 31 for the late change, record among them (`runs/route_11_release.txt`, `runs/eco_route_11_release.txt`). Release 1.0's figures are route-11's, in the column route-11 of the table above and in the route-11 records.

Release 1.0 is not signed off as the requirements define it (Verification and sign-off): the sign-off command passed on both revisions, but the project's own checks did not all pass, and the misses had not had three attempts at their cause. These own checks failed on route-11:

| Own check | Target | Route-11 |
|---|---|---|
| Floorplan check, local density (`make -k signoff` ends with its error, both revisions) | at most 70% in every 50 um bin | 92 of 1,243 bins over, worst 96.6% |
| Clock report, `clk_sample` skew at slow | at most 0.35 ns | 0.572 ns |
| Routed report, macro paths at 8.3333 ns | at least 0.35 ns of setup slack | 1 of 1,130 paths at 0.337 ns |
| Routed report, bank reads at 8.0128 ns | 0.35 ns (a bar of the project's, not the specification's) | 0.319 ns |
| Stricter antenna deck on the base GDS | no place over 200, up to 220 may stand | 6 places over 200, 3 over 220, worst 238.3 |

These items stand in `signoff/pending` and under Targets and results. The later commits of release 1.0 change only records and documents: `runs/`, this README, `doc/integration.rst` and the reasons in `signoff/pending`.

## Clock tree and closure

Route-4's 1.9 ns of `clk_core` skew came from clock gates that each drove up to 1,766 registers spread over the die. The tree stage (`flow/scripts/cts.tcl`) now splits such gates into copies placed among their registers, feeds the sinks inside the bank channels from a buffer at each channel's mouth (no vertical clock layer crosses an SRAM), takes the SRAM clock pins off the tree and rejoins them beside the pin, splits nets over the fanout limit, and balances subtrees on parasitics from a global route. A stage on the routed database (`flow/scripts/repair_routed.tcl`) repairs slew, capacitance, setup at 8.0128 ns and hold at both corners, and reroutes what changed. It runs twice: the second pass times the first one's database on a new extraction, since the first pass's new routes change the coupling of nets around them, and in route-9 and route-9b that had left a capacitance miss and a hold miss at sign-off (`runs/route_9.rst`). In route-11 the second pass found a hold miss of -0.176 ns and 11 overloaded drivers and mended them. It times against parasitics extracted in a process of its own, with the kit's via resistances and the sign-off command's spread of wire capacitance over the corners. Delay cells are kept out of its fanout buffering. Each driver whose extracted load is over 80% of its capacitance limit gets a buffer beside it, since `repair_design` cannot mend a net whose parasitics come from a SPEF, and so does the driver of each net with a pin over the slew limit on the parasitics scaled by 1/0.8 (route-14 and route-15 had two slew pins over at sign-off; `runs/route_14.rst`). The final stage routes again the nets at the places listed in `flow/drc_places.tcl`, where the sign-off DRC found a rule that the router does not check (route-15 and route-16: a Metal2 notch inside one net; `runs/route_16.rst`). The routed repair, the late change's rounds, the own reports and the hand-off SPEF share one extraction (`flow/scripts/spef.tcl`). The steps and their effect are in `runs/route_5.rst` to `runs/route_11.rst`. Up to commit c190c50 the tree stage gave a different tree on each run of the same placed database (315, 340 and 321 balance buffers in three runs). The cause was the leaf that each bank's `B_CLK` joins: every bank has eight capture leaves with four capture registers each, and the tie was broken in the order of odb handles, which are memory addresses. Commit b74feb8 ranks them by name, and two runs of the stage on route-8's placed database then gave the same database bytes (`runs/route_8.rst`, section The tree stage does not repeat). Route-11 and route-11b, two clean runs side by side at 8 threads, gave the same bytes through detailed routing (`runs/route_11.rst`, section Repeatability).

| Figure, slow corner | route-4 | route-5 | route-6 | route-7 | route-8 | route-11 | route-12 | route-14  | route-16 | route-19 |
|---|---|---|---|---|---|---|---|---|---|---|
| Setup WNS at 8.3333 ns, sign-off | -1.434 ns | -0.301 ns | +0.107 ns | +0.207 ns | +0.323 ns | +0.337 ns | +0.279 ns | +0.252 ns  | +0.256 ns | +0.299 ns |
| Hold WNS, sign-off | -0.222 ns (fast) | met | +0.027 ns | +0.039 ns | +0.048 ns | +0.050 ns | +0.001 ns | +0.003 ns  | +0.004 ns | +0.002 ns |
| clk_core / clk_sample skew, clock report | 1.918 / 0.718 ns | 1.103 / 0.367 ns | 0.435 / 0.402 ns | 0.232 / 0.525 ns (0.269 / 0.603 ns extracted as sign-off extracts) | 0.512 / 0.339 ns | 0.264 / 0.572 ns | 0.236 / 0.525 ns | 0.234 / 0.377 ns  | 0.195 / 0.304 ns | 0.207 / 0.267 ns |
| Slew / capacitance pins over | 184 / 138 | 75 / 86 | 3 / 18 | 0 / 0 | 0 / 0 | 0 / 0 | 0 / 0 | 2 / 0  | 0 / 0 | 0 / 0 |
| Bank read slack at 8.0128 ns | 0.346 ns | 0.343 ns | 0.364 ns | 0.323 ns (0.313 ns) | 0.324 ns | 0.319 ns | 0.385 ns | 0.234 ns  | 0.341 ns | 0.344 ns |
| Sign-off verdict | FAIL | FAIL | OPEN (electrical) | PASS | PASS | PASS | PASS | FAIL (electrical)  | FAIL (drc, 1 place) | PASS |

Up to route-7 the clock and routed reports used the flow's nominal extraction, with 2-ohm vias and one RC corner. Route-8's and route-11's reports are extracted as the sign-off command extracts, and route-7's figures in parentheses were taken again that way (`runs/shared_extraction.rst`).

## Late change to 124.8 MHz

The late change runs `clk_core` at 8.0128 ns, with the clock uncertainty kept at the locked 0.25 ns. It makes two rounds of sizing and buffering on a copy of the routed base database, and changes no flop, clock-tree cell, pin or macro. `signoff/sts_eco.toml` judges it with the same locked limits and a `[frozen]` table on the base, and gives the workload bench the 8.0128 ns period for power. `eco/count_changes.py` counts the cells added and moved against the base and checks what must not change.

- Round 1 (`eco/round.tcl` with `ECO_ROUND=1`) is timed with the base sign-off's own parasitics. On route-19's base it found setup at -0.022 ns on 1 endpoint and hold at +0.002 ns, and added 58 cells and resized 3.
- Round 2 (the same script with `ECO_ROUND=2` and its weak-driver step) is timed with an extraction of round 1's database by the flow's `extract.tcl`. On route-19 it started at +0.023 ns, buffered 4 weak drivers, added 19 cells and resized 10.
- Each round joins the antenna cells at the SRAMs and clock gates to their pins' nets again after its buffering, and stops if a spare cell has changed.
- Together: 77 cells added and 5 moved, 82 against the limit of 1,500 by the project's count and by the sign-off command.

Figures and causes are in `runs/eco_route_19.rst`, route-12's late change in `runs/eco_route_12.rst`, and release 1.0's in `runs/eco_route_11.rst`. Route-8's rounds are in `runs/eco_route_8.rst`, route-7's in `runs/eco_route_7.rst` and route-6's round in `runs/eco_round_1.rst`.

## Mutants

The mutant draw catches 26 of 30 (bar 85%) and 20 of 20 in the control draw. A test was added for the window where survivor 7 differs; none of the four can be shown at the ports:

| Mutant | Why no test can show it |
|---|---|
| 7, `u_regif.u_sync_ack.stage1` never reset | a register reset that meets the end of a debug read delays the next access by one `clk_reg` cycle, with the same values; the interface gives access time only as about 12 cycles. The added test checks the first access after such resets |
| 9, `g_bank[0].u_bank.read` never reset | the extra read after a reset changes only the bank's read register, which is read again before any later use |
| 14, row 1 clock gate held open | the gate only saves power: the registers behind it reach the same values |
| 15, result SRAM read during writes | no output uses the SRAM output between a write and the next read |

## RTL freeze

The RTL is frozen at commit 7e14dd9. Commit 88fc1b3 moved the refine turnaround assertion into a simulation-only block that acts once reset has been applied, and the synthesized netlist is unchanged (2,908,041 um2 with ABC buffers). Coverage and mutants run in CI.

## Own checks

These cover what the sign-off command does not. Each was seen to fail on a bad input.

| Check | Command | What it holds | route-19 |
|---|---|---|---|
| Floorplan and scan | `make check-floorplan`, `make check-tree`, `make check-final` | outline, utilization, macro spacing and keep-outs, orientation, pin sides, chains (spares in none), layers, supplies, and local density, on the placed database, after the tree and on the final database | all pass on all three, and on the late change's final database |
| Scan shift | `make scan-shift` | a pattern through all eight chains of the final netlist | passes |
| Four-state reset | `make xcheck` | no control output unknown after any of five resets, RTL and synthesized netlist, Icarus | passes |
| Placement reports | `make place` (run by `make signoff`) | timing at both periods, the bank read paths with the pin-to-register length of every bank, the spare modules | `runs/route_19_place_8.3333.txt`, `runs/route_19_spares.txt` |
| Clock report | `make final-reports` | skew and insertion by domain and by subtree, SRAM clock pins, bank `B_CLK` against its capture registers | `runs/route_19_clocks.txt`; both skews met |
| Routed timing report | `make final-reports` | the 256 bank read paths at both periods, the macro-path histogram against 0.35 ns, SRAM input hold; timed with the test controls free, as the flow times them, and clk_core also with them held at 0 as in the func mode; extracted as the sign-off command extracts (kit cut resistances, capacitance x1.12 at slow and x0.88 at fast) | `runs/route_19_final_*.txt` |
| Long nets | `make final-reports` | nets in the north half with over 500 um of horizontal wire, with driver, loads, length by layer and the logic at both ends | `runs/route_19_long_nets.txt` |
| Late-change count | `make eco-count` | cells added, removed, moved and resized; flops, macros, pins, outline, clock tree and spare cells unchanged | passes, 82 added or moved (`runs/eco_route_19_count.txt`) |
| Revision 0x02 count | `make metal-checks` | no cell added, removed, moved or resized, fill included; the spare cells used by name and module, the others unchanged; pins, order and outline; the nets whose wires changed; the chain lengths against the late change's | passes on metal-1, 26 spares used, chain 2 992 to 994 (`runs/metal_1_count.txt`); fails on a moved spare and a resized buffer (`runs/metal_1_count_bad_input.txt`) |
| Hold report | `make hold-report`, `eco-hold-report`, `metal-hold-report` | every endpoint under 0.02 ns hold at sign-off, with the sign-off's slack, the flow's own extraction and the repair's view, and the factors that differ | route-19: 19 SRAM inputs at fast on the base, none on the late change (`runs/hold_route_19.rst`) |
| Strict antenna | `make strict-antenna`, `make eco-strict-antenna`, `make metal-strict-antenna` | the kit's antenna deck with no credit for a diode that only a higher metal joins, on the GDS of each revision: every place over a ratio of 200 is listed with the net at its gate, and a place over 220 fails | passes on both revisions, no place over 200 (`runs/route_19_strict_antenna.txt`, `runs/eco_route_19_strict_antenna.txt`) |
| Views | `make views check-views` | each hand-off view read back, Liberty arcs within 20 ps of the block's timing | passes for both revisions; port slacks within 1.1 ps (base) and 1.3 ps (late change) at each corner, SPEF read back at each corner |

The checks that this release added were each seen to fail on a bad input: density on route-12b's tree (`runs/route_12a.rst`), the chains and the scan shift with a spare flop stitched into chain 1, the late-change count and the routed repair's guard with a spare removed or moved (`runs/spares_bad_inputs.txt`), and the strict antenna check on the small layout below. The kit's stricter antenna deck (`signoff help closing`) was run by hand on the base GDS of route-4, route-6, route-7, route-8 and route-11, not on the late change's GDS. The results and the decision on antenna cells at the SRAM inputs are in `runs/route_6.rst`, `runs/route_7.rst`, `runs/route_8.rst` and `runs/route_11.rst`. It is now a step of `make signoff` on both revisions. Where a place lies inside an SRAM, its net is traced through the SRAM's layout from the gate to the pin, or else the nearest pin is given and marked so. `flow/check/antenna_case.py` writes the bad input: a small layout with two nets at ratios of 239.5 and 209.5, on which the check fails, and with `--diode` a copy with a diode on each net, on which it passes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the specification, the interface specification, the design review table and the integration manual |
| `rtl/` | SystemVerilog, one module per file; `rtl/sts_sincos.sv` is generated by `model/gen_sincos.py` |
| `model/` | the bit-exact reference model, its tests, and the generator of the bench vectors |
| `tests/cases/` | bench vectors, generated by `model/gen_cases.py` |
| `tb/` | the self-checking testbench |
| `constraints/` | SDC of the functional and shift modes |
| `flow/` | synthesis settings, the stages from floorplan to GDS, the views, and the project's checks |
| `eco/` | the late change: its round script, the count of changed cells and their make targets; `eco/metal/` holds revision 0x02: the RTL and bench patches, the plan, the change, its count and its report |
| `signoff/` | sign-off configurations of the three revisions, the locked limits and the pending list |
| `runs/` | the table of runs, their records, report excerpts, the sign-off record and the layout pictures |

## Tools

The project needs the `signoff` command, which is its sign-off, together with OpenROAD-flow-scripts, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog 13, KLayout, Python 3 with pytest and NumPy, and the IHP SG13G2 kit under `$PDK_ROOT`. `.ci/run` installs the Python packages.

## Use

| Command | What it does |
|---|---|
| `make test` | what CI runs: model tests, bench, coverage and mutants, the flow through scan stitching with its constraint, macro and supply checks, `signoff run --early` on the placed database, the floorplan check, the four-state reset check, `signoff validate` of the late change's and revision 0x02's configurations, and the bench of revision 0x02's patched copy |
| `make vectors` | regenerates `tests/cases/` from the model |
| `make place` | synthesis to detailed placement, with timing reports at both core periods and a picture |
| `make gds` | the flow to the routed, repaired and filled database and its GDS |
| `make eco-gds` | the late change's two rounds on the routed base and its GDS |
| `make views` | the hand-off views of a revision (`VIEW_REV=build/eco` for the late change) |
| `make metal-src`, `make metal-synth` | the patched copy of revision 0x02 under `build/metal/src`, and its synthesis with the base's script |
| `make metal`, `make metal-gds` | revision 0x02 on a copy of the late change's final database, and its GDS |
| `make -k -j6 -Otarget signoff NUM_CORES=14 FLOW_CPUS=0-14` | all three revisions to GDS, `signoff run` on each, the project's own checks, reports and views, with independent steps side by side (section Release 1.2); add `RECORD=--record` to renew `runs/signoff.csv`; about five hours, outside CI |

The build folder is `build/`. Each flow stage writes its own database there and is rerun only when the content of its inputs changes.
