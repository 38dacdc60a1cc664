# Cuprite-PLE block limits, from the specification.
kind = "block"
kit = "asap7"

# Planned size is about 50,000 placed cells; the ceiling is twice that.
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 5.0
macro_mw.fakeram_256x128 = 5.0

[timing]
max_delay_ns = 0.941

# Clocks by mode. Functional first, then scan shift at 100 MHz.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.028]

# Port budgets by interface, functional mode.
[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 0.515]
output_ns = [0.0, 0.515]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "pair*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Scan ports in shift mode, 30% of the shift period each way.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*clk"
driver = "BUFx8_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Throughput, measured by the bench's workload run.
[[goal]]
figure = "build_pairs_per_lane_cycle"
value = "bench_build_pairs_per_cycle / bench_lanes"
min = 0.95

[[goal]]
figure = "bench_replay_pairs_per_cycle"
min = 3.8

[[goal]]
figure = "bench_replay_latency_cycles"
max = 6

# Outline, fixed at RTL freeze: a 1.4:1 core at 56% starting utilization
# (core 184.842 x 132.030 um, die 187.002 x 134.730 um).
[[goal]]
figure = "die_area_um2"
min = 25194.7
max = 25194.9
