# STS carrier-offset and channel estimator

`sts` estimates the residual carrier offset of one STS segment by maximum likelihood and re-estimates its 32-tap channel impulse response, for secure 802.15.4z ranging in a UWB anchor. A segment of 16,384 samples is captured into eight two-port banks on the 124.8 MHz sample clock. Two hypothesis rows then derotate and correlate it with the STS code over a 16-point grid, up to six refine steps and a final pass, and the offset, metrics and both CIRs leave on a 70-word result frame. The block is flat on IHP SG13G2, with 12 SRAMs, a 120 MHz core clock and a later timing ECO to 124.8 MHz.

![routed layout of the base revision, run route-11](runs/route_11.png)

Both revisions pass the sign-off command, from one uninterrupted `make -k signoff` on a clean checkout, and `signoff run --release` passed on both. **Release 1.0 is declared** at commit 6c8cdd5 (section Release). Not every target of the project's own is met: the project's floorplan check fails on local density, and four other targets of its own are missed (below); the make ends with an error from the floorplan check's density item, on both revisions.

- Base revision, 120 MHz: run route-11 is one uninterrupted `make -k signoff RECORD=--record` in a clean clone of commit 6c8cdd5, with an empty build folder and HOME, 8 threads. It gave SIGNOFF PASS for `signoff/sts.toml` in both modes, with 29 checks passed. `signoff run --release` on the same build passed with 30 checks, record among them (`runs/route_11.rst`).
- Late change, 124.8 MHz: in the same make, rounds 1 and 2 ran on a copy of the routed base, and the late change's sign-off gave SIGNOFF PASS for `signoff/sts_eco.toml`, with 30 checks passed, at `clk_core` 8.0128 ns. `signoff run --release` on it afterwards, in the same clone, passed with 31 checks, record among them (`runs/eco_route_11.rst`).

The missed targets of the project's own stand in `signoff/pending` with their figures and causes: the `clk_sample` skew, local density (three attempts), the bank read reserve at 8.0128 ns, the macro-path margin at 8.3333 ns and the stricter antenna deck.

## Targets and results

