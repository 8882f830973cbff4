# ==============================================================================
# monoceros_rast_test_power.toml    Memory test power and grid of the rasterizer
# ==============================================================================

# The same design, files, macros and modes as monoceros_rast.toml, judged on
# the memory test's run in place of the peak workload. It runs with --only
# power,ir (make test-power). The locked limits file fixes the peak workload's
# [power] and cannot be included beside a second one, so every other value of
# it is repeated below as the specification's value from
# monoceros_rast.limits.toml. Keep each one identical to that file.
include = "signoff/monoceros_rast.common.toml"
design  = "design.json"

kind  = "block"                     # the specification's, monoceros_rast.limits.toml
kit   = "ihp-sg13g2"                # the specification's, monoceros_rast.limits.toml
cells = 66000                       # the specification's, monoceros_rast.limits.toml

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Repeated from monoceros_rast.toml, where the lane activity check reads the
# SRAM models. Keep both lists identical.
[[macro]]
name  = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/rast_tb_sram_pkg.sv", "tb/rast_tb_sram_1p.sv"]
lib   = { slow    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name  = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/rast_tb_sram_pkg.sv", "tb/rast_tb_sram_2p.sv"]

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

# The specification's value from monoceros_rast.limits.toml. Static drop stays
# within 2% per rail at 1.25 times the test's power, so the figure at the
# measured power is held to 2 / 1.25.
[limits]
ir_drop_pct = 1.6

# Window inside the fault-free test of the memory test run, at the
# specification's corner for power from monoceros_rast.limits.toml
[power]
workload = "test=mbist_faults"
from_ns  = "mbist_from_ns"
to_ns    = "mbist_to_ns"
corner   = "fast_1p32V_m40C"

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

# The specification's, monoceros_rast.limits.toml
[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal2"

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# The specification's, monoceros_rast.limits.toml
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

# The specification's, monoceros_rast.limits.toml

# Edge stream, west edge
[[timing.port]]
name      = "edge_*"
modes     = ["func", "shift"]
input_ns  = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver    = "sg13g2_buf_2"
load_ff   = 10

# Span stream, east edge
[[timing.port]]
name      = "span_*"
modes     = ["func", "shift"]
input_ns  = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver    = "sg13g2_buf_2"
load_ff   = 30

# APB, north edge
[[timing.port]]
name      = "apb_*"
modes     = ["func", "shift"]
input_ns  = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver    = "sg13g2_buf_2"
load_ff   = 10

# Scan, north edge
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver    = "sg13g2_buf_2"
load_ff   = 10

# Clocks, resets and the rest
[[timing.port]]
name    = "*"
modes   = ["func", "shift"]
driver  = "sg13g2_buf_2"
load_ff = 10

# ------------------------------------------------------------------------------
# Throughput and outline
# ------------------------------------------------------------------------------

# The specification's, monoceros_rast.limits.toml
[[goal]]
figure = "bench_peak_pixels_per_kcycle"
min    = 834

[[goal]]
figure = "die_area_um2"
min    = 6193530
max    = 6193540
