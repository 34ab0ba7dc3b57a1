# qrd_tile: specification limits for the hardened tile

kind = "block"
kit  = "asap7"

# Planned size, twice the estimate of 38,000 instances
cells = 76000

# Compute clock, functional and scan shift
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.709
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.025]

# Static IR drop, the tile's share of the 3% budget
[limits]
ir_drop_pct = 1.0

# Signal routing on M1 to M6, supply pins on M6
[routing]
top_layer        = "M6"
top_supply_layer = "M6"
