# ==============================================================================
# clock.tcl    SRAM clock offsets, clock branches, reset and fanout buffers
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

# Clock pins of an SRAM by port, the functional pin first:
# {A {A_CLK A_BIST_CLK} B {B_CLK B_BIST_CLK}}
proc sram_port_pins {inst} {
    set ports [dict create]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "CLOCK"} continue
        set name [$mterm getName]
        if {![regexp {^([A-Z]+)_} $name -> port]} {
            error "clock: clock pin $name of [$inst getName] names no port"
        }
        if {$name eq "${port}_CLK" && [dict exists $ports $port]} {
            dict set ports $port [linsert [dict get $ports $port] 0 $iterm]
        } else {
            dict lappend ports $port $iterm
        }
    }
    dict for {port pins} $ports {
        if {[[[lindex $pins 0] getMTerm] getName] ne "${port}_CLK"} {
            error "clock: port $port of [$inst getName] has no pin ${port}_CLK"
        }
    }
    return $ports
}

# Rising clock arrival at a pin by scene in ns, {scene {min early max late}}.
# Only the timer's tag of a path names its scene.
proc clock_arrivals {pin} {
    sta::worst_slack_cmd max
    set found [dict create]
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] -> scene]} continue
            set time [expr {[$path arrival] * 1e9}]
            if {[dict exists $found $scene $side]} {
                set time [tcl::mathfunc::$side $time [dict get $found $scene $side]]
            }
            dict set found $scene $side $time
        }
        $paths finish
    }
    return $found
}

proc iterm_pin {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# A net held at a constant: driven by a tie cell, or by nothing
proc tied_net {net} {
    if {$net eq "NULL"} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]
        }
    }
    return [expr {[llength [$net getBTerms]] == 0}]
}

# Both clock pins of every SRAM port at the slow corner. Returns the pins
# more than $apart ns from their functional pin, early or late, and the
# pins without an arrival, tied or not, since every clock pin is driven.
proc report_sram_clocks {path apart} {
    set faults {}
    set stream [open $path w]
    puts $stream [format "%-50s %-11s %9s %9s %9s %9s" macro pin clock_ns apart_ns regs_ns lead_ns]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set macro [$inst getName]
        lassign [sram_clock_latency $inst] own mean
        dict for {port pins} [sram_port_pins $inst] {
            set reference {}
            foreach iterm $pins {
                set pin [[$iterm getMTerm] getName]
                set arrivals [clock_arrivals [iterm_pin $iterm]]
                if {![dict exists $arrivals slow]} {
                    set state [expr {[tied_net [$iterm getNet]] ? "tied" : "none"}]
                    puts $stream [format "%-50s %-11s %9s" $macro $pin $state]
                    lappend faults "$macro/$pin has no clock ($state)"
                    continue
                }
                set arrival [dict get $arrivals slow]
                if {$pin eq "${port}_CLK"} {
                    set reference $arrival
                    puts $stream [format "%-50s %-11s %9.3f %9s %9.3f %9.3f" $macro $pin \
                        [dict get $arrival max] - $mean [expr {$own - $mean}]]
                    continue
                }
                if {$reference eq {}} {
                    puts $stream [format "%-50s %-11s %9.3f %9s" $macro $pin [dict get $arrival max] -]
                    continue
                }
                set distance 0.0
                foreach side {min max} {
                    set offset [expr {[dict get $arrival $side] - [dict get $reference $side]}]
                    if {abs($offset) > abs($distance)} {
                        set distance $offset
                    }
                }
                puts $stream [format "%-50s %-11s %9.3f %9.3f" $macro $pin [dict get $arrival max] $distance]
                if {abs($distance) > $apart} {
                    lappend faults [format "%s/%s %.3f ns from %s_CLK" $macro $pin $distance $port]
                }
            }
        }
    }
    close $stream
    return $faults
}