Figures are from route-11 (commit 6c8cdd5, RTL of commit 7e14dd9), base revision unless the row says otherwise. `runs/runs.rst` lists every run with its commit.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Sign-off, base revision at 120 MHz | SIGNOFF PASS in `func` and `shift` | PASS, 29 checks; `--release` PASS, 30 checks | `runs/route_11_signoff.txt`, `runs/route_11_release.txt` |
| Routed setup and hold, every corner, both modes | no negative slack | met; setup WNS +0.337 ns at 8.3333 ns (slow), hold WNS +0.050 ns (fast) | sign-off |
| Slew, capacitance and fanout | Liberty and SDC limits | 0 pins over | sign-off |
| Ports without a buffer | none | 0 | sign-off |
| Clock pin slew, typical | at most 150 ps | 75.3 ps | sign-off |
| Port-register skew | at most 0.5 ns (clk_reg 0.75 ns) | 0.200 ns | sign-off |
| clk_core / clk_sample skew, registers and SRAMs, slow | at most 0.35 ns | 0.264 ns met / 0.572 ns missed (route-8: 0.512 / 0.339 ns) | clock report, `runs/route_11_clocks.txt` |
| Insertion delay, clk_core, slow | about 2.5 ns or less | 2.547 to 2.811 ns, mean 2.650 ns | clock report |
| Bank read paths (256) at 8.0128 ns | at least 0.35 ns | 0.319 ns, missed in banks 0, 1, 2, 3, 5 and 7 (0.639 ns at 8.3333 ns) | `runs/route_11_final_8.0128.txt` |
| Macro paths at 8.3333 ns | none under 0.35 ns | 1 of 1,130 under, 0.337 ns | `runs/route_11_final_8.3333.txt` |
| SRAM input hold, slow / fast | no negative slack | +0.154 / +0.050 ns with 950 delay cells | routed report |
| Local placement density, 50 um bins | at most 70% | 92 of 1,243 bins over, worst 96.6%; route-8b 30 bins, worst 82.2%, with a sign-off miss | floorplan check on the final database |
| Stricter antenna deck | ratio at most 200, up to 220 may stand | 6 places over 200, 3 over 220, worst 238.3 | `runs/route_11.rst` |
| Throughput, last sample to accepted `res_last` | at most 33,000 core cycles | 31,614 | bench `test=workload` |
| Refine turnaround | at most 100 cycles | 50 | bench `test=workload` |
| Standard cells | about 31,000 (estimate), ceiling 62,000 | 58,466 after synthesis, buffers and ties aside | synthesis |
| Utilization | 56% | 55.5% (cells 1.124 mm2, macros 1.383 mm2, core 4.519 mm2) | sign-off, floorplan check |
| Outline | 2,370 x 1,975 um (locked goal) | 2,370 x 1,975 um | sign-off goals |
| Power, workload at 120 MHz | reported | 79.5 mW | sign-off |
| Static IR drop | at most 3% | 0.195% (VDD), 0.163% (VSS) | sign-off |
| **Late change at 124.8 MHz**, sign-off | SIGNOFF PASS in `func` and `shift` | PASS, 30 checks; `--release` PASS, 31 checks | `runs/eco_route_11_signoff.txt`, `runs/eco_route_11_release.txt` |
| Late change: setup and hold at 8.0128 ns | no negative slack | met; setup WNS +0.054 ns (slow), hold WNS +0.050 ns (fast) | sign-off |
| Late change: disturbance | at most 1,500 cells added or moved | 13 (4 added, 9 moved), the same by sign-off and by the project's count | `runs/eco_route_11_count.txt` |
| Late change: frozen netlist, tree, pins, outline | unchanged | frozen and equiv pass; flops, macros, pins and 2,392 tree cells unchanged | sign-off, count |
| Late change: power, workload at 124.8 MHz | reported | 82.0 mW | sign-off |
| Late change: bank read paths / macro paths at 8.0128 ns | reported after each round | after round 2: 0.319 ns, missed in banks 0, 1, 2, 3, 5 and 7; 33 macro paths under 0.35 ns, worst 0.054 ns. After round 1 (report run by hand on its database): 0.319 ns; 35 under, worst 0.031 ns | `runs/eco_route_11_final_8.0128.txt`, `runs/eco_route_11_round_1_final_8.0128.txt` |

## Release

Release 1.0 is declared at commit 6c8cdd5. Run route-11 is one uninterrupted `make -k signoff RECORD=--record NUM_CORES=8` in a clean clone of that commit, with an empty build folder and HOME, on 8 threads (about 3 hours 15 minutes). It built both revisions to GDS, gave SIGNOFF PASS for `signoff/sts.toml` (29 checks) and for `signoff/sts_eco.toml` (30 checks), ran the project's own checks on both (all passed but local density), and built and read back the views of both. `signoff run --release` then passed in the same clone on both configurations: 30 checks for the base and 31 for the late change, record among them (`runs/route_11_release.txt`, `runs/eco_route_11_release.txt`). The release's figures are those of the table above.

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

