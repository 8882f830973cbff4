# ==============================================================================
# cts.tcl    Clock trees, SRAM clock offsets and timing repair
# ==============================================================================

source flow/settings.tcl
source flow/lib/design.tcl
source flow/lib/report.tcl
source flow/lib/clock.tcl
source flow/lib/spare.tcl
open_stage $build_dir/place.odb

set report_dir $build_dir/reports
set_dont_use $flow_dont_use

set clock_layers           Metal3-Metal5
set clock_root_buffer      sg13g2_buf_16
set clock_buffers          {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_cluster_size     8
set clock_cluster_diameter 60
set clock_buffer_distance  200
set clock_sink_span        250
set_routing_layers -signal $signal_layers -clock $clock_layers

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# Liberty's fanout limit of 8 binds the tree too, so leaf clusters hold at
# most 8 sinks. The builder still leaves a small gated tree with 32 registers
# on one buffer, and leaves some registers on nets that span up to a
# millimetre, upper levels and leaves of gated trees alike (up to 308 ps of
# clock slew at the typical corner, run 016): those registers move behind
# local buffers.
repair_clock_inverters
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -distance_between_buffers $clock_buffer_distance -repair_clock_nets
repair_clock_sinks $clock_cluster_size $clock_sink_span sg13g2_buf_8

# Spare clock gates were left off the clock until now. As sinks of the root
# net the builder took them for macros and balanced a macro tree across the
# core against the registers (397 delay buffers against release 1.1's 114).
puts "clock: [spare_connect_clock_gates $clock_cluster_size] spare clock gates on leaves of the register tree"

# Port budgets and propagated clocks follow the built tree.
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement

# The SRAMs' input hold is about 1 ns at the slow corner. Clocking them
# about 0.5 ns ahead of their registers takes most of it off, and adds to
# the read path. Each port's BIST clock pin moves with its functional one,
# because the macro times a test read from the functional pin alone.
set sram_pins_apart 0.020
report_sram_clocks $report_dir/cts_sram_clocks_built.rpt $sram_pins_apart
advance_sram_clocks 0.5 sg13g2_buf_8 0.12 $clock_cluster_size

# The edge and span port budgets count from the mean clock arrival at their
# registers, and sign-off holds each register within 0.5 ns of that mean
# (3% of the period, or 500 ps, with macros). The merger's ungated port
# registers get a branch of the register tree of their own. Then a register
# more than 0.25 ns off at the slow corner, on placement estimates, moves
# nearer the mean (clock.tcl, balance_port_registers); run 030 had band_done
# 0.56 ns late.
set port_inputs  {edge_valid edge_first edge_last edge_data[*] span_ready}
set port_outputs {edge_ready span_valid span_last span_data[*]}
estimate_parasitics -placement
plan_port_branch $port_inputs $port_outputs u_merge $clock_root_buffer $clock_buffers 0.14 \
    $clock_buffer_distance 0.05 $clock_cluster_size $report_dir/cts_port_branch.rpt
estimate_parasitics -placement
balance_port_registers $port_inputs $port_outputs 0.25 300 $clock_cluster_size 0.1 \
    sg13g2_buf_8 0.12 \
    $report_dir/cts_port_registers.rpt
check_clock_fanout $clock_cluster_size
estimate_parasitics -placement
detailed_placement
repair_design

# Reset buffers at least sg13g2_buf_4, and sg13g2_buf_8 on nets over 150 um
size_reset_buffers sg13g2_buf_4 sg13g2_buf_8 150 $report_dir/cts_reset_buffers.rpt

# Nets that repair_design leaves over Liberty's fanout limit are split
split_fanout_nets $clock_cluster_size sg13g2_buf_2 $report_dir/cts_fanout.rpt
detailed_placement
estimate_parasitics -placement

set faults [report_sram_clocks $report_dir/cts_sram_clocks.rpt $sram_pins_apart]
if {$faults ne {}} {
    error "clock: [llength $faults] SRAM clock pins apart or unclocked, first [lindex $faults 0]"
}
tee -file $report_dir/cts_skew.rpt -quiet {report_clock_skew -setup}
tee -file $report_dir/cts_skew.rpt -append -quiet {report_clock_skew -hold}
report_timing_summary slow $report_dir/cts_pre_repair_timing.rpt

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

# Hold is repaired at both corners, with a small margin against extraction.
set setup_margin 0.05
set hold_margin  0.05
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_buffer_percent 10
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
detailed_placement
check_placement -verbose
global_connect

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_timing_summary slow $report_dir/cts_timing.rpt
report_timing_summary fast $report_dir/cts_timing_fast.rpt
tee -file $report_dir/cts_hold.rpt -quiet {report_checks -path_delay min -scenes slow -format end -group_path_count 10}
tee -file $report_dir/cts_hold.rpt -append -quiet {report_checks -path_delay min -scenes fast -format end -group_path_count 10}
report_areas $report_dir/cts_area.rpt
report_port_skew $port_inputs $port_outputs {slow fast} $report_dir/cts_port_registers.rpt

write_stage cts