# Moves the clock pins of each SRAM up its tree, behind a buffer of their
# own beside the macro. Every clock pin under the same clock root as its
# port's functional pin moves with it, so that both pins of a port arrive
# together. The buffer's input goes on the net whose arrival comes nearest
# to the macro's registers less the lead and the buffer, among the nets
# with room for one more load under the fanout limit.
proc advance_sram_clocks {lead buffer buffer_delay limit} {
    set block [ord::get_db_block]
    set index 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        lassign [sram_clock_latency $inst] own mean
        set target [expr {$mean - $lead - $buffer_delay}]

        set pins {}
        dict for {port port_pins} [sram_port_pins $inst] {
            set root [clock_root [[lindex $port_pins 0] getNet]]
            foreach iterm $port_pins {
                if {[clock_root [$iterm getNet]] eq $root} {
                    lappend pins $iterm
                }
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
        set left {}
        foreach iterm $pins {
            set old [$iterm getNet]
            $iterm disconnect
            $iterm connect $branch
            if {$old ni $left} {
                lappend left $old
            }
        }
        foreach old $left {
            remove_idle_clock_buffers $old
        }
        puts [format "clock: %s, %d clock pins, clocked from %s through sram_clkbuf_%d" \
            [$inst getName] [llength $pins] [$best getName] $index]
        incr index
    }
}

# Takes out the tree buffers that a move left without loads, from $net up.
proc remove_idle_clock_buffers {net} {
    while {[net_loads $net] == 0} {
        set driver [clock_net_driver $net]
        if {$driver eq "NULL" || ![is_tree_cell $driver]} break
        set source [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $source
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
            if {[is_tree_cell $load] || [[$load getMaster] isBlock]} continue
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
        if {![is_tree_cell $inst]} continue
        set net [output_net $inst]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        set loads [net_loads $net]
        set worst [expr {max($worst, $loads)}]
        if {$loads > $limit} {
            error "clock: [$inst getName] drives $loads loads, more than $limit"
        }
    }
    puts "clock: at most $worst loads on a clock buffer"
}

# The net on an instance's output, or NULL
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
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

# A buffer or inverter found on a clock net is part of the tree, not a sink:
# the tree builder's own long-wire repair leaves buffers named wire*, and
# taking one of those for a register hangs a whole branch behind one more
# buffer (run 029: 0.2 ns more latency at the ports' band_done register).
proc is_tree_cell {inst} {
    if {[is_clock_buffer $inst]} {
        return 1
    }
    return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

proc is_clock_buffer {inst} {
    set name [$inst getName]
    foreach pattern {clkbuf_* clksink_buf_* clktwin_buf_* sram_clkbuf_* portclk_buf_*} {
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

# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------

# The registers that the clock's port budgets reach: endpoints of paths from
# $inputs and startpoints of paths to $outputs, at the slow corner
proc port_registers {inputs outputs {scene slow}} {
    set registers [dict create]
    foreach end [find_timing_paths -from [get_ports $inputs] -path_delay max -scenes $scene \
            -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        if {![$end is_check]} continue
        set inst [sta::sta_to_db_inst [[$end pin] instance]]
        dict set registers [$inst getName] $inst
    }
    foreach end [find_timing_paths -to [get_ports $outputs] -path_delay max -scenes $scene \
            -group_path_count 100000 -endpoint_path_count 1000] {
        set start [get_property $end startpoint]
        if {[get_property $start is_port]} continue
        set inst [sta::sta_to_db_inst [$start instance]]
        dict set registers [$inst getName] $inst
    }
    return [dict values $registers]
}

# Clock arrival at an instance's clock pin at the slow corner, in ns
proc clock_pin_arrival {iterm} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    return [get_property $pin arrival_max_rise]
}

# The first driver up a clock net that is not a buffer: a clock gate's
# output, an inverter or a port. Registers behind the same root see the same
# clock, gated or not.
proc clock_root {net} {
    while {1} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return "port:[$net getName]"
        }
        set inst [$driver getInst]
        if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
            return "pin:[$inst getName]/[[$driver getMTerm] getName]"
        }
        set net [[$inst findITerm A] getNet]
    }
}

# The clock pin of a register
proc register_clock_iterm {inst} {
    return [$inst findITerm CLK]
}

# Mean clock arrival over the loads of a net, in ns
proc net_load_arrival {net} {
    set sum 0
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set sum [expr {$sum + [clock_pin_arrival $iterm]}]
        incr count
    }
    return [expr {$count ? $sum / $count : 0}]
}

