# ==============================================================================
# route.tcl    Fill cells and detailed routing
# ==============================================================================

source flow/settings.tcl
source flow/lib/design.tcl
source flow/lib/report.tcl
set ::clock_tree_built 1
open_stage $build_dir/groute.odb

set report_dir $build_dir/reports
set_routing_layers -signal $signal_layers -clock Metal3-Metal5

# ------------------------------------------------------------------------------
# Fill cells
# ------------------------------------------------------------------------------

# Plain fill only: the kit's decap cells break M1.b beside some cells. Fill
# goes in before the wires, which then route around it cleanly.
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
check_placement
global_connect

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

set_thread_count $thread_count
detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
write_db $build_dir/route_first.odb

# Antennas left after routing get diodes, which need the fill out of their
# way, and the touched nets are routed again.
check_antennas -report_file $report_dir/route_antenna.rpt
if {[ant::antenna_violation_count] > 0} {
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
    detailed_placement
    filler_placement {sg13g2_fill_2 sg13g2_fill_1}
    check_placement
    global_connect
    detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
    check_antennas -report_file $report_dir/route_antenna.rpt
}
puts "route: [drt::detailed_route_num_drvs] violations, [ant::antenna_violation_count] antenna nets"

write_stage route
