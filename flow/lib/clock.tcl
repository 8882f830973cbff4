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
# comes nearest to the macro's registers less the lead and the buffer.
proc advance_sram_clocks {lead buffer buffer_delay} {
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
            if {abs($arrival - $target) < $best_error} {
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

# Splits every clock buffer that drives more than the fanout limit into two
# in parallel, each with half of the loads, split by position.
proc split_clock_fanout {limit} {
    set block [ord::get_db_block]
    set split 0
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]]} continue
        set net [[$inst findITerm X] getNet]
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [[$iterm getInst] getLocation] x y
                lappend loads [list $iterm $x]
            }
        }
        if {[llength $loads] <= $limit} continue
        set loads [lsort -integer -index 1 $loads]
        set name [$inst getName]_split
        set twin [odb::dbInst_create $block [$inst getMaster] $name]
        $twin setLocation {*}[$inst getLocation]
        $twin setPlacementStatus PLACED
        set twin_net [odb::dbNet_create $block ${name}_net]
        $twin_net setSigType CLOCK
        [$twin findITerm A] connect [[$inst findITerm A] getNet]
        [$twin findITerm X] connect $twin_net
        foreach load [lrange $loads [expr {[llength $loads] / 2}] end] {
            set iterm [lindex $load 0]
            $iterm disconnect
            $iterm connect $twin_net
        }
        incr split
    }
    puts "clock: $split buffers split to meet a fanout of $limit"
}
