# STS carrier-offset and channel estimator

`sts` estimates the residual carrier offset of one STS segment by maximum likelihood and re-estimates its 32-tap channel impulse response, for secure 802.15.4z ranging in a UWB anchor. A segment of 16,384 samples is captured into eight two-port banks on the 124.8 MHz sample clock. Two hypothesis rows then derotate and correlate it with the STS code over a 16-point grid, up to six refine steps and a final pass, and the offset, metrics and both CIRs leave on a 70-word result frame. The block is flat on IHP SG13G2, with 12 SRAMs, a 120 MHz core clock and a later timing ECO to 124.8 MHz.

![routed layout of the signed-off base revision, run route-7](runs/route_7.png)

The base revision at 120 MHz is **signed off**. Run route-7 is `make -k signoff RECORD=--record` in a clean clone whose build folder began empty, and it ended at commit 33df0e4 (`runs/route_7.rst` gives its course). The sign-off command gave SIGNOFF PASS for `signoff/sts.toml` in both modes: setup, hold, electrical, clocks, DRC, LVS, power, IR and the rest, 29 checks in all. The late change to 124.8 MHz runs from that database (see below). Four of the project's own targets are missed: the `clk_sample` skew, local density, the bank read reserve at 8.0128 ns, and the stricter antenna deck. Each stands in `signoff/pending` with its figure and cause.

## Targets and results

Figures are from route-7's base revision (commit 33df0e4, RTL of commit 7e14dd9) unless a row names another run. `runs/runs.rst` lists every run with its commit.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Sign-off, base revision at 120 MHz | SIGNOFF PASS in `func` and `shift` | PASS, 29 checks | `runs/route_7_signoff.txt` |
| Routed setup and hold, every corner, both modes | no negative slack | met; setup WNS +0.207 ns at 8.3333 ns (slow), hold WNS +0.039 ns (fast) | sign-off |
| Slew and capacitance | Liberty and SDC limits | 0 pins over (route-6: 3 and 18) | sign-off |
| Ports without a buffer | none | 0 | sign-off |
| Clock pin slew, typical | at most 150 ps | 78 ps | sign-off |
| Port-register skew | at most 0.5 ns | 0.364 ns | sign-off |
| clk_core / clk_sample skew, registers and SRAMs, slow | at most 0.35 ns | 0.232 ns met / 0.525 ns missed (route-4: 1.918 / 0.718 ns) | clock report, `runs/route_7_clocks.txt` |
| Insertion delay, clk_core, slow | about 2.5 ns or less | 2.52 to 2.75 ns, mean 2.61 ns | clock report |
| Bank read paths (256) at 8.0128 ns | at least 0.35 ns | 0.323 ns, missed in banks 1, 3 and 7 (0.644 ns at 8.3333 ns) | `runs/route_7_final_8.0128.txt` |
| Macro paths at 8.3333 ns | none under 0.35 ns | 0 of 1,130, worst 0.366 ns | `runs/route_7_final_8.3333.txt` |
| SRAM input hold, slow / fast | no negative slack | +0.147 / +0.043 ns with 967 delay cells | routed report |
| Local placement density, 50 um bins | at most 70% | 90 of 1,243 bins over, worst 96.6% | floorplan check on the final database |
| Stricter antenna deck | ratio at most 200, up to 220 may stand | 8 places over 200, 5 over 220, worst 238.3 | `runs/route_7.rst` |
| Throughput, last sample to accepted `res_last` | at most 33,000 core cycles | 31,614 | bench `test=workload` |
| Refine turnaround | at most 100 cycles | 50 | bench `test=workload` |
| Standard cells | about 31,000 (estimate), ceiling 62,000 | 58,466 after synthesis, buffers and ties aside | synthesis |
| Utilization | 56% | 55.4% (cells 1.123 mm2, macros 1.383 mm2, core 4.519 mm2) | sign-off |
| Outline | 2,370 x 1,975 um (locked goal) | 2,370 x 1,975 um | sign-off goals |
| Power, workload at 120 MHz | reported | 79.5 mW (route-4: 83.3 mW) | sign-off |
| Static IR drop | at most 3% | 0.20% | sign-off |
| Late change at 124.8 MHz | SIGNOFF PASS, at most 1,500 cells added or moved | route-7's round not yet judged | `runs/eco_round_1.rst` (route-6) |

## Clock tree and closure

