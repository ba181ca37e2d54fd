# Pilot PN scanner chip: the specification's limits at the top level

kind = "block"
kit  = "ihp-sg13g2"

# The chip's own cells, the matched filter partition aside: twice the estimate of 16,000
cells = 32000

[timing]
# Gray-coded FIFO pointers and asynchronous inputs arrive within one main-clock period
max_delay_ns = 8.0

# Clocks by mode. The slow and fast corners are the kit's defaults.
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 8.4771
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = ["adc_clk"]
modes          = ["func"]
period_ns      = 203.45
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = ["host_clk"]
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = ["clk"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = ["*"]
uncertainty_ns = [0.05, 0.25]

# Ports. The board's driver and a 10 pF load apply to every pad.
[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 10000.0

# Host link, system-synchronous on host_clk, timed at the pins
[[timing.port]]
name      = ["host_rx_*"]
modes     = ["func"]
input_ns  = [2.0, 12.0]
output_ns = [0.0, 8.0]
against   = "pin"

[[timing.port]]
name      = ["host_tx_*"]
modes     = ["func"]
input_ns  = [2.0, 12.0]
output_ns = [0.0, 8.0]
against   = "pin"

# Any other port timed in functional mode
[[timing.port]]
name       = ["*"]
modes      = ["func"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Scan shift at 25 MHz
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [2.0, 12.0]
output_ns = [0.0, 20.0]

[limits]
ir_drop_pct = 2.0

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# A pass of 1,024 offsets within 1,300 cycles, from the workload's FIGURE pass_cycles
[[goal]]
figure = "bench_pass_cycles"
max    = 1300

# Outline at RTL freeze: a 1,981.92 x 1,980.72 um core at 52% utilization
# inside a square die of 2,683.68 um
[[goal]]
figure = "die_area_um2"
max    = 7202139
