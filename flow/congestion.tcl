# ==============================================================================
# congestion.tcl    Global route of the placed design, for overflow
# ==============================================================================

source flow/settings.tcl
source flow/lib/design.tcl
source flow/lib/report.tcl
open_stage $build_dir/place.odb

set report_dir $build_dir/reports
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

tee -file $report_dir/place_route.rpt -quiet \
    [list global_route -congestion_report_file $report_dir/place_congestion.rpt -allow_congestion -verbose]

report_lane_density 0 $report_dir/place_lane.rpt
