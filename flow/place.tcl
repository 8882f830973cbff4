# ==============================================================================
# place.tcl    Global placement, scan chains and electrical repair
# ==============================================================================

source flow/settings.tcl
source flow/lib/design.tcl
source flow/lib/scan.tcl
source flow/lib/report.tcl
open_stage $build_dir/pdn.odb

set report_dir $build_dir/reports
file mkdir $report_dir

set_dont_use $flow_dont_use
set_routing_layers -signal $signal_layers

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

# Timing-driven mode stays off with the scan flops in; setup is repaired
# after the clock tree.
global_placement -density $place_density

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

scan_stitch $scan_flop $scan_chains $scan_pclk_chain scan_en $sync_first_stage \
    $scan_column_width $report_dir/scan_chains.rpt
global_connect

# Port buffers and the new port gates go in at their pins and are
# legalized with the rest.
buffer_ports

# ------------------------------------------------------------------------------
# Electrical repair and legalization
# ------------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_unconstrained $report_dir/place_unconstrained.rpt
report_timing_summary slow $report_dir/place_timing.rpt
report_areas $report_dir/place_area.rpt

write_stage place