Route-4's 1.9 ns of `clk_core` skew came from clock gates that each drove up to 1,766 registers spread over the die. The tree stage (`flow/scripts/cts.tcl`) now splits such gates into copies placed among their registers, feeds the sinks inside the bank channels from a buffer at each channel's mouth (no vertical clock layer crosses an SRAM), takes the SRAM clock pins off the tree and rejoins them beside the pin, splits nets over the fanout limit, and balances subtrees on parasitics from a global route. A stage on the routed database (`flow/scripts/repair_routed.tcl`) repairs slew, capacitance, setup at 8.0128 ns and hold at both corners, and reroutes what changed. It runs twice: the second pass times the first one's database on a new extraction, since the first pass's new routes change the coupling of nets around them, and in route-9 and route-9b that had left a capacitance miss and a hold miss at sign-off (`runs/route_9.rst`). In route-11 the second pass found a hold miss of -0.176 ns and 11 overloaded drivers and mended them. It times against parasitics extracted in a process of its own, with the kit's via resistances and the sign-off command's spread of wire capacitance over the corners. Delay cells are kept out of its fanout buffering. Each driver whose extracted load is over 80% of its capacitance limit gets a buffer beside it, since `repair_design` cannot mend a net whose parasitics come from a SPEF. The routed repair, the late change's rounds, the own reports and the hand-off SPEF share one extraction (`flow/scripts/spef.tcl`). The steps and their effect are in `runs/route_5.rst` to `runs/route_11.rst`. Up to commit c190c50 the tree stage gave a different tree on each run of the same placed database (315, 340 and 321 balance buffers in three runs). The cause was the leaf that each bank's `B_CLK` joins: every bank has eight capture leaves with four capture registers each, and the tie was broken in the order of odb handles, which are memory addresses. Commit b74feb8 ranks them by name, and two runs of the stage on route-8's placed database then gave the same database bytes (`runs/route_8.rst`, section The tree stage does not repeat). Route-11 and route-11b, two clean runs side by side at 8 threads, gave the same bytes through detailed routing (`runs/route_11.rst`, section Repeatability).

| Figure, slow corner | route-4 | route-5 | route-6 | route-7 | route-8 | route-11 |
|---|---|---|---|---|---|---|
| Setup WNS at 8.3333 ns, sign-off | -1.434 ns | -0.301 ns | +0.107 ns | +0.207 ns | +0.323 ns | +0.337 ns |
| Hold WNS, sign-off | -0.222 ns (fast) | met | +0.027 ns | +0.039 ns | +0.048 ns | +0.050 ns |
| clk_core / clk_sample skew, clock report | 1.918 / 0.718 ns | 1.103 / 0.367 ns | 0.435 / 0.402 ns | 0.232 / 0.525 ns (0.269 / 0.603 ns extracted as sign-off extracts) | 0.512 / 0.339 ns | 0.264 / 0.572 ns |
| Slew / capacitance pins over | 184 / 138 | 75 / 86 | 3 / 18 | 0 / 0 | 0 / 0 | 0 / 0 |
| Bank read slack at 8.0128 ns | 0.346 ns | 0.343 ns | 0.364 ns | 0.323 ns (0.313 ns) | 0.324 ns | 0.319 ns |
| Sign-off verdict | FAIL | FAIL | OPEN (electrical) | PASS | PASS | PASS |

Up to route-7 the clock and routed reports used the flow's nominal extraction, with 2-ohm vias and one RC corner. Route-8's and route-11's reports are extracted as the sign-off command extracts, and route-7's figures in parentheses were taken again that way (`runs/shared_extraction.rst`).

## Late change to 124.8 MHz

The late change runs `clk_core` at 8.0128 ns, with the clock uncertainty kept at the locked 0.25 ns. It makes two rounds of sizing and buffering on a copy of the routed base database, and changes no flop, clock-tree cell, pin or macro. `signoff/sts_eco.toml` judges it with the same locked limits and a `[frozen]` table on the base, and gives the workload bench the 8.0128 ns period for power. `eco/count_changes.py` counts the cells added and moved against the base and checks what must not change.

- Round 1 (`eco/round.tcl` with `ECO_ROUND=1`) is timed with the base sign-off's own parasitics. On route-11's base nothing failed at 8.0128 ns (setup +0.017 ns, hold +0.050 ns), since the base's routed repair already times setup at that period. The round sized up 3 wire buffers for the 0.05 ns setup margin; its last slew pass stopped on RSZ-0074 on a net that nothing had changed, and the shared repair procedure went on and said so.
- Round 2 (the same script with `ECO_ROUND=2` and its weak-driver step) is timed with an extraction of round 1's database by the flow's `extract.tcl`. On route-11 it buffered 4 weak drivers and resized 7 cells.
- Together: 4 cells added and 9 moved (the resized wire buffers, moved by legalization), 13 against the limit of 1,500, the same count by the sign-off command and the project's own.