# Port registers' clock arrival midway between early and late, as sign-off
# takes it, at one scene: {mean largest register}, the largest distance from
# the mean in ns
proc port_skew {registers scene} {
    set arrivals {}
    foreach inst $registers {
        set found [clock_arrivals [iterm_pin [register_clock_iterm $inst]]]
        if {![dict exists $found $scene]} {
            error "clock: no clock arrives at port register [$inst getName] at $scene"
        }
        set early [dict get $found $scene min]
        set late  [dict get $found $scene max]
        lappend arrivals [list [$inst getName] [expr {($early + $late) / 2}]]
    }
    set values [lmap item $arrivals {lindex $item 1}]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set largest 0.0
    set worst {}
    foreach item $arrivals {
        lassign $item name value
        if {abs($value - $mean) > $largest} {
            set largest [expr {abs($value - $mean)}]
            set worst $name
        }
    }
    return [list $mean $largest $worst]
}

proc report_port_skew {inputs outputs scenes path} {
    set registers [port_registers $inputs $outputs]
    set stream [open $path a]
    puts $stream [format "\nport skew on placement estimates, %d registers" [llength $registers]]
    puts $stream [format "%-6s %9s %10s  %s" scene mean_ns largest_ns register]
    foreach scene $scenes {
        lassign [port_skew $registers $scene] mean largest worst
        puts $stream [format "%-6s %9.3f %10.3f  %s" $scene $mean $largest $worst]
        puts [format "clock: port skew at %s %.3f ns, %s" $scene $largest $worst]
    }
    close $stream
}