Route-4's 1.9 ns of `clk_core` skew came from clock gates that each drove up to 1,766 registers spread over the die. The tree stage (`flow/scripts/cts.tcl`) now splits such gates into copies placed among their registers, feeds the sinks inside the bank channels from a buffer at each channel's mouth (no vertical clock layer crosses an SRAM), takes the SRAM clock pins off the tree and rejoins them beside the pin, splits nets over the fanout limit, and balances subtrees on parasitics from a global route. A stage on the routed database (`flow/scripts/repair_routed.tcl`) repairs slew, capacitance, setup at 8.0128 ns and hold at both corners, and reroutes what changed. It times against parasitics extracted in a process of its own, with the kit's via resistances and the sign-off command's spread of wire capacitance over the corners. Delay cells are kept out of its fanout buffering. Each driver whose extracted load is over 80% of its capacitance limit gets a buffer beside it, since `repair_design` cannot mend a net whose parasitics come from a SPEF. The steps and their effect are in `runs/route_5.rst`, `runs/route_6.rst` and `runs/route_7.rst`.

| Figure, slow corner | route-4 | route-5 | route-6 | route-7 |
|---|---|---|---|---|
| Setup WNS at 8.3333 ns, sign-off | -1.434 ns | -0.301 ns | +0.107 ns | +0.207 ns |
| Hold WNS, sign-off | -0.222 ns (fast) | met | +0.027 ns | +0.039 ns |
| clk_core / clk_sample skew, clock report | 1.918 / 0.718 ns | 1.103 / 0.367 ns | 0.435 / 0.402 ns | 0.232 / 0.525 ns |
| Slew / capacitance pins over | 184 / 138 | 75 / 86 | 3 / 18 | 0 / 0 |
| Bank read slack at 8.0128 ns | 0.346 ns | 0.343 ns | 0.364 ns | 0.323 ns |
| Sign-off verdict | FAIL | FAIL | OPEN (electrical) | PASS |

## Late change to 124.8 MHz

The late change runs `clk_core` at 8.0128 ns with the clock uncertainty kept at the locked 0.25 ns. It is a round of timing repair by sizing and buffering on a copy of the routed base database (`eco/round_1.tcl`), with no flop, clock-tree cell, pin or macro changed. `signoff/sts_eco.toml` judges it with the same locked limits and a `[frozen]` table on the base, and `eco/count_changes.py` counts the cells added and moved against the base and checks what must not change. Round 1 on route-6's base, timed with the base sign-off's parasitics, added 36 cells and resized 27 (49 added or moved against 1,500). At 8.0128 ns it passed slack (setup WNS +0.055 ns, from -0.213 ns on 6 endpoints), clocks, frozen, goals, DRC and LVS, and failed electrical (6 capacitance pins, worst 320 fF against 300 fF), power and IR (the workload bench is not yet given the 8.0128 ns period) and record. The round's script was changed after commit 2d4b5be, so it was not part of route-6's `make signoff`, whose own round (on the flow's extraction) left sign-off's figures unchanged and whose GDS step failed for want of the stream-out's folders, since fixed. Figures: `runs/eco_round_1.rst`.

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

| Check | Command | What it holds | route-7 |
|---|---|---|---|
| Floorplan and scan | `make check-floorplan`, `make check-final` | outline, utilization, macro spacing and keep-outs, orientation, pin sides, chains, layers, supplies, and on the final database the local density | all pass but density |
| Scan shift | `make scan-shift` | a pattern through all eight chains of the final netlist | passes |
| Four-state reset | `make xcheck` | no control output unknown after any of five resets, RTL and synthesized netlist, Icarus | passes |
| Clock report | `make final-reports` | skew and insertion by domain, SRAM clock pins, bank `B_CLK` against its capture registers | `runs/route_7_clocks.txt` |
| Routed timing report | `make final-reports` | the 256 bank read paths at both periods, the macro-path histogram against 0.35 ns, SRAM input hold; timed with the test controls free, as the flow times them; the flow's nominal extraction | `runs/route_7_final_*.txt` |
| Late-change count | `make eco-count` | cells added, removed, moved and resized; flops, macros, pins, outline and clock tree unchanged | `runs/eco_round_1.rst` |
| Views | `make views check-views` | each hand-off view read back, Liberty arcs within 20 ps of the block's timing | passes (port slacks within 1.2 ps at each corner) |

The kit's stricter antenna deck (`signoff help closing`) was run on the GDS of route-4, route-6 and route-7. The results and the decision on antenna cells at the SRAM inputs are in `runs/route_6.rst` and `runs/route_7.rst`.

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
| `eco/` | the late change: its round, the count of changed cells and their make targets |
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
| `make eco-gds` | the late change's round on the routed base and its GDS |
| `make views` | the hand-off views of a revision (`VIEW_REV=build/eco` for the late change) |
| `make -k signoff` | both revisions to GDS, `signoff run` on each, the project's own checks, reports and views; add `RECORD=--record` to renew `runs/signoff.csv`; hours, outside CI |

The build folder is `build/`. Each flow stage writes its own database there and is rerun only when the content of its inputs changes.
