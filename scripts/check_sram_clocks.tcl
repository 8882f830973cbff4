# ==============================================================================
# check_sram_clocks.tcl    SRAM port clock pins on the routed layout
# ==============================================================================

# Usage: SRAM_CLOCK_CORNER=slow openroad -exit -no_init scripts/check_sram_clocks.tcl
#        openroad -exit -no_init scripts/check_sram_clocks.tcl    (judges the tables)

source flow/settings.tcl
source flow/lib/clock.tcl

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# A test read is timed from the functional clock pin alone, so both pins of
# a port must arrive together.
set apart 0.020

set corners    [setting SRAM_CLOCK_CORNERS {slow typ fast}]
set out        [setting SRAM_CLOCK_OUT build/sram_clocks]
set flow_build [setting SRAM_CLOCK_BUILD $build_dir]
set database   [setting SRAM_CLOCK_ODB $flow_build/final.odb]
set spef(slow) [setting SRAM_CLOCK_SPEF_SLOW $flow_build/final_slow.spef]
set spef(typ)  [setting SRAM_CLOCK_SPEF_TYP $flow_build/views/monoceros_rast.spef]
set spef(fast) [setting SRAM_CLOCK_SPEF_FAST $flow_build/final_fast.spef]

# Typical corner as the views take it
dict set corner_libs typ [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $sram_dir/lib/${edge_sram}_typ_1p20V_25C.lib \
    $sram_dir/lib/${cell_sram}_typ_1p20V_25C.lib]

set port_inputs  {edge_valid edge_first edge_last edge_data[*] span_ready}
set port_outputs {edge_ready span_valid span_last span_data[*]}

# ------------------------------------------------------------------------------
# One corner
# ------------------------------------------------------------------------------

# Writes a table of one line per SRAM clock pin, the port skew, and an end
# line. A session that stops early leaves no table.
proc measure {corner} {
    global database spef out
    if {![dict exists $::corner_libs $corner] || ![info exists spef($corner)]} {
        error "no corner $corner"
    }
    foreach path [concat [dict get $::corner_libs $corner] [list $database $spef($corner)]] {
        if {![file isfile $path]} {
            error "$path does not exist"
        }
    }
    file mkdir $out
    file delete -force $out/$corner.txt

    # Clocks of unrelated periods
    sta::suppress_msg 1010
    define_corners $corner
    foreach lib [dict get $::corner_libs $corner] {
        read_liberty -corner $corner $lib
    }
    read_db $database
    set ::clock_tree_built 1
    read_sdc constraints/func.sdc
    read_spef $spef($corner)

    set table [open $out/$corner.tmp w]
    set count 0
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend names [list [string map {\\ {}} [$inst getName]] $inst]
        }
    }
    foreach item [lsort -index 0 $names] {
        lassign $item macro inst
        dict for {port pins} [sram_port_pins $inst] {
            foreach iterm $pins {
                set arrivals [clock_arrivals [iterm_pin $iterm]]
                set early none
                set late  none
                if {[dict exists $arrivals $corner]} {
                    set early [format %.4f [dict get $arrivals $corner min]]
                    set late  [format %.4f [dict get $arrivals $corner max]]
                }
                puts $table [join [list pin $corner $macro $port [[$iterm getMTerm] getName] $early $late] \t]
                incr count
            }
        }
    }
    lassign [port_skew [port_registers $::port_inputs $::port_outputs $corner] $corner] mean largest worst
    puts $table [join [list skew $corner [format %.4f $mean] [format %.4f $largest] [string map {\\ {}} $worst]] \t]
    puts $table [join [list end $corner $count] \t]
    close $table
    file rename -force $out/$corner.tmp $out/$corner.txt
    puts "check_sram_clocks: $count clock pins at $corner written to $out/$corner.txt"
}

# ------------------------------------------------------------------------------
# Judgement
# ------------------------------------------------------------------------------

proc fail {rule text} {
    puts "FAIL $rule: $text"
    incr ::failures
}

set number {-?[0-9]+\.[0-9]+}

