# ==============================================================================
# scan.tcl    Scan flop swap, port gating and chain stitching
# ==============================================================================

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------

# Replaces every plain flop by its mux-D twin under the same name, with the
# scan enable on SCE. OpenROAD's scan_replace crashes once the grid is built,
# and swapMaster refuses masters with more pins, so each flop is rebuilt.
proc scan_swap_flops {plain_master scan_master enable_port} {
    set block [ord::get_db_block]
    set scan [[ord::get_db] findMaster $scan_master]
    set enable [[$block findBTerm $enable_port] getNet]

    set flops {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $plain_master} {
            lappend flops $inst
        }
    }

    foreach inst $flops {
        set name [$inst getName]
        set nets {}
        foreach pin {CLK D RESET_B Q} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set twin [odb::dbInst_create $block $scan $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$twin findITerm $pin] connect $net
            }
        }
        [$twin findITerm SCE] connect $enable
    }
    return [llength $flops]
}

# ------------------------------------------------------------------------------
# Clock domains
# ------------------------------------------------------------------------------

# The clock port behind a clock pin, through buffers, inverters and gates.
proc scan_clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [[lindex $ports 0] getName]
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    error "scan: no clock port found behind [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# ------------------------------------------------------------------------------
# Ordering
# ------------------------------------------------------------------------------

# Orders flops in columns of about column_width, down the first column and up
# the next, with an even column count so that a chain starts and ends at the
# north edge, where its ports are.
proc scan_serpentine {flops column_width} {
    set placed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        lappend placed [list $inst $x $y]
    }
    set placed [lsort -integer -index 1 $placed]
    set left  [lindex $placed 0 1]
    set right [lindex $placed end 1]
    set columns [expr {max(2, 2 * round(($right - $left) / (2.0 * [um $column_width])))}]
    set per_column [expr {int(ceil([llength $placed] / double($columns)))}]

    set order {}
    for {set column 0} {$column < $columns} {incr column} {
        set members [lrange $placed [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]
        set direction [expr {$column % 2 ? "-increasing" : "-decreasing"}]
        foreach member [lsort -integer $direction -index 2 $members] {
            lappend order [lindex $member 0]
        }
    }
    return $order
}

# Splits flops into count chains by x, each a serpentine of its own stripe.
proc scan_split {flops count column_width} {
    set placed {}
    foreach inst $flops {
        lappend placed [list $inst [lindex [$inst getLocation] 0]]
    }
    set placed [lsort -integer -index 1 $placed]
    set per_chain [expr {int(ceil([llength $placed] / double($count)))}]
    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set members {}
        foreach member [lrange $placed [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]] {
            lappend members [lindex $member 0]
        }
        lappend chains [scan_serpentine $members $column_width]
    }
    return $chains
}

# A chain must not end on a synchronizer's first stage, whose output would
# then reach scan_out.
proc scan_keep_off_end {chain first_stage_pattern} {
    for {set index [expr {[llength $chain] - 1}]} {$index > 0} {incr index -1} {
        if {![string match $first_stage_pattern [[lindex $chain $index] getName]]} {
            break
        }
    }
    set last [lindex $chain $index]
    set chain [lreplace $chain $index $index]
    return [linsert $chain end $last]
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

proc scan_net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# An AND gate with the scan enable, placed at the port it serves.
proc scan_port_gate {name port_net enable_net port} {
    set block [ord::get_db_block]
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_gate] $name]
    [$gate findITerm A] connect $port_net
    [$gate findITerm B] connect $enable_net
    set box [$port getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [um 20])}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [um 20])}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    return $gate
}

# Frees the net of a scan output from the constant that drives it in the
# RTL: a tie cell, or a buffer that synthesis put after one.
proc scan_output_net {port index} {
    set block [ord::get_db_block]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_out_$index"]
        $port connect $net
        return $net
    }
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 1} {
        $port disconnect
        set net [odb::dbNet_create $block "scan_out_$index"]
        $port connect $net
        return $net
    }
    set driver [[lindex [$net getITerms] 0] getInst]
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_buf* $master]} {
        set input [[$driver findITerm A] getNet]
        set tie ""
        foreach term [$input getITerms] {
            if {[$term isOutputSignal]} {
                set tie [$term getInst]
            }
        }
        if {$tie eq "" || ![string match sg13g2_tie* [[$tie getMaster] getName]]} {
            error "scan: [$port getName] is driven by [$driver getName], not by a constant"
        }
        odb::dbInst_destroy $driver
        if {[llength [$input getITerms]] == 1 && ![llength [$input getBTerms]]} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $input
        }
    } elseif {[string match sg13g2_tie* $master]} {
        odb::dbInst_destroy $driver
    } else {
        error "scan: [$port getName] is driven by [$driver getName], not by a constant"
    }
    return $net
}

proc scan_stitch_chain {index chain enable_net} {
    set block [ord::get_db_block]
    set scan_in  [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]

    set in_net [$scan_in getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in_$index"]
        $scan_in connect $in_net
    }
    set head_gate [scan_port_gate "scan_in_gate_$index" $in_net $enable_net $scan_in]
    set link [odb::dbNet_create $block "scan_in_gated_$index"]
    [$head_gate findITerm X] connect $link

    foreach flop $chain {
        [$flop findITerm SCD] connect $link
        set link [scan_net_of [$flop findITerm Q] "[$flop getName]_scan_q"]
    }

    set out_net [scan_output_net $scan_out $index]
    set tail_gate [scan_port_gate "scan_out_gate_$index" $link $enable_net $scan_out]
    [$tail_gate findITerm X] connect $out_net
}

# Stitches every scan flop into chains: count - 1 on the core clock and one
# on the APB clock, so no chain crosses a clock domain. Writes the chain list.
proc scan_stitch {scan_master count pclk_chain enable_port first_stage_pattern column_width report} {
    set block [ord::get_db_block]
    set enable_net [[$block findBTerm $enable_port] getNet]

    set domains {clk {} pclk {}}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $scan_master} continue
        set port [scan_clock_port [$inst findITerm CLK]]
        if {![dict exists $domains $port]} {
            error "scan: [$inst getName] is clocked from $port"
        }
        dict lappend domains $port $inst
    }

    set core_chains [scan_split [dict get $domains clk] [expr {$count - 1}] $column_width]
    set apb_chain [scan_serpentine [dict get $domains pclk] $column_width]
    set chains [linsert $core_chains $pclk_chain $apb_chain]

    set stream [open $report w]
    puts $stream [format "%-6s %-5s %6s  %s" chain clock flops "first ... last"]
    for {set index 0} {$index < $count} {incr index} {
        set chain [scan_keep_off_end [lindex $chains $index] $first_stage_pattern]
        scan_stitch_chain $index $chain $enable_net
        set clock [expr {$index == $pclk_chain ? "pclk" : "clk"}]
        puts $stream [format "%-6d %-5s %6d  %s ... %s" $index $clock [llength $chain] \
            [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    }
    close $stream
}
