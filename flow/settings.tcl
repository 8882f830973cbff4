# ==============================================================================
# settings.tcl    Kit views and flow settings by stage
# ==============================================================================

set design_top    monoceros_rast
set build_dir     [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set thread_count  8
set flow_sdc      constraints/flow.sdc

# ------------------------------------------------------------------------------
# Kit views
# ------------------------------------------------------------------------------

set platform_dir  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set edge_sram     RM_IHPSG13_1P_512x64_c2_bm_bist
set cell_sram     RM_IHPSG13_2P_512x32_c2_bm_bist

set tech_lef      $platform_dir/lef/sg13g2_tech.lef
set cell_lef      $platform_dir/lef/sg13g2_stdcell.lef

# The SRAM views come from the kit's SRAM library. The platform's copy of the
# 512x64 Liberty gives its outputs a maximum capacitance of 6.4e-14 pF.
set macro_lefs    [list $sram_dir/lef/$edge_sram.lef $sram_dir/lef/$cell_sram.lef]

# Liberty by corner; the SRAMs' fast view is characterized at -55 C
set corner_libs [dict create \
    slow [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
               $sram_dir/lib/${edge_sram}_slow_1p08V_125C.lib \
               $sram_dir/lib/${cell_sram}_slow_1p08V_125C.lib] \
    fast [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
               $sram_dir/lib/${edge_sram}_fast_1p32V_m55C.lib \
               $sram_dir/lib/${cell_sram}_fast_1p32V_m55C.lib]]

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

set synth_lib       [lindex [dict get $corner_libs slow] 0]
set synth_period_ps 8417
set flop_cell       sg13g2_dfrbpq_1
set tie_high        {sg13g2_tiehi L_HI}
set tie_low         {sg13g2_tielo L_LO}
set pass_buffer     {sg13g2_buf_1 A X}

# Every register maps to the one flop that has a scan twin of the same pins.
set synth_dont_use {
    sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_dlh*
    sg13g2_dll* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_*probe*
}

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

set site           CoreSite
set pin_layer_ver  Metal2
set pin_layer_hor  Metal3
set signal_layers  Metal2-Metal5

# The platform's tracks miss the cells' grid. Metal1 to Metal5 take the site
# width across and a ninth of the row height upwards instead.
set track_pitch_x  0.48
set track_pitch_y  0.42

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

set scan_flop          sg13g2_sdfrbpq_1
set scan_gate          sg13g2_and2_1
set scan_chains        8
set scan_pclk_chain    7
set scan_column_width  40.0

# First stages of the synchronizer wrappers, which no chain may end on
set sync_first_stage   {*.meta$*}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Global placement runs without its timing- and routability-driven modes.
# On the fenced floorplan the timing-driven mode stopped in its resizer on
# the core reset net (RSZ-2008), and with that net left alone it placed 6.8%
# more wire and lost the constraint on two synchronizer inputs. The
# routability-driven mode left global routing as free of overflow as without
# it, with 0.2% more wire and 0.18 ns more setup to repair (run 027).
set place_density  0.62
set place_modes    {}

# Ties are shared by at most tie_fanout pins, each within tie_reach um of
# their centre, where the tie goes. The rest of the 50 um allowed is left to
# legalization, which moves a tie of SRAM pins out of the 12 um halo.
set tie_fanout     8
set tie_reach      30.0
set flow_dont_use {
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_*probe*
}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Global-route capacity held back by layer, most on the pin layers
set route_adjustment {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
