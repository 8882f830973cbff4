# ==============================================================================
# eco.tcl    Timing and electrical repair on the routed block, from extracted
#            parasitics at each corner: one round, from ECO_FROM to ECO_TO
# ==============================================================================

source flow/settings.tcl
source flow/lib/design.tcl
source flow/lib/report.tcl
source flow/lib/parasitics.tcl
set ::clock_tree_built 1
# Each later round repairs what the round before it moved. Cells of the
# first round are named eco_*, of the second eco2_*, of the third eco3_*.
set eco_from  $::env(ECO_FROM)
set eco_to    $::env(ECO_TO)
set eco_round $::env(ECO_ROUND)
set eco_cell  [expr {$eco_round == 1 ? "eco" : "eco$eco_round"}]
open_stage $build_dir/$eco_from.odb

set report_dir $build_dir/reports
set_dont_use $flow_dont_use
set_routing_layers -signal $signal_layers -clock Metal3-Metal5
foreach {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Hold is repaired to this margin at both corners, and delay cells go only
# where setup keeps this margin after them, in ns.
set hold_margin  0.08
set setup_margin 0.10

# Nets whose slew or capacitance in the extracted view passes this fraction
# of each pin's own limit (Liberty's or the SDC's) at the slow corner get a
# buffer of this cell halfway along
set electrical_fraction 0.8

# Later rounds add only delay cells, and buffers on nets over their limits:
# a buffer on a net that is merely near its limit speeds paths that the
# round's hold plan has already timed. A second round's repair_design,
# judging nets by global-route estimates, once put an sg13g2_buf_1 on a net
# of 325 fF and cost 0.39 ns of setup (run 022).
set later_round [expr {$eco_round > 1}]
if {$later_round} {
    set electrical_fraction 1.0
}
set electrical_buffer   sg13g2_buf_4

# Delay cells, smallest first, with their delay at a light load (input slew
# 0.1 ns, 1 fF) at the slow and the fast corner, from the kit's Liberty
set delay_cells {
    sg13g2_dlygate4sd1_1 0.22 0.10
    sg13g2_dlygate4sd3_1 0.58 0.27
}

# ------------------------------------------------------------------------------
# Extracted timing by corner
# ------------------------------------------------------------------------------

read_corner_spefs $build_dir/$eco_from.spef
report_timing_summary slow $report_dir/${eco_to}_start_timing.rpt
report_timing_summary fast $report_dir/${eco_to}_start_timing_fast.rpt
tee -file $report_dir/${eco_to}_start_hold.rpt -quiet {report_checks -path_delay min -scenes slow -format end -group_path_count 20}
tee -file $report_dir/${eco_to}_start_hold.rpt -append -quiet {report_checks -path_delay min -scenes fast -format end -group_path_count 20}
tee -file $report_dir/${eco_to}_start_electrical.rpt -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}

set setup_worst [sta::worst_slack_scene slow max]
set hold_worst  [expr {min([sta::worst_slack_scene slow min], [sta::worst_slack_scene fast min])}]
puts [format "eco: extracted worst setup %.3f ns, worst hold %.3f ns" [expr {$setup_worst * 1e9}] [expr {$hold_worst * 1e9}]]

# ------------------------------------------------------------------------------
# Hold plan from the extracted design
# ------------------------------------------------------------------------------

# The resizer's hold repair inside an incremental route times the nets it
# touches by global-route estimates. The endpoints and the delay each needs
# are taken here instead, before any edit, from the extracted parasitics at
# both corners.
proc hold_needs {margin} {
    set needs [dict create]
    foreach scene {slow fast} {
        # -slack_max is in the user's time unit (ns); slack comes back in
        # seconds. Given in seconds, it found only the violators (runs 018
        # to 023).
        foreach end [find_timing_paths -path_delay min -scenes $scene -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max $margin] {
            set pin [get_full_name [[$end path] pin]]
            set need [expr {$margin - [$end slack] * 1e9}]
            if {![dict exists $needs $pin]} {
                dict set needs $pin [dict create slow 0.0 fast 0.0]
            }
            dict set needs $pin $scene [expr {max([dict get $needs $pin $scene], $need)}]
        }
    }
    return $needs
}