# {corner {macro {port {pin {early late}}}}} from the tables, and the skew
proc read_tables {} {
    global corners out number
    set pins [dict create]
    foreach corner $corners {
        set path $out/$corner.txt
        if {![file isfile $path]} {
            fail table "no table for $corner at $path"
            continue
        }
        set stream [open $path]
        set ended 0
        set line_number 0
        while {[gets $stream line] >= 0} {
            incr line_number
            set fields [split $line \t]
            set kind [lindex $fields 0]
            if {$kind eq "pin" && [llength $fields] == 7 && [lindex $fields 1] eq $corner
                    && [regexp {^[A-Z]+$} [lindex $fields 3]]
                    && [regexp "^($number|none)\$" [lindex $fields 5]]
                    && [regexp "^($number|none)\$" [lindex $fields 6]] && !$ended} {
                lassign $fields kind corner macro port pin early late
                dict set pins $corner $macro $port $pin [list $early $late]
            } elseif {$kind eq "skew" && [llength $fields] == 5 && [lindex $fields 1] eq $corner
                    && [regexp "^$number\$" [lindex $fields 2]] && [regexp "^$number\$" [lindex $fields 3]] && !$ended} {
                set ::skew($corner) [lrange $fields 2 4]
            } elseif {$kind eq "end" && [llength $fields] == 3 && [lindex $fields 1] eq $corner && !$ended} {
                set ended 1
            } else {
                fail table "unparsed line $line_number of $path: $line"
            }
        }
        close $stream
        if {!$ended} {
            fail table "$path has no end line"
        }
    }
    return $pins
}

proc judge {} {
    global corners apart
    set ::failures 0
    set pins [read_tables]

    set worst 0.0
    set worst_at {}
    set ports 0
    set lines {}
    foreach corner $corners {
        if {![dict exists $pins $corner]} {
            fail pins "no SRAM clock pin at $corner"
            continue
        }
        dict for {macro macro_ports} [dict get $pins $corner] {
            dict for {port port_pins} $macro_ports {
                if {$corner eq [lindex $corners 0]} {
                    incr ports
                }
                set functional ${port}_CLK
                if {![dict exists $port_pins $functional]} {
                    fail pins "$macro port $port has no $functional at $corner"
                    continue
                }
                if {[dict size $port_pins] < 2} {
                    fail pins "$macro port $port has one clock pin at $corner"
                }
                lassign [dict get $port_pins $functional] early late
                dict for {pin times} $port_pins {
                    lassign $times pin_early pin_late
                    if {$pin_late eq "none" || $pin_early eq "none"} {
                        fail arrival "$macro/$pin gets no clock at $corner"
                        lappend lines [format "%-6s %-48s %-11s %9s" $corner $macro $pin none]
                        continue
                    }
                    if {$pin eq $functional || $late eq "none" || $early eq "none"} {
                        lappend lines [format "%-6s %-48s %-11s %9.3f %9s" $corner $macro $pin $pin_late -]
                        continue
                    }
                    set distance [expr {$pin_late - $late}]
                    if {abs($pin_early - $early) > abs($distance)} {
                        set distance [expr {$pin_early - $early}]
                    }
                    lappend lines [format "%-6s %-48s %-11s %9.3f %9.3f" $corner $macro $pin $pin_late $distance]
                    if {abs($distance) > $apart} {
                        fail apart [format "%s/%s arrives %.3f ns from %s at %s, over %.3f ns" \
                            $macro $pin $distance $functional $corner $apart]
                    }
                    if {abs($distance) >= abs($worst)} {
                        set worst $distance
                        set worst_at "$macro/$pin at $corner"
                    }
                }
            }
        }
    }

    puts [format "%-6s %-48s %-11s %9s %9s" corner macro pin clock_ns apart_ns]
    foreach line $lines {
        puts $line
    }
    puts ""
    puts "Port skew, each port register from the mean of their clock arrivals:"
    puts [format "%-6s %9s %10s  %s" corner mean_ns largest_ns register]
    foreach corner $corners {
        if {[info exists ::skew($corner)]} {
            lassign $::skew($corner) mean largest register
            puts [format "%-6s %9.3f %10.3f  %s" $corner $mean $largest $register]
        }
    }
    puts ""
    if {$::failures} {
        puts "check_sram_clocks: FAIL, $::failures faults"
        exit 1
    }
    puts [format "check_sram_clocks: PASS, %d ports at %s, both pins within %.3f ns (largest %.3f ns, %s)" \
        $ports [join $corners {, }] $apart $worst $worst_at]
}

if {[info exists ::env(SRAM_CLOCK_CORNER)]} {
    measure $::env(SRAM_CLOCK_CORNER)
} else {
    judge
}
