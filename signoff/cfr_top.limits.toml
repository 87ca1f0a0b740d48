# cfr_top: the specification's limits for the top level

kind = "block"
kit = "asap7"
cells = 38000                     # twice the planned 19,000 of the top's own

[limits]
ir_drop_pct = 2.0                 # the top's share of the 3% rail budget

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram7_256x32 = 3.0 }

# Clocks in functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.030]

# Scan shift at 100 MHz on both clock ports
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Port budgets in functional mode, by interface
[[timing.port]]
name = ["eq_*"]
modes = ["func"]
input_ns = [0.0, 0.65]

[[timing.port]]
name = ["fb_*"]
modes = ["func"]
output_ns = [0.0, 0.65]

[[timing.port]]
name = ["pr_*"]
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["fr_*"]
modes = ["func"]
input_ns = [0.0, 0.50]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

# Drivers and loads
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Throughput and loop latency, printed by the sustained workload run
[[goal]]
figure = "bench_symbols_per_cycle"
min = 16

[[goal]]
figure = "bench_loop_latency_cycles"
max = 22

# Outline at 54% utilization, 3:2, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 120300
