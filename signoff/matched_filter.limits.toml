# Matched filter partition: the specification's limits

kind = "block"
kit  = "ihp-sg13g2"

# Twice the estimate of 14,000 cells at 8 slices
cells = 28000

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 8.4771
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = ["clk"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = ["*"]
uncertainty_ns = [0.05, 0.25]

[limits]
ir_drop_pct = 1.0

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal2"
