# ==============================================================================
# report.tcl    Stage reports and flow gates
# ==============================================================================

# Stops the flow on any endpoint that no constraint reaches.
proc report_unconstrained {path} {
    tee -file $path -quiet {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops}
    set stream [open $path]
    set text [read $stream]
    close $stream
    if {[regexp {(?i)unconstrained endpoints|no clock|multiple clocks|combinational loop} $text]} {
        error "constraints: check_setup found problems, see $path"
    }
}

proc report_timing_summary {scene path} {
    set worst [expr {[sta::worst_slack_scene $scene max] * 1e9}]
    set total [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene $scene] max] * 1e9}]
    set stream [open $path w]
    puts $stream [format "%s corner: worst setup slack %.3f ns, total negative slack %.1f ns" $scene $worst $total]
    close $stream
    tee -file $path -append -quiet [list report_checks -path_delay max -scenes $scene -format end -group_path_count 10]
    tee -file $path -append -quiet [list report_checks -path_delay max -scenes $scene -format full_clock_expanded \
        -fields {fanout capacitance} -digits 3]
    tee -file $path -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    puts [format "timing: %s corner, worst setup slack %.3f ns, total %.1f ns" $scene $worst $total]
}

# Standard-cell and macro area by top-level unit, and utilization as the
# floorplan defines it: cells without fill plus macros, over the core less
# the keep-out.
proc report_areas {path} {
    set block [ord::get_db_block]
    set units {}
    set unit_area {}
    set cells 0
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        if {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} continue
        set unit [lindex [split [string map {\\ {}} [$inst getName]] .] 0]
        if {![regexp {^(u_|gen_lane)} $unit]} {
            set unit "ports and repair"
        }
        dict incr units $unit
        dict set unit_area $unit [expr {[dict exists $unit_area $unit] ? [dict get $unit_area $unit] + $area : $area}]
        incr cells
        set cell_area [expr {$cell_area + $area}]
    }
    set core_area [core_less_keepout]

    set stream [open $path w]
    puts $stream [format "%-20s %8s %12s" unit cells area_um2]
    foreach unit [lsort [dict keys $units]] {
        puts $stream [format "%-20s %8d %12.0f" $unit [dict get $units $unit] [dict get $unit_area $unit]]
    }
    puts $stream [format "%-20s %8d %12.0f" "standard cells" $cells $cell_area]
    puts $stream [format "%-20s %8s %12.0f" "macros" "" $macro_area]
    puts $stream [format "%-20s %8s %12.0f" "core less keep-out" "" $core_area]
    puts $stream [format "%-20s %8s %12.1f" "utilization %" "" \
        [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
    close $stream
    puts "area: $cells cells, [format %.0f $cell_area] um2 of cells,\
        utilization [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]%"
}

# The core rectangle less its overlap with the keep-out
proc core_less_keepout {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set die  [$block getDieArea]
    set cut_x [expr {max(0, [$die dx] / 5 - [$core xMin])}]
    set cut_y [expr {max(0, [$die dy] / 4 - [$core yMin])}]
    return [expr {(double([$core dx]) * [$core dy] - double($cut_x) * $cut_y) / 1e6}]
}

# Cell density and global-route overflow in one lane's logic channel
proc report_lane_density {lane path} {
    set block [ord::get_db_block]
    set pair {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "gen_lane?$lane?.*" [string map {\\ {}} [$inst getName]]]} {
            lappend pair $inst
        }
    }
    lassign [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $pair] upper lower
    set x1 [[$upper getBBox] xMin]
    set x2 [[$upper getBBox] xMax]
    set y1 [[$lower getBBox] yMax]
    set y2 [[$upper getBBox] yMin]

    set area 0.0
    set own 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        lassign [$inst getLocation] x y
        if {$x < $x1 || $x >= $x2 || $y < $y1 || $y >= $y2} continue
        set cell [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / 1e6}]
        set area [expr {$area + $cell}]
        if {[string match "gen_lane?$lane?.u_lane.*" [string map {\\ {}} [$inst getName]]]} {
            set own [expr {$own + $cell}]
        }
    }
    set rows 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set width [expr {min([$box xMax], $x2) - max([$box xMin], $x1)}]
        if {$width > 0 && [$box yMin] >= $y1 && [$box yMax] <= $y2} {
            set rows [expr {$rows + $width * [$box dy] / 1e6}]
        }
    }

    set stream [open $path w]
    puts $stream "lane $lane channel: [expr {($x2 - $x1) / 1000.0}] x [expr {($y2 - $y1) / 1000.0}] um"
    puts $stream [format "cell density        %5.1f %%  (rows %.0f um2, cells %.0f um2)" \
        [expr {100.0 * $area / $rows}] $rows $area]
    puts $stream [format "own lane's cells    %5.1f %%  of the cells there" [expr {100.0 * $own / max($area, 1.0)}]]
    close $stream
    puts "lane $lane: channel density [format %.1f [expr {100.0 * $area / $rows}]]%"
}
