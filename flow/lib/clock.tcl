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
proc port_registers {inputs outputs} {
    set registers [dict create]
    foreach end [find_timing_paths -from [get_ports $inputs] -path_delay max -scenes slow \
            -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        if {![$end is_check]} continue
        set inst [sta::sta_to_db_inst [[$end pin] instance]]
        dict set registers [$inst getName] $inst
    }
    foreach end [find_timing_paths -to [get_ports $outputs] -path_delay max -scenes slow \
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
