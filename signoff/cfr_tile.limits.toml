# cfr_tile: the specification's limits for one lane tile

kind = "block"
kit = "asap7"
cells = 52000                     # twice the planned 26,000

[limits]
ir_drop_pct = 1.0                 # the tile's share of the 3% rail budget

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Core clock in functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# Scan shift at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline at 60% utilization, 2:1, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 3725
