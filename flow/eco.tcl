# ==============================================================================
# eco.tcl    Timing repair on the routed block with extracted parasitics
# ==============================================================================

source flow/settings.tcl
source flow/lib/design.tcl
source flow/lib/report.tcl
set ::clock_tree_built 1
open_stage $build_dir/route.odb

set report_dir $build_dir/reports
set_dont_use $flow_dont_use
set_routing_layers -signal $signal_layers -clock Metal3-Metal5
foreach {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------

read_spef $build_dir/route.spef
report_timing_summary slow $report_dir/eco_start_timing.rpt

set setup_worst [sta::worst_slack_scene slow max]
set hold_worst  [expr {min([sta::worst_slack_scene slow min], [sta::worst_slack_scene fast min])}]
puts [format "eco: worst setup %.3f ns, worst hold %.3f ns" [expr {$setup_worst * 1e9}] [expr {$hold_worst * 1e9}]]
check_antennas
set antenna_nets [ant::antenna_violation_count]
if {$setup_worst >= 0 && $hold_worst >= 0 && $antenna_nets == 0} {
    puts "eco: nothing to repair"
    write_stage eco
    exit
}

# ------------------------------------------------------------------------------
# Repair and incremental route
# ------------------------------------------------------------------------------

# Fill comes out so that new and resized cells find room, and goes back in
# after them. Only nets whose pins changed or moved lose their wires.
proc net_signatures {} {
    set signatures {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]"
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

remove_fillers
set before [net_signatures]
global_route -start_incremental
repair_timing -setup -setup_margin 0.02 -repair_tns 100 -max_buffer_percent 2
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 5
detailed_placement

# Port nets are routed again too. Kept, their pin access at the die edge
# left a diagonal patch that the router refuses (DRT-1010).
set touched 0
dict for {name pins} [net_signatures] {
    set net [[ord::get_db_block] findNet $name]
    if {[dict exists $before $name] && [dict get $before $name] eq $pins && [llength [$net getBTerms]] == 0} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr touched
    }
}
puts "eco: wires of $touched nets removed for rerouting"
global_route -end_incremental
detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# Diodes go in only after the ECO's own route. Placed inside the incremental
# route above, they left diagonal wires that the router refuses (DRT-1010).
check_antennas -report_file $report_dir/eco_antenna.rpt
if {[ant::antenna_violation_count] > 0} {
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
    detailed_placement
    filler_placement {sg13g2_fill_2 sg13g2_fill_1}
    check_placement
    global_connect
    detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1
    check_antennas -report_file $report_dir/eco_antenna.rpt
}
puts "eco: [drt::detailed_route_num_drvs] violations, [ant::antenna_violation_count] antenna nets"

write_stage eco