Figures and causes are in `runs/eco_route_11.rst`. Route-8's rounds are in `runs/eco_route_8.rst`, route-7's in `runs/eco_route_7.rst` and route-6's round in `runs/eco_round_1.rst`.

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

| Check | Command | What it holds | route-11 |
|---|---|---|---|
| Floorplan and scan | `make check-floorplan`, `make check-final` | outline, utilization, macro spacing and keep-outs, orientation, pin sides, chains, layers, supplies, and on the final database the local density | all pass but density |
| Scan shift | `make scan-shift` | a pattern through all eight chains of the final netlist | passes |
| Four-state reset | `make xcheck` | no control output unknown after any of five resets, RTL and synthesized netlist, Icarus | passes |
| Clock report | `make final-reports` | skew and insertion by domain, SRAM clock pins, bank `B_CLK` against its capture registers | `runs/route_11_clocks.txt` |
| Routed timing report | `make final-reports` | the 256 bank read paths at both periods, the macro-path histogram against 0.35 ns, SRAM input hold; timed with the test controls free, as the flow times them, and clk_core also with them held at 0 as in the func mode; extracted as the sign-off command extracts (kit cut resistances, capacitance x1.12 at slow and x0.88 at fast) | `runs/route_11_final_*.txt` |
| Late-change count | `make eco-count` | cells added, removed, moved and resized; flops, macros, pins, outline and clock tree unchanged | `runs/eco_route_11_count.txt` |
| Strict antenna | `make strict-antenna`, `make eco-strict-antenna` | the kit's antenna deck with no credit for a diode that only a higher metal joins, on the GDS of each revision: every place over a ratio of 200 is listed with the net at its gate, and a place over 220 fails | 6 places, 3 over 220 (deck run by hand) |
| Views | `make views check-views` | each hand-off view read back, Liberty arcs within 20 ps of the block's timing | passes for both revisions; port slacks within 0.9 ps at each corner, SPEF read back at each corner |

The kit's stricter antenna deck (`signoff help closing`) was run by hand on the base GDS of route-4, route-6, route-7, route-8 and route-11, not on the late change's GDS. The results and the decision on antenna cells at the SRAM inputs are in `runs/route_6.rst`, `runs/route_7.rst`, `runs/route_8.rst` and `runs/route_11.rst`. It is now a step of `make signoff` on both revisions. Where a place lies inside an SRAM, its net is traced through the SRAM's layout from the gate to the pin, or else the nearest pin is given and marked so. `flow/check/antenna_case.py` writes the bad input: a small layout with two nets at ratios of 239.5 and 209.5, on which the check fails, and with `--diode` a copy with a diode on each net, on which it passes.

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
| `eco/` | the late change: its round script, the count of changed cells and their make targets |
| `signoff/` | sign-off configurations of both revisions, the locked limits and the pending list |
| `runs/` | the table of runs, their records, report excerpts, the sign-off record and the layout pictures |

## Tools

The project needs the `signoff` command, which is its sign-off, together with OpenROAD-flow-scripts, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog 13, KLayout, Python 3 with pytest and NumPy, and the IHP SG13G2 kit under `$PDK_ROOT`. `.ci/run` installs the Python packages.

## Use

| Command | What it does |
|---|---|
| `make test` | what CI runs: model tests, bench, coverage and mutants, the flow through scan stitching with its constraint, macro and supply checks, `signoff run --early` on the placed database, the floorplan check, the four-state reset check and `signoff validate` of the late change's configuration |
| `make vectors` | regenerates `tests/cases/` from the model |
| `make place` | synthesis to detailed placement, with timing reports at both core periods and a picture |
| `make gds` | the flow to the routed, repaired and filled database and its GDS |
| `make eco-gds` | the late change's two rounds on the routed base and its GDS |
| `make views` | the hand-off views of a revision (`VIEW_REV=build/eco` for the late change) |
| `make -k signoff` | both revisions to GDS, `signoff run` on each, the project's own checks, reports and views; add `RECORD=--record` to renew `runs/signoff.csv`; hours, outside CI |

The build folder is `build/`. Each flow stage writes its own database there and is rerun only when the content of its inputs changes.
