# ==============================================================================
# extract.tcl    Parasitics of a routed stage, in a session of its own
# ==============================================================================

# Extraction drops the router's patches from the database in memory, and a
# later route in the same session then reads diagonal wires (DRT-1010). The
# stage that needs the parasitics reads this SPEF instead.
source flow/settings.tcl
set stage $::env(EXTRACT_STAGE)

read_db $build_dir/$stage.odb
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$stage.spef