# The merger's ungated port registers lie far from every branch of the
# register tree (run 031: 850 um). They get a branch of their own, hung on
# the latest net up their tree path from which stages $spacing um apart
# still reach them by the other port registers' mean arrival. Its stage
# count and last buffer follow the timed result.
proc plan_port_branch {inputs outputs unit spine leaves stage_delay spacing window limit path} {
    set own {}
    set others {}
    foreach inst [port_registers $inputs $outputs] {
        set iterm [register_clock_iterm $inst]
        set name [string map {\\ {}} [$inst getName]]
        if {[string match $unit.* $name] && [string match port:* [clock_root [$iterm getNet]]]} {
            lappend own $iterm
        } else {
            lappend others [clock_pin_arrival $iterm]
        }
    }
    if {$own eq {} || $others eq {}} {
        error "clock: no ungated port registers in $unit"
    }
    if {[llength $own] > $limit} {
        error "clock: $unit has [llength $own] ungated port registers, more than one leaf of $limit"
    }
    set target [expr {[tcl::mathop::+ {*}$others] / [llength $others]}]
    set before [port_branch_arrival $own]
    set cx 0
    set cy 0
    foreach iterm $own {
        lassign [[$iterm getInst] getLocation] x y
        incr cx $x
        incr cy $y
    }
    set cx [expr {$cx / [llength $own]}]
    set cy [expr {$cy / [llength $own]}]

    set stream [open $path w]
    puts $stream [format "%d ungated port registers in %s at (%.0f, %.0f) um, mean clock arrival %.3f ns" \
        [llength $own] $unit [expr {$cx / 1000.0}] [expr {$cy / 1000.0}] $before]
    puts $stream [format "other port registers: mean clock arrival %.3f ns at the slow corner" $target]

    # Nets up the registers' tree path, nearest first
    set taps {}
    set net [[lindex $own 0] getNet]
    while {1} {
        set driver [clock_net_driver $net]
        if {$driver eq "NULL"} break
        set source [[$driver findITerm A] getNet]
        set upstream [clock_net_driver $source]
        if {$upstream eq "NULL"} break
        lappend taps [list $source [clock_pin_arrival [$upstream findITerm X]] {*}[$upstream getLocation]]
        set net $source
    }

    set chosen {}
    foreach tap $taps {
        lassign $tap net arrival tx ty
        if {[net_loads $net] >= $limit} continue
        set least [expr {max(1, int(ceil((abs($tx - $cx) + abs($ty - $cy)) / double([um $spacing]))))}]
        if {$arrival + $least * $stage_delay <= $target + $window} {
            set count [expr {max($least, round(($target - $arrival) / $stage_delay))}]
            set chosen [list $net $arrival $tx $ty $least $count]
            break
        }
    }
    if {$chosen eq {}} {
        close $stream
        error "clock: no net up the tree of the ungated port registers in $unit reaches them by $target ns"
    }
    lassign $chosen tap arrival tx ty least count
    puts $stream [format "tap %s at (%.0f, %.0f) um, %.3f ns, at least %d stages" [$tap getName] \
        [expr {$tx / 1000.0}] [expr {$ty / 1000.0}] $arrival $least]

    set left {}
    foreach iterm $own {
        if {[$iterm getNet] ni $left} {
            lappend left [$iterm getNet]
        }
    }
    set leaf [lindex $leaves end]
    set branch [port_branch $tap $tx $ty $cx $cy $count $spine $leaf $own]
    foreach old $left {
        remove_idle_clock_buffers $old
    }

    # Stage count, then the last buffer's size
    foreach round {1 2 3} {
        estimate_parasitics -placement
        set error [expr {[port_branch_arrival $own] - $target}]
        puts $stream [format "round %d: %d stages, registers %+.3f ns from the mean" $round $count $error]
        set change [expr {round($error / $stage_delay)}]
        if {abs($error) <= $window || $change == 0 || $count - $change < $least || $round == 3} break
        set count [expr {$count - $change}]
        remove_port_branch $branch $own
        set branch [port_branch $tap $tx $ty $cx $cy $count $spine $leaf $own]
    }
    set last [lindex $branch end]
    set best [list [expr {abs($error)}] [[$last getMaster] getName]]
    foreach master $leaves {
        if {$master eq [[$last getMaster] getName]} continue
        $last swapMaster [[ord::get_db] findMaster $master]
        estimate_parasitics -placement
        set error [expr {[port_branch_arrival $own] - $target}]
        puts $stream [format "last buffer %s: registers %+.3f ns from the mean" $master $error]
        if {abs($error) < [lindex $best 0]} {
            set best [list [expr {abs($error)}] $master]
        }
    }
    $last swapMaster [[ord::get_db] findMaster [lindex $best 1]]
    estimate_parasitics -placement
    set after [port_branch_arrival $own]
    puts $stream [format "branch: %d stages from %s, last buffer %s; registers at %.3f ns, %+.3f ns from the mean" \
        $count [$tap getName] [lindex $best 1] $after [expr {$after - $target}]]
    close $stream
    puts [format "clock: %s's ungated port registers on a branch of %d stages, %+.3f ns from the mean" \
        $unit $count [expr {$after - $target}]]
}

proc port_branch_arrival {iterms} {
    set sum 0.0
    foreach iterm $iterms {
        set sum [expr {$sum + [clock_pin_arrival $iterm]}]
    }
    return [expr {$sum / [llength $iterms]}]
}

