# Row-synchronization engine: limits from its specification.
# Both revisions (base and final) are held to this file.

kind = "block"
kit = "asap7"

# ceiling: twice the planned 82,000 cells
cells = 164000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# Requirements section 3: targets at SS, and the SRAMs' own power
[power]
corner = "SS"
workload = "test=workload,seed=1"
macro_mw.fakeram7_256x256 = 6.0
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram7_64x256 = 3.0

# Functional mode: core clock 1.41 GHz, decoder clock 1.1 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.7092
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "dec_clk"
modes = ["func"]
period_ns = 0.9090
uncertainty_ns = [0.008, 0.021]

# Scan shift: every clock at 250 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.021]

# Port budgets, functional mode, against the mean clock arrival
[[timing.port]]
name = "enc_*"
modes = ["func"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]

[[timing.port]]
name = "fs_*"
modes = ["func"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.390]

[[timing.port]]
name = "sib_*"
modes = ["func"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.390]

[[timing.port]]
name = "luma_*"
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

[[timing.port]]
name = "mv_*"
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

# Window latency: first row within 7 cycles of the request, without contention
[[goal]]
figure = "bench_first_row_cycles"
max = 7

# Window throughput: each lane returns one row a cycle, so a 32-row window
# takes ceil(32 / lanes) cycles (6 at six lanes); lanes times cycles stays within 36
[[goal]]
figure = "window_lane_cycles"
value = "bench_window_cycles * bench_lanes"
max = 36

# Outline fixed at RTL freeze: die 290.412 by 406.62 um (1.4 tall to 1 wide),
# where the base netlist after synthesis and scan fills 59% of the core.
# The final revision keeps it.
[[goal]]
figure = "die_area_um2"
min = 118080
max = 118095

# Power budget from release 1.3: workload power at SS over the whole workload
# run, and the standard cells' share of it (all but the memories)
[[goal]]
figure = "power_mw"
max = 220

[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 70
