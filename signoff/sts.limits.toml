# Specification limits of the STS carrier-offset and channel estimator (level sts).
# Source: the partition hand-off sheet, sections Function, Clocks and modes, and Targets.
# The outline was fixed at RTL freeze (die 2,370 x 1,975 um, 56% utilization). Crossings, utilization,
# skew, insertion delay and the late change's targets are measured by the project's own configuration and scripts.

kind = "block"
kit = "ihp-sg13g2"
cells = 62000                  # ceiling: twice the 31,000-cell estimate

[limits]
ir_drop_pct = 3                # static IR drop per rail

[routing]
top_layer = "Metal5"           # signals Metal1 to Metal5
top_supply_layer = "TopMetal1" # grid on Metal5 and TopMetal1; TopMetal2 stays with the chip

# Clocks. Setup uncertainty is 3% of the period, hold uncertainty 50 ps.
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 8.3333             # 120.0 MHz from the system PLL
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk_sample"]
modes = ["func"]
period_ns = 8.0128             # 124.8 MHz
uncertainty_ns = [0.05, 0.2404]

[[timing.clock]]
name = ["clk_reg"]
modes = ["func"]
period_ns = 25.0               # 40 MHz register port
uncertainty_ns = [0.05, 0.75]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0               # scan shift at 25 MHz, every clock
uncertainty_ns = [0.05, 1.2]

# Port budgets, counted from the mean clock arrival at the registers.
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 3.2]          # sample stream, front end adjacent

[[timing.port]]
name = ["code_*"]
modes = ["func"]
input_ns = [0.0, 4.0]          # code stream, DRBG across the chip
output_ns = [0.0, 4.0]
load_ff = 20

[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 3.2]          # result stream, ranging processor adjacent
output_ns = [0.0, 3.2]
load_ff = 10

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 11.0]         # register port, chip register bus
output_ns = [0.0, 11.0]
load_ff = 20

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "sg13g2_buf_4"        # every input, clocks and resets too
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]         # test access: a quarter of the shift period on each side
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Outline fixed at RTL freeze: die 2,370 x 1,975 um (4,680,750 um2), the area that 56% utilization gives.
[[goal]]
figure = "die_area_um2"
min = 4680000
max = 4681500

# Aspect ratio of the rectangular outline: width 1.2 times height.
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.199
max = 1.201

# Throughput: one segment within 33,000 core cycles after its last sample (two rows).
# The testbench prints 'FIGURE segment_cycles N' for each segment it runs.
[[goal]]
figure = "bench_max_segment_cycles"
max = 33000

# Refine turnaround: last sample read of a pass to the first read of the next, at most 100 core cycles.
# The testbench prints 'FIGURE turnaround_cycles N', the longest turnaround of each run.
[[goal]]
figure = "bench_max_turnaround_cycles"
max = 100