# $count buffers evenly from ($x0, $y0) to ($x1, $y1), the first on $tap,
# the last driving $registers
proc port_branch {tap x0 y0 x1 y1 count spine leaf registers} {
    set block [ord::get_db_block]
    set source $tap
    set stages {}
    for {set i 1} {$i <= $count} {incr i} {
        set x [expr {round($x0 + ($x1 - $x0) * double($i) / $count)}]
        set y [expr {round($y0 + ($y1 - $y0) * double($i) / $count)}]
        lassign [clear_of_macros $x $y] x y
        set master [[ord::get_db] findMaster [expr {$i == $count ? $leaf : $spine}]]
        set index [incr ::port_clock_stages]
        set stage [odb::dbInst_create $block $master portclk_buf_$index]
        $stage setLocation $x $y
        $stage setPlacementStatus PLACED
        set out [odb::dbNet_create $block portclk_net_$index]
        $out setSigType CLOCK
        [$stage findITerm A] connect $source
        [$stage findITerm X] connect $out
        lappend stages $stage
        set source $out
    }
    foreach iterm $registers {
        $iterm disconnect
        $iterm connect $source
    }
    return $stages
}

proc remove_port_branch {stages registers} {
    foreach iterm $registers {
        $iterm disconnect
    }
    foreach stage $stages {
        set out [[$stage findITerm X] getNet]
        odb::dbInst_destroy $stage
        odb::dbNet_destroy $out
    }
}

# A point inside a macro moved out to the macro's nearest side
proc clear_of_macros {x y} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {$x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax]} continue
        set sides [list [list [expr {$x - [$box xMin]}] [$box xMin] $y] \
                        [list [expr {[$box xMax] - $x}] [$box xMax] $y] \
                        [list [expr {$y - [$box yMin]}] $x [$box yMin]] \
                        [list [expr {[$box yMax] - $y}] $x [$box yMax]]]
        lassign [lindex [lsort -integer -index 0 $sides] 0] distance x y
    }
    return [list $x $y]
}

