# ==============================================================================
# monoceros_rast.limits.toml    Specification limits of the rasterizer block
# ==============================================================================

kind  = "block"
kit   = "ihp-sg13g2"
cells = 66000                       # twice the planned 33,000 cells

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

# The specification holds static drop to 2% per rail at 1.25 times peak power.
# Drop scales with current, so the figure at peak power is held to 2 / 1.25.
[limits]
ir_drop_pct = 1.6

# Peak workload: the dense city-center band of the sustained bench run,
# at the corner that draws the most supply current.
[power]
workload = "test=sustained"
from_ns  = "peak_from_ns"
to_ns    = "peak_to_ns"
corner   = "fast_1p32V_m40C"

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal2"

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[timing]
max_delay_ns = 8.417                # crossings and asynchronous inputs

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 8.417              # 118.8 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = "pclk"
modes          = ["func"]
period_ns      = 20.0               # 50 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0               # 25 MHz scan shift
uncertainty_ns = [0.05, 0.25]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

# Edge stream, west edge; the geometry engine abuts the block.
[[timing.port]]
name      = "edge_*"
modes     = ["func", "shift"]
input_ns  = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver    = "sg13g2_buf_2"
load_ff   = 10

# Span stream, east edge; the compositor is across the die.
[[timing.port]]
name      = "span_*"
modes     = ["func", "shift"]
input_ns  = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver    = "sg13g2_buf_2"
load_ff   = 30

# APB, north edge.
[[timing.port]]
name      = "apb_*"
modes     = ["func", "shift"]
input_ns  = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver    = "sg13g2_buf_2"
load_ff   = 10

# Scan, north edge; timed in shift only.
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver    = "sg13g2_buf_2"
load_ff   = 10

# Clocks, resets and anything else.
[[timing.port]]
name    = "*"
modes   = ["func", "shift"]
driver  = "sg13g2_buf_2"
load_ff = 10

# ------------------------------------------------------------------------------
# Throughput
# ------------------------------------------------------------------------------

# One pixel per 1.2 core cycles, the ratio of the core clock to the panel's
# 99.0 MHz pixel clock, on the dense band with the span stream never stalled.
[[goal]]
figure = "bench_peak_pixels_per_kcycle"
min    = 834

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Fixed at RTL freeze: 3,048 x 2,032 um, 1.5 to 1, for 53% utilization.
[[goal]]
figure = "die_area_um2"
min    = 6193530
max    = 6193540
