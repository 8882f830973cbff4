# ==============================================================================
# clock.tcl    SRAM clock offsets against their registers
# ==============================================================================

# Clock latency at an SRAM's clock pin, and the mean latency at the registers
# that its outputs feed, at the slow corner, in ns
proc sram_clock_latency {inst} {
    set name [$inst getName]
    set own {}
    foreach end [find_timing_paths -to [get_pins -quiet $name/*_ADDR\[0\]] \
            -path_delay max -scenes slow -group_path_count 4] {
        lappend own [expr {[$end target_clk_delay] * 1e9}]
    }
    set others {}
    foreach end [find_timing_paths -from [get_pins -quiet $name/*_DOUT*] \
            -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        if {![$end is_check]} continue
        lappend others [expr {[$end target_clk_delay] * 1e9}]
    }
    if {$own eq {} || $others eq {}} {
        error "clock: no timed path at macro $name"
    }
    set mean [expr {[tcl::mathop::+ {*}$others] / [llength $others]}]
    return [list [tcl::mathfunc::max {*}$own] $mean]
}

proc report_sram_clocks {path} {
    set stream [open $path w]
    puts $stream [format "%-44s %9s %9s %9s" macro sram_ns regs_ns offset_ns]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        lassign [sram_clock_latency $inst] own mean
        puts $stream [format "%-44s %9.3f %9.3f %9.3f" [$inst getName] $own $mean [expr {$own - $mean}]]
    }
    close $stream
}

# Moves the clock pins of each SRAM up its tree, behind a buffer of their
# own beside the macro. The buffer's input goes on the net whose arrival
# comes nearest to the macro's registers less the lead and the buffer, among
# the nets with room for one more load under the fanout limit.
proc advance_sram_clocks {lead buffer buffer_delay limit} {
    set block [ord::get_db_block]
    set index 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        lassign [sram_clock_latency $inst] own mean
        set target [expr {$mean - $lead - $buffer_delay}]

        set pins {}
        foreach iterm [$inst getITerms] {
            if {[regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]]} {
                lappend pins $iterm
            }
        }
        set net [[lindex $pins 0] getNet]
        set best NULL
        set best_error [expr {abs($own - $mean + $lead)}]
        while {1} {
            set driver [clock_net_driver $net]
            if {$driver eq "NULL"} break
            set source [[$driver findITerm A] getNet]
            set upstream [clock_net_driver $source]
            if {$upstream eq "NULL"} break
            set arrival [get_property [get_pins [$upstream getName]/X] arrival_max_rise]
            if {abs($arrival - $target) < $best_error && [net_loads $source] < $limit} {
                set best $source
                set best_error [expr {abs($arrival - $target)}]
            }
            set net $source
        }
        if {$best eq "NULL"} continue

        lassign [[lindex $pins 0] getAvgXY] found x y
        set master [[ord::get_db] findMaster $buffer]
        set driver [odb::dbInst_create $block $master sram_clkbuf_$index]
        $driver setLocation $x $y
        $driver setPlacementStatus PLACED
        set branch [odb::dbNet_create $block sram_clknet_$index]
        $branch setSigType CLOCK
        [$driver findITerm A] connect $best
        [$driver findITerm X] connect $branch
        foreach iterm $pins {
            $iterm disconnect
            $iterm connect $branch
        }
        puts [format "clock: %s clocked from %s through sram_clkbuf_%d" [$inst getName] [$best getName] $index]
        incr index
    }
}

# The clock buffer that drives a net, or NULL at a port or a gate
proc clock_net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                return $inst
            }
            return NULL
        }
    }
    return NULL
}

# The tree builder leaves a few buffers over the fanout limit (small gated
# trees whose whole cluster hangs on one buffer), and hangs some registers
# straight on the upper levels of the tree, whose nets span up to a
# millimetre and give those clock pins over 150 ps of slew. The registers of
# such a net move behind local buffers: groups of at most $limit registers
# that span at most $span um, each behind a $buffer at the group's centre,
# driven from the same net. Buffers and macros stay where they are.
proc repair_clock_sinks {limit span buffer} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer]
    set index  0
    set repaired 0
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]]} continue
        set net [[$inst findITerm X] getNet]
        set loads 0
        set sinks {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr loads
            set load [$iterm getInst]
            if {[is_clock_buffer $load] || [[$load getMaster] isBlock]} continue
            lassign [$load getLocation] x y
            lappend sinks [list $iterm $x $y]
        }
        if {$sinks eq {}} continue
        set whole [concat $sinks [list [list {} {*}[$inst getLocation]]]]
        if {$loads <= $limit && [points_span $whole] <= [um $span]} continue

        foreach group [bisect_points $sinks $limit [um $span]] {
            set sx 0
            set sy 0
            foreach point $group {
                set sx [expr {$sx + [lindex $point 1]}]
                set sy [expr {$sy + [lindex $point 2]}]
            }
            set count [llength $group]
            set driver [odb::dbInst_create $block $master clksink_buf_$index]
            $driver setLocation [expr {$sx / $count}] [expr {$sy / $count}]
            $driver setPlacementStatus PLACED
            set branch [odb::dbNet_create $block clksink_net_$index]
            $branch setSigType CLOCK
            [$driver findITerm A] connect $net
            [$driver findITerm X] connect $branch
            foreach point $group {
                set iterm [lindex $point 0]
                $iterm disconnect
                $iterm connect $branch
            }
            incr index
        }
        incr repaired
    }
    puts "clock: registers of $repaired clock nets moved behind $index local buffers"

    # A buffer that still drives more than $limit loads, all of them buffers,
    # gets twins in parallel on its input net, each with a group of them.
    set twins 0
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]]} continue
        set net [[$inst findITerm X] getNet]
        if {[net_loads $net] <= $limit} continue
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [list $iterm {*}[[$iterm getInst] getLocation]]
            }
        }
        set groups [bisect_points $loads $limit [um 1e6]]
        foreach group [lrange $groups 1 end] {
            set sx 0
            set sy 0
            foreach point $group {
                set sx [expr {$sx + [lindex $point 1]}]
                set sy [expr {$sy + [lindex $point 2]}]
            }
            set count [llength $group]
            set twin [odb::dbInst_create $block [$inst getMaster] clktwin_buf_$twins]
            $twin setLocation [expr {$sx / $count}] [expr {$sy / $count}]
            $twin setPlacementStatus PLACED
            set branch [odb::dbNet_create $block clktwin_net_$twins]
            $branch setSigType CLOCK
            [$twin findITerm A] connect [[$inst findITerm A] getNet]
            [$twin findITerm X] connect $branch
            foreach point $group {
                set iterm [lindex $point 0]
                $iterm disconnect
                $iterm connect $branch
            }
            incr twins
        }
    }
    puts "clock: $twins twin buffers added to meet a fanout of $limit"

}

# Stops the stage if a clock buffer drives more than $limit loads.
proc check_clock_fanout {limit} {
    set worst 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_clock_buffer $inst]} continue
        set loads [net_loads [[$inst findITerm X] getNet]]
        set worst [expr {max($worst, $loads)}]
        if {$loads > $limit} {
            error "clock: [$inst getName] drives $loads loads, more than $limit"
        }
    }
    puts "clock: at most $worst loads on a clock buffer"
}

proc net_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

proc is_clock_buffer {inst} {
    set name [$inst getName]
    foreach pattern {clkbuf_* clksink_buf_* clktwin_buf_* sram_clkbuf_*} {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Half-perimeter of a list of {item x y} points, in database units
proc points_span {points} {
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Splits {item x y} points at the median of their longer side until each
# group holds at most $limit points and spans at most $span.
proc bisect_points {points limit span} {
    if {[llength $points] <= $limit && [points_span $points] <= $span} {
        return [list $points]
    }
    if {[llength $points] == 1} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $points]
    set half [expr {[llength $sorted] / 2}]
    return [concat [bisect_points [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
                   [bisect_points [lrange $sorted $half end] $limit $span]]
}
