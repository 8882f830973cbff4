# ==============================================================================
# final.tcl    Final database, netlist, parasitics and DEF
# ==============================================================================

source flow/settings.tcl
source flow/lib/design.tcl
source flow/lib/report.tcl
source flow/lib/parasitics.tcl
set ::clock_tree_built 1
open_stage $build_dir/eco.odb

set report_dir $build_dir/reports
set views_dir  $build_dir/views
file mkdir $views_dir

global_connect
check_placement
report_areas $report_dir/final_area.rpt
write_stage final
write_def $build_dir/final.def

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------

# Fill holds no logic and stays out of the netlists. The antenna diodes stay
# in: the SPEF names their pins, and a timer that reads the netlist without
# them drops those nodes of a net's parasitics. On run 047 that moved the hold
# slack at edge_valid by 0.057 ns at the fast corner.
set bare_cells {sg13g2_fill_1 sg13g2_fill_2}
write_verilog -remove_cells $bare_cells $views_dir/monoceros_rast.v
write_verilog -include_pwr_gnd -remove_cells $bare_cells $views_dir/monoceros_rast.pg.v

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views_dir/monoceros_rast.spef

# The reports time each corner at its own capacitance scale; the view keeps
# the extraction as it is.
read_corner_spefs $views_dir/monoceros_rast.spef
file rename -force $views_dir/monoceros_rast_slow.spef $build_dir/final_slow.spef
file rename -force $views_dir/monoceros_rast_fast.spef $build_dir/final_fast.spef
report_timing_summary slow $report_dir/final_timing.rpt
report_timing_summary fast $report_dir/final_timing_fast.rpt
tee -file $report_dir/final_hold.rpt -quiet {report_checks -path_delay min -scenes slow -format end -group_path_count 10}
tee -file $report_dir/final_hold.rpt -append -quiet {report_checks -path_delay min -scenes fast -format end -group_path_count 10}