# The port budgets count from the mean clock arrival at the port registers,
# and sign-off holds each of them within a bar of that mean. The tree builder
# balances all sinks alike, so a few port registers land on a branch far
# from them (run 030: band_done 0.56 ns after the mean at the slow corner).
# A port register whose arrival lies more than $window ns from the mean
# moves, with no buffer added, to whichever of these brings it nearest:
#  - a leaf net with room under $limit loads, driven within $reach um of it,
#    whose registers' arrival comes nearer to the mean;
#  - for its whole leaf buffer, an earlier or later clock net with room,
#    driven within $reach um of that buffer, whose loads' arrival is the
#    buffer's input arrival shifted by the register's offset.
#  - failing both, for a late register's leaf buffer, the latest earlier
#    net with room within $reach um, through a chain of $stage_buffer cells
#    of about $stage_delay ns each, whose length is set from the timed
#    result (run 031: the merger's ungated registers lie 850 um from their
#    branch of the register tree, and the macro tree passes beside them).
# Each move stays under the register's clock root (same gate or port, so
# no gating changes), and is made only if it gains $gain ns or more.
proc balance_port_registers {inputs outputs window reach limit gain stage_buffer stage_delay path} {
    set block [ord::get_db_block]
    set registers [port_registers $inputs $outputs]
    if {$registers eq {}} {
        error "clock: no port registers found"
    }
    set arrivals [dict create]
    foreach inst $registers {
        set iterm [register_clock_iterm $inst]
        if {$iterm eq "NULL"} {
            error "clock: port register [$inst getName] has no clock pin"
        }
        dict set arrivals [$inst getName] [clock_pin_arrival $iterm]
    }
    set values [dict values $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]

    # Clock nets driven by tree cells: {net arrival loads x y root leaf}
    set nets {}
    foreach inst [$block getInsts] {
        if {![is_tree_cell $inst]} continue
        set net [output_net $inst]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        set loads [net_loads $net]
        if {$loads == 0} continue
        set leaf 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[is_tree_cell $load] || [[$load getMaster] isBlock]} {
                set leaf 0
            }
        }
        lappend nets [list $net [net_load_arrival $net] $loads {*}[$inst getLocation] \
            [clock_root $net] $leaf]
    }

    set stream [open $path w]
    puts $stream [format "port registers: %d, mean clock arrival %.3f ns at the slow corner" \
        [llength $registers] $mean]
    puts $stream [format "%-48s %9s %9s  %s" register before_ns expect_ns move]
    set moved 0
    set worst_after 0
    set done [dict create]
    foreach name [lsort [dict keys $arrivals]] {
        set arrival [dict get $arrivals $name]
        set offset [expr {$arrival - $mean}]
        if {abs($offset) <= $window || [dict exists $done $name]} {
            if {![dict exists $done $name]} {
                set worst_after [expr {max($worst_after, abs($offset))}]
            }
            continue
        }
        set inst [$block findInst $name]
        set iterm [register_clock_iterm $inst]
        set own_net [$iterm getNet]
        set root [clock_root $own_net]
        lassign [$inst getLocation] x y

        # A leaf net for the register alone
        set best {}
        set best_error [expr {abs($offset) - $gain}]
        foreach candidate $nets {
            lassign $candidate net net_arrival loads dx dy net_root leaf
            if {!$leaf || $net eq $own_net || $net_root ne $root || $loads >= $limit} continue
            if {abs($dx - $x) + abs($dy - $y) > [um $reach]} continue
            set error [expr {abs($net_arrival - $mean)}]
            if {$error < $best_error} {
                set best [list register $candidate]
                set best_error $error
            }
        }

        # Or its leaf buffer, onto another net
        set driver [clock_net_driver $own_net]
        if {$driver ne "NULL"} {
            set input [$driver findITerm A]
            set input_net [$input getNet]
            set input_arrival [clock_pin_arrival $input]
            set target [expr {$input_arrival - $offset}]
            lassign [$driver getLocation] bx by
            foreach candidate $nets {
                lassign $candidate net net_arrival loads dx dy net_root leaf
                if {$net eq $input_net || $net eq $own_net || $net_root ne $root || $loads >= $limit} continue
                # Only nets ahead of the buffer's input in time can't lie
                # downstream of it
                if {$net_arrival >= $input_arrival} continue
                if {abs($dx - $bx) + abs($dy - $by) > [um $reach]} continue
                set error [expr {abs($net_arrival - $target)}]
                if {$error < $best_error} {
                    set best [list buffer $candidate]
                    set best_error $error
                }
            }
        }

        # Or its leaf buffer, onto an earlier net nearby through a chain of
        # buffers that makes up the difference
        if {$best eq {} && $offset > 0 && $driver ne "NULL"} {
            set early {}
            foreach candidate $nets {
                lassign $candidate net net_arrival loads dx dy net_root leaf
                if {$net eq $input_net || $net eq $own_net || $net_root ne $root || $loads >= $limit} continue
                if {$net_arrival >= $target - $stage_delay} continue
                if {abs($dx - $bx) + abs($dy - $by) > [um $reach]} continue
                if {$early eq {} || $net_arrival > [lindex $early 1]} {
                    set early $candidate
                }
            }
            if {$early ne {}} {
                set count [expr {max(1, round(($target - [lindex $early 1]) / $stage_delay))}]
                set best [list chain $early $count]
                set best_error [expr {abs($target - [lindex $early 1] - $count * $stage_delay)}]
            }
        }

        if {$best eq {}} {
            puts $stream [format "%-48s %9.3f %9s  none within %g um gains %g ns" \
                $name $arrival - $reach $gain]
            set worst_after [expr {max($worst_after, abs($offset))}]
            continue
        }
        lassign $best kind candidate
        set net [lindex $candidate 0]
        set index [lsearch -exact -index 0 $nets $net]
        lset nets $index 2 [expr {[lindex $candidate 2] + 1}]
        if {$kind eq "register"} {
            $iterm disconnect
            $iterm connect $net
            puts $stream [format "%-48s %9.3f %9.3f  register onto %s" \
                $name $arrival [expr {$mean + $best_error}] [$net getName]]
            dict set done $name 1
        } elseif {$kind eq "chain"} {
            set count [lindex $best 2]
            set chain [port_clock_chain $driver $net $count $stage_buffer]
            foreach round {1 2 3} {
                estimate_parasitics -placement
                set error [expr {[clock_pin_arrival $iterm] - $mean}]
                set change [expr {round($error / $stage_delay)}]
                if {abs($error) <= $window / 2 || $change == 0 || $count - $change < 1} break
                set count [expr {$count - $change}]
                remove_port_clock_chain $driver $chain $net
                set chain [port_clock_chain $driver $net $count $stage_buffer]
            }
            set best_error [expr {abs($error)}]
            puts $stream [format "%-48s %9.3f %9.3f  leaf buffer %s onto %s through %d %s" \
                $name $arrival [expr {$mean + $error}] [$driver getName] [$net getName] $count $stage_buffer]
            foreach load [$own_net getITerms] {
                if {[$load isInputSignal]} {
                    dict set done [[$load getInst] getName] 1
                }
            }
        } else {
            $input disconnect
            $input connect $net
            puts $stream [format "%-48s %9.3f %9.3f  leaf buffer %s onto %s" \
                $name $arrival [expr {$mean + $best_error}] [$driver getName] [$net getName]]
            foreach load [$own_net getITerms] {
                if {[$load isInputSignal]} {
                    dict set done [[$load getInst] getName] 1
                }
            }
        }
        set worst_after [expr {max($worst_after, $best_error)}]
        incr moved
    }
    puts $stream [format "moves: %d; largest distance from the mean expected after: %.3f ns" \
        $moved $worst_after]

    # The arrivals as timed after the moves
    estimate_parasitics -placement
    set after [lmap inst $registers {clock_pin_arrival [register_clock_iterm $inst]}]
    set mean_after [expr {[tcl::mathop::+ {*}$after] / [llength $after]}]
    set spread [tcl::mathfunc::max {*}[lmap value $after {expr {abs($value - $mean_after)}}]]
    puts $stream [format "after: mean %.3f ns, largest distance from it %.3f ns" $mean_after $spread]
    close $stream
    puts [format "clock: %d moves for %d port registers, mean clock arrival %.3f ns" \
        $moved [llength $registers] $mean]
}