# Setup slack at an endpoint at the slow corner, in ns; an endpoint that no
# setup check reaches has all the room it needs.
proc setup_slack_at {pin} {
    set worst 1e3
    foreach end [find_timing_paths -path_delay max -scenes slow -to [sta::find_pin $pin] -group_path_count 1] {
        set worst [expr {min($worst, [$end slack] * 1e9)}]
    }
    return $worst
}

# The delay cells for one endpoint: the smallest cell if it gives enough at
# both corners, else as many of the largest as the worse corner needs.
proc delay_chain {need_slow need_fast} {
    lassign $::delay_cells small small_slow small_fast large large_slow large_fast
    if {$need_slow <= $small_slow && $need_fast <= $small_fast} {
        return [list $small]
    }
    set count [expr {max(int(ceil($need_slow / $large_slow)), int(ceil($need_fast / $large_fast)))}]
    return [lrepeat $count $large]
}

proc chain_delay_slow {chain} {
    set total 0.0
    foreach cell $chain {
        set total [expr {$total + [dict get {sg13g2_dlygate4sd1_1 0.22 sg13g2_dlygate4sd3_1 0.58} $cell]}]
    }
    return $total
}

set hold_plan {}
set hold_short {}
set hold_needs [hold_needs $hold_margin]
dict for {pin need} $hold_needs {
    set chain [delay_chain [dict get $need slow] [dict get $need fast]]
    set room [expr {[setup_slack_at $pin] - $setup_margin}]
    while {[llength $chain] > 1 && [chain_delay_slow $chain] > $room} {
        set chain [lrange $chain 1 end]
    }
    if {[chain_delay_slow $chain] > $room} {
        lappend hold_short [list $pin $need $room]
        continue
    }
    lappend hold_plan [list $pin $chain]
}
puts "eco: [llength $hold_plan] hold endpoints get delay cells, [llength $hold_short] have no setup room"
set stream [open $report_dir/${eco_to}_hold_plan.rpt w]
foreach item $hold_plan {
    lassign $item pin chain
    set need [dict get $hold_needs $pin]
    puts $stream [format "%-70s slow %.3f fast %.3f ns: %s" $pin [dict get $need slow] [dict get $need fast] $chain]
}
foreach item $hold_short {
    puts $stream [format "%-70s no room: need %s, setup room %.3f ns" {*}$item]
}
close $stream

# ------------------------------------------------------------------------------
# Electrical plan from the extracted design
# ------------------------------------------------------------------------------

# Inside the incremental route, repair_design judges nets by global-route
# estimates, and left long nets that the extraction puts over the limits
# (run 019: 2.93 ns of slew behind a 274 um net of an xor2_1). Those nets
# are found here and get a buffer halfway between driver and loads. The
# search lists every checked pin against its own limit, and stops the round
# if the list was cut short.
proc electrical_nets {fraction} {
    set path $::report_dir/${::eco_to}_electrical_search.rpt
    set depth 1000000
    tee -file $path -quiet [list report_check_types -max_slew -max_capacitance -max_count $depth -digits 4 -no_line_splits -scenes slow]
    set stream [open $path r]
    set said [read $stream]
    close $stream

    set nets {}
    set listed {}
    set check ""
    foreach line [split $said "\n"] {
        if {[regexp {^max (slew|capacitance)$} $line -> check]} {
            continue
        }
        if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\((VIOLATED|MET)\)$} $line -> name limit value slack]} continue
        dict incr listed $check
        if {$value <= $fraction * $limit} continue
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} continue
        set net [$pin net]
        if {$net eq "NULL" || $net eq ""} continue
        set name [get_full_name $net]
        if {[lsearch -exact $nets $name] < 0} {
            lappend nets $name
        }
    }
    foreach check {slew capacitance} {
        if {![dict exists $listed $check]} {
            error "eco: the $check search in $path listed no pins"
        }
        if {[dict get $listed $check] >= $depth} {
            error "eco: the $check search stopped at $depth pins"
        }
    }
    return $nets
}

