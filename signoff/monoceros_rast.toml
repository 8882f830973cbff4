# ==============================================================================
# monoceros_rast.toml    Sign-off configuration of the rasterizer block
# ==============================================================================

include = ["signoff/monoceros_rast.limits.toml", "signoff/monoceros_rast.common.toml"]
design  = "design.json"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The bench's SRAM models behave as the kit's and take the faults of the
# memory test cases, so bench and gate runs use them. The first list holds
# the fault table that both models import.
#
# The platform's copy of this Liberty states the output capacitance limit in
# farads; the SRAM library's copy has it in picofarads.
[[macro]]
name  = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/rast_tb_sram_pkg.sv", "tb/rast_tb_sram_1p.sv"]
lib   = { slow    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name  = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/rast_tb_sram_pkg.sv", "tb/rast_tb_sram_2p.sv"]

# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------

# Spare gates have tied inputs and open outputs, which the structure check
# does not flag. A spare input that nothing drives must fail it.
[[fault]]
name  = "floating_spare_input"
build = "openroad -exit -no_init scripts/fault_spare_input.tcl"
needs = ["build/flow/final.odb"]
fails = "structure"