# A chain of $count buffers beside $leaf, from $net to the leaf's input
set ::port_clock_stages 0
proc port_clock_chain {leaf net count buffer} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer]
    lassign [$leaf getLocation] x y
    set chain {}
    set source $net
    for {set i 0} {$i < $count} {incr i} {
        set index [incr ::port_clock_stages]
        set stage [odb::dbInst_create $block $master portclk_buf_$index]
        $stage setLocation $x $y
        $stage setPlacementStatus PLACED
        set out [odb::dbNet_create $block portclk_net_$index]
        $out setSigType CLOCK
        [$stage findITerm A] connect $source
        [$stage findITerm X] connect $out
        lappend chain $stage
        set source $out
    }
    set input [$leaf findITerm A]
    $input disconnect
    $input connect $source
    return $chain
}

proc remove_port_clock_chain {leaf chain net} {
    set input [$leaf findITerm A]
    $input disconnect
    foreach stage $chain {
        set out [[$stage findITerm X] getNet]
        odb::dbInst_destroy $stage
        odb::dbNet_destroy $out
    }
    $input connect $net
}

# ------------------------------------------------------------------------------
# Reset distribution
# ------------------------------------------------------------------------------

# The buffers that repair_design strings from a reset synchronizer (or the
# reset inputs) to the registers' RESET_B pins: every buffer reached
# upstream from a RESET_B pin through buffers alone.
proc reset_buffers {} {
    set block [ord::get_db_block]
    set nets [dict create]
    foreach inst [$block getInsts] {
        set iterm [$inst findITerm RESET_B]
        if {$iterm eq "NULL" || [$inst isBlock]} {
            continue
        }
        set net [$iterm getNet]
        if {$net ne "NULL" && ![tied_net $net]} {
            dict set nets [$net getName] $net
        }
    }
    set buffers [dict create]
    set queue [dict values $nets]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]]} {
                continue
            }
            set name [$inst getName]
            if {[dict exists $buffers $name]} {
                continue
            }
            dict set buffers $name $inst
            set input [[$inst findITerm A] getNet]
            if {$input ne "NULL"} {
                lappend queue $input
            }
        }
    }
    return [dict values $buffers]
}