proc clock_net {name} {
    set net [sta::sta_to_db_net [sta::find_net $name]]
    return [expr {$net eq "NULL" || [$net getSigType] eq "CLOCK"}]
}

set electrical_plan {}
foreach name [electrical_nets $electrical_fraction] {
    if {![clock_net $name]} {
        lappend electrical_plan $name
    }
}
puts "eco: [llength $electrical_plan] nets near their slew or capacitance limit"
set stream [open $report_dir/${eco_to}_electrical_plan.rpt w]
puts $stream [join $electrical_plan "\n"]
close $stream

# A later round with nothing to mend passes its database on unchanged.
if {$later_round && [llength $hold_plan] == 0 && [llength $electrical_plan] == 0} {
    puts "eco: nothing to mend, $eco_from passed on as $eco_to"
    write_stage $eco_to
    exit
}

# ------------------------------------------------------------------------------
# Edits inside an incremental route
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

# Delay cells go in series ahead of each hold endpoint, the last one first.
set index 0
foreach item $hold_plan {
    lassign $item pin chain
    foreach cell $chain {
        insert_buffer -buffer_cell $cell -load_pins [sta::find_pin $pin] \
            -buffer_name ${eco_cell}_hold_$index -net_name ${eco_cell}_hold_net_$index
        incr index
    }
}
puts "eco: $index delay cells inserted"

# A buffer halfway between the driver and the middle of the loads
set index 0
foreach name $electrical_plan {
    set net [sta::sta_to_db_net [sta::find_net $name]]
    set driver {}
    set loads {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {[$iterm isOutputSignal]} {
            set driver [list $x $y]
        } else {
            lappend loads [list $x $y]
        }
    }
    if {$driver eq {} || $loads eq {}} continue
    set lx [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 0}]] / double([llength $loads])}]
    set ly [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / double([llength $loads])}]
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set x [expr {([lindex $driver 0] + $lx) / 2.0 / $dbu}]
    set y [expr {([lindex $driver 1] + $ly) / 2.0 / $dbu}]
    insert_buffer -buffer_cell $electrical_buffer -net [sta::find_net $name] -location [list $x $y] \
        -buffer_name ${eco_cell}_drive_$index -net_name ${eco_cell}_drive_net_$index
    incr index
}
puts "eco: $index buffers inserted on long nets"

# First round only: the resizer's slew, capacitance and fanout repair,
# then setup.
if {!$later_round} {
    repair_design -slew_margin 10 -cap_margin 10
    repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_buffer_percent 2
}
detailed_placement
check_placement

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
detailed_route -output_drc $report_dir/${eco_to}_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# Diodes go in only after the ECO's own route. Placed inside the incremental
# route above, they left diagonal wires that the router refuses (DRT-1010).
# Rerouted long nets can break the rule again, so up to three rounds.
check_antennas -report_file $report_dir/${eco_to}_antenna.rpt
for {set round 0} {$round < 3 && [ant::antenna_violation_count] > 0} {incr round} {
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
    detailed_placement
    filler_placement {sg13g2_fill_2 sg13g2_fill_1}
    check_placement
    global_connect
    detailed_route -output_drc $report_dir/${eco_to}_drc.rpt -droute_end_iter 64 -verbose 1
    check_antennas -report_file $report_dir/${eco_to}_antenna.rpt
}
puts "eco: [drt::detailed_route_num_drvs] violations, [ant::antenna_violation_count] antenna nets"

write_stage $eco_to
