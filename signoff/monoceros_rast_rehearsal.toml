# ==============================================================================
# monoceros_rast_rehearsal.toml    Sign-off of the metal-only ECO rehearsal
# ==============================================================================

# The same limits, modes and settings as the block. The files of the shared
# settings come from the ECO build, so this configuration is run with
# -D flow=ECO_BUILD -D eco=ECO_BUILD -D start=ECO_START, as make
# eco-metal-signoff does.
include = ["signoff/monoceros_rast.limits.toml", "signoff/monoceros_rast.common.toml"]

# The patched RTL copy, with the bench's expected metal revision
design = "$eco/design.json"

[vars]
eco   = "build/eco_metal/rehearsal"
start = "build/flow/final.odb"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# As in monoceros_rast.toml
[[macro]]
name  = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/rast_tb_sram_pkg.sv", "tb/rast_tb_sram_1p.sv"]
lib   = { slow    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name  = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/rast_tb_sram_pkg.sv", "tb/rast_tb_sram_2p.sv"]

# ------------------------------------------------------------------------------
# Frozen layout
# ------------------------------------------------------------------------------

# The start database, a release's final database. A metal-only change keeps
# every cell, fill included, with its master and place, and the pins and
# outline.
[frozen]
start  = "$start"
keep   = ["base_layers", "pins", "outline"]
reason = "a metal-only change: cells and fill stay, Metal1 and above may change"

# ------------------------------------------------------------------------------
# Targets of the rehearsal
# ------------------------------------------------------------------------------

# No cell is added, removed, resized or moved.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0