# Reset buffers from placement are mostly sg13g2_buf_1, which the placement
# estimate times well on short nets and badly on long ones: extracted after
# detailed routing, one of 0.425 pF took 1.97 ns, and the recovery paths into
# the farthest lane missed by 0.81 ns (run 041's route). Each reset buffer
# is made at least $near_cell, and $far_cell where its net's pins span more
# than $far_span um (half-perimeter); no buffer is made smaller.
proc size_reset_buffers {near_cell far_cell far_span path} {
    set db      [ord::get_db]
    set block   [ord::get_db_block]
    set far_dbu [expr {round($far_span * [$block getDbUnitsPerMicron])}]
    set resized [dict create]
    set buffers [reset_buffers]
    foreach inst $buffers {
        set master [[$inst getMaster] getName]
        set points {}
        set net [output_net $inst]
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                lassign [$iterm getAvgXY] found x y
                if {$found} {
                    lappend points [list $iterm $x $y]
                }
            }
        }
        set far [expr {[llength $points] > 1 && [points_span $points] > $far_dbu}]
        set target [expr {$far ? $far_cell : $near_cell}]
        regexp {_([0-9]+)$} $master -> have
        regexp {_([0-9]+)$} $target -> want
        if {$have < $want} {
            $inst swapMaster [$db findMaster $target]
            dict incr resized "$master -> $target"
        }
    }
    set out [open $path w]
    puts $out "reset buffers: [llength $buffers]"
    dict for {change count} $resized {
        puts $out [format "  %-36s %5d" $change $count]
    }
    close $out
    set count [tcl::mathop::+ 0 {*}[dict values $resized]]
    puts "reset: [llength $buffers] reset buffers, $count resized"
}

# ------------------------------------------------------------------------------
# Fanout
# ------------------------------------------------------------------------------

# Loads of a net as STA counts them: input pins and output ports, antenna
# diodes aside
proc net_fanout_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} continue
        lappend loads $iterm
    }
    return $loads
}

# repair_design left nets over Liberty's fanout limit of 8 in the APB
# slave (u_apb.g48_ with 10 loads, from placement to the final layout of
# run 047). Each signal net still over the limit has its loads split by
# place into groups of at most $limit, each behind a buffer of its own.
proc split_fanout_nets {limit buffer path} {
    set block [ord::get_db_block]
    set lines {}
    set index 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
        set loads [net_fanout_loads $net]
        set ports [llength [$net getBTerms]]
        if {[llength $loads] + $ports <= $limit} continue
        if {$ports > 0} {
            error "fanout: [$net getName] has [llength $loads] loads and a port"
        }
        set points {}
        foreach iterm $loads {
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                error "fanout: a load of [$net getName] has no place"
            }
            lappend points [list $iterm $x $y]
        }
        set groups [bisect_points $points $limit [expr {1 << 30}]]
        if {[llength $groups] > $limit} {
            error "fanout: [$net getName] needs [llength $groups] buffers"
        }
        set name [$net getName]
        foreach group $groups {
            set pins [lmap point $group {iterm_pin [lindex $point 0]}]
            insert_buffer -buffer_cell $buffer -load_pins $pins \
                -buffer_name fanout_split_$index -net_name fanout_split_net_$index
            incr index
        }
        lappend lines [format "%-48s %3d loads, %d buffers" $name [llength $loads] [llength $groups]]
    }
    set out [open $path w]
    puts $out "nets over a fanout of $limit: [llength $lines]"
    foreach line $lines {
        puts $out "  $line"
    }
    close $out
    puts "fanout: [llength $lines] nets over $limit split, $index buffers"
}
