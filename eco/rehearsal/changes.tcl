# ==============================================================================
# changes.tcl    Rehearsal: metal revision 0xFF and the edge store guard
# ==============================================================================

# ------------------------------------------------------------------------------
# Metal revision
# ------------------------------------------------------------------------------

revision 0xFF

# ------------------------------------------------------------------------------
# Edge store guard, one copy for each edge store
# ------------------------------------------------------------------------------

# The macro's pins are read before A_MEN moves: its old net is the
# functional enable, and A_BIST_EN's net is the memory test enable.
foreach store {0 1} {
    set macro "u_setup.u_edge_sram$store.u_macro"
    set check "u_setup.u_edge_sram$store.u_check.fail\$_DFFE_PN0P_"
    set link  "u_mbist_edge_link.fail\[$store\]\$_DFF_PN0_"
    set unit  "u_setup.u_edge_sram$store"

    # Memory test enable of the cycle before, without reset
    spare before$store sdfrbpq_1 -near [list pin $macro/A_MEN]
    connect before$store/D [list pin $macro/A_BIST_EN]

    # Guard: the memory test enable now or in the cycle before
    spare guard_low$store nor2_1 -near [list pin $macro/A_MEN]
    connect guard_low$store/A [list pin $macro/A_BIST_EN]
    connect guard_low$store/B [list pin before$store/Q]
    connect guard_low$store/Y [list new $unit.guard_n]

    spare guard$store inv_2 -near [list spare guard_low$store]
    connect guard$store/A [list net $unit.guard_n]
    connect guard$store/Y [list new $unit.guard]

    # Refused access, kept until the core reset. The flag sits by the
    # link's register that reports it, the gates that set it by the macro.
    spare refused$store sdfrbpq_1 -near [list pin $link/D]
    connect refused$store/RESET_B {reset u_setup.*}

    spare refuse_low$store a21oi_1 -near [list pin $macro/A_MEN]
    connect refuse_low$store/A1 [list pin $macro/A_MEN]
    connect refuse_low$store/A2 [list net $unit.guard]
    connect refuse_low$store/B1 [list pin refused$store/Q]
    connect refuse_low$store/Y [list new $unit.refused_next_n]

    spare refuse$store inv_2 -near [list spare refuse_low$store]
    connect refuse$store/A [list net $unit.refused_next_n]
    connect refuse$store/Y [list new $unit.refused_next]
    connect refused$store/D [list net $unit.refused_next]

    # Functional enable held off under the guard
    spare enable$store mux2_1 -near [list pin $macro/A_MEN]
    connect enable$store/A0 {tie lo}
    connect enable$store/A1 [list pin $macro/A_MEN]
    connect enable$store/S [list net $unit.guard_n]
    connect enable$store/X [list new $unit.guarded_enable]
    connect $macro/A_MEN [list net $unit.guarded_enable]

    # Memory test fail or a refused access, to the memory test link
    spare fail_low$store nor2_1 -near [list pin $link/D]
    connect fail_low$store/A [list pin $check/Q]
    connect fail_low$store/B [list pin refused$store/Q]
    connect fail_low$store/Y [list new $unit.fail_n]

    spare fail$store inv_2 -near [list pin $link/D]
    connect fail$store/A [list net $unit.fail_n]
    connect fail$store/Y [list new $unit.fail]
    connect $link/D [list net $unit.fail]
}
