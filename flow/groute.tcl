# ==============================================================================
# groute.tcl    Global routing and antenna repair
# ==============================================================================

source flow/settings.tcl
source flow/lib/design.tcl
source flow/lib/report.tcl
set ::clock_tree_built 1
open_stage $build_dir/cts.odb

set report_dir $build_dir/reports
set_dont_use $flow_dont_use
set_routing_layers -signal $signal_layers -clock Metal3-Metal5
foreach {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# Detailed routing starts only from a global route with no overflow, so the
# router is not allowed to leave congestion here.
tee -file $report_dir/groute.rpt -quiet \
    [list global_route -congestion_report_file $report_dir/groute_congestion.rpt -verbose]

# ------------------------------------------------------------------------------
# Timing repair on routed wire estimates
# ------------------------------------------------------------------------------

# Setup is repaired here, and the moved cells routed again. Hold repair on
# routed estimates stalled at its first iteration, so the hold misses that
# the tree's routed wires open on short shift paths go to the ECO stage.
estimate_parasitics -global_routing
report_timing_summary slow $report_dir/groute_pre_repair_timing.rpt
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_buffer_percent 5
global_route -start_incremental
detailed_placement
global_route -end_incremental

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
detailed_placement
check_placement -verbose
global_connect

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
report_timing_summary slow $report_dir/groute_timing.rpt
report_timing_summary fast $report_dir/groute_timing_fast.rpt
tee -file $report_dir/groute_hold.rpt -quiet {report_checks -path_delay min -scenes slow -format end -group_path_count 10}
tee -file $report_dir/groute_hold.rpt -append -quiet {report_checks -path_delay min -scenes fast -format end -group_path_count 10}
report_areas $report_dir/groute_area.rpt

write_stage groute
