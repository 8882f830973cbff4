# ==============================================================================
# check_timing_model.tcl    Liberty timing model against the flat netlist
# ==============================================================================

# Usage: MODEL_BUILD=build/flow sta -no_init -no_splash -exit scripts/check_timing_model.tcl

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# 20 ps: under half the 50 ps hold uncertainty, and far above the 1 ps that the model's load tables lose
set tolerance 0.020
set session_limit 1800
set threads 4

# Views, parasitics and models of one build, each replaceable from the
# environment (MODEL_VIEWS, MODEL_SPEF_SLOW, MODEL_LIB_FAST and so on)
set flow_build [setting MODEL_BUILD [setting FLOW_BUILD build/flow]]
set views      [setting MODEL_VIEWS $flow_build/views]
set out        [setting MODEL_OUT build/integration/timing_model]
set spef(slow) [setting MODEL_SPEF_SLOW $flow_build/final_slow.spef]
set spef(typ)  [setting MODEL_SPEF_TYP $views/monoceros_rast.spef]
set spef(fast) [setting MODEL_SPEF_FAST $flow_build/final_fast.spef]
foreach corner {slow typ fast} {
    set model($corner) [setting MODEL_LIB_[string toupper $corner] $views/monoceros_rast_$corner.lib]
}

# MODEL_OCV=0 drops the derates on both sides, and MODEL_FAULT (slow_as_fast
# or edited_arc) damages a model for the fail test
set ocv        [setting MODEL_OCV 1]
set fault      [setting MODEL_FAULT ""]
set corners    [setting MODEL_CORNERS ""]

# The model lists the supplies as plain inputs, and the netlist has none.
set supplies {VDD VSS}

# ------------------------------------------------------------------------------
# Timing of one side
# ------------------------------------------------------------------------------

proc need_file {path} {
    if {![file isfile $path]} {
        error "$path does not exist"
    }
}

proc worst_slack {ends} {
    set worst none
    foreach end $ends {
        set slack [get_property $end slack]
        if {$worst eq "none" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc clock_ports {} {
    set found {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend found [get_full_name $source]
        }
    }
    return $found
}

# An input without a clock (rst_n, presetn) is held by a set_max_delay that
# ignores clock latency, which no Liberty arc can state: the model gives a
# setup arc against the clock pin, net of the capture latency. Its netlist
# slack therefore gets the early clock arrival at the capture register added,
# path by path. An end without a clock has no arc in the model and is left
# out. The end handles die with the next timing query, and asking an end
# without a clock for its clock pin crashes, so the pairs are collected first.
proc bounded_slack {port} {
    set pairs {}
    foreach end [find_timing_paths -from $port -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
        if {[get_property $end endpoint_clock] ne "NULL"} {
            lappend pairs [get_property $end slack] [get_property $end endpoint_clock_pin]
        }
    }
    set worst none
    foreach {slack pin} $pairs {
        set slack [expr {$slack + [get_property $pin arrival_min_rise]}]
        if {$worst eq "none" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# One line per port: name, direction, kind (clock, data, or bounded for an
# input without a clock), worst setup and hold slack in ns, or none where no
# check reaches the port.
proc write_ports {file} {
    set clocks [clock_ports]
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set direction [get_property $port direction]
        if {$name in $clocks} {
            puts $file "port\t$name\t$direction\tclock\tnone\tnone"
            continue
        }
        set side [expr {$direction eq "input" ? "-from" : "-to"}]
        set kind data
        set ends [find_timing_paths $side $port -path_delay max]
        set unclocked [lmap end $ends { expr {[get_property $end startpoint_clock] eq "NULL"} }]
        set setup [worst_slack $ends]
        if {$direction eq "input" && 1 in $unclocked} {
            set kind bounded
            set setup [bounded_slack $port]
        }
        set hold [worst_slack [find_timing_paths $side $port -path_delay min]]
        puts $file "port\t$name\t$direction\t$kind\t$setup\t$hold"
    }
}

proc silence {} {
    # Clocks of unrelated periods. A SPEF pin that the netlist lacks still
    # warns: the netlist views keep the antenna diodes, so none is expected.
    foreach id {1010} {
        sta::suppress_msg $id
    }
}

proc flat_session {corner} {
    global flow_build views spef ocv

    source flow/settings.tcl
    # Typical corner as the views take it
    dict set corner_libs typ [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
        $sram_dir/lib/${edge_sram}_typ_1p20V_25C.lib \
        $sram_dir/lib/${cell_sram}_typ_1p20V_25C.lib]

    set netlist $views/monoceros_rast.v
    foreach path [concat [dict get $corner_libs $corner] [list $netlist $spef($corner)]] {
        need_file $path
    }
    silence
    foreach lib [dict get $corner_libs $corner] {
        read_liberty $lib
    }
    read_verilog $netlist
    link_design monoceros_rast

    # The port budgets measure the clock tree on the parasitics. A load set
    # after that reaches the timer only once the SPEF is read again.
    read_spef $spef($corner)
    set ::clock_tree_built 1
    rename set_driving_cell {}
    proc set_driving_cell {args} {}
    if {!$ocv} {
        rename set_timing_derate {}
        proc set_timing_derate {args} {}
    }
    read_sdc constraints/func.sdc
    read_spef $spef($corner)

    set file [open $::session_out w]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set chosen [array names ::clock_arrival::chosen $name,*]
        if {[llength $chosen] != 1} {
            error "clock $name has [llength $chosen] reference pins, one expected"
        }
        set pin $::clock_arrival::chosen([lindex $chosen 0])
        set late  [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        puts $file "offset\t$name\t$late\t$early\t[get_full_name $pin]"
    }
    write_ports $file
    puts $file end
    close $file
}

# ------------------------------------------------------------------------------
# Model in a generated top
# ------------------------------------------------------------------------------

proc write_top {path} {
    set cells [get_lib_cells -quiet */monoceros_rast]
    if {[llength $cells] != 1} {
        error "the model holds [llength $cells] cells named monoceros_rast, one expected"
    }
    set scalars {}
    foreach pin [get_lib_pins */monoceros_rast/*] {
        set name [get_name $pin]
        set direction [get_property $pin direction]
        if {[regexp {^(.+)\[(\d+)\]$} $name -> base index]} {
            lappend bits($base) $index
            set bus_direction($base) $direction
        } else {
            lappend scalars $name $direction
        }
    }

    set ports {}
    set lines {}
    set links {}
    foreach {name direction} $scalars {
        if {[info exists bits($name)]} continue
        lappend ports $name
        lappend lines "  $direction $name;"
        lappend links "    .${name}(${name})"
    }
    foreach base [lsort [array names bits]] {
        set high [tcl::mathfunc::max {*}$bits($base)]
        set low  [tcl::mathfunc::min {*}$bits($base)]
        lappend ports $base
        lappend lines "  $bus_direction($base) \[$high:$low\] $base;"
        lappend links "    .${base}(${base})"
    }

    set file [open $path w]
    puts $file "module model_top ([join $ports {, }]);"
    puts $file [join $lines \n]
    puts $file "  monoceros_rast block (\n[join $links ,\n]\n  );"
    puts $file "endmodule"
    close $file
}

proc read_offsets {path} {
    need_file $path
    set file [open $path]
    while {[gets $file line] >= 0} {
        set fields [split $line \t]
        if {[lindex $fields 0] eq "offset"} {
            set ::offset([lindex $fields 1],max) [lindex $fields 2]
            set ::offset([lindex $fields 1],min) [lindex $fields 3]
        }
    }
    close $file
}

# The netlist counts each port budget from the clock arrival at a reference
# register. The model has no tree in front of it, so each delay is moved by
# that register's late (max) or early (min) arrival from the flat session.
proc shift_delay {command sign args} {
    set at [lsearch -exact $args -clock]
    set has_max [expr {"-max" in $args}]
    set has_min [expr {"-min" in $args}]
    set values [lsearch -all -regexp $args {^-?[0-9]+(\.[0-9]*)?$}]
    if {$at < 0 || $has_max == $has_min || [llength $values] != 1} {
        error "$command $args: expected one clock, one of -max and -min, and one delay"
    }
    set clock [lindex $args [expr {$at + 1}]]
    set side [expr {$has_max ? "max" : "min"}]
    if {![info exists ::offset($clock,$side)]} {
        error "$command: no reference arrival of $clock from the flat session"
    }
    set index [lindex $values 0]
    lset args $index [expr {[lindex $args $index] + $sign * $::offset($clock,$side)}]
    model_$command {*}$args
}

proc model_session {corner} {
    global model ocv out

    need_file $model($corner)
    read_offsets $out/$corner/flat.tsv
    silence
    read_liberty $model($corner)
    write_top $out/$corner/model_top.v
    read_verilog $out/$corner/model_top.v
    link_design model_top

    set ::clock_tree_built 1
    rename set_driving_cell {}
    proc set_driving_cell {args} {}
    if {!$ocv} {
        rename set_timing_derate {}
        proc set_timing_derate {args} {}
    }
    rename set_input_delay model_set_input_delay
    rename set_output_delay model_set_output_delay
    proc set_input_delay {args} { shift_delay set_input_delay 1 {*}$args }
    proc set_output_delay {args} { shift_delay set_output_delay -1 {*}$args }
    read_sdc constraints/func.sdc

    set file [open $::session_out w]
    write_ports $file
    puts $file end
    close $file
}

# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

proc read_ports {path} {
    need_file $path
    set file [open $path]
    set ports {}
    set complete 0
    while {[gets $file line] >= 0} {
        set fields [split $line \t]
        switch -- [lindex $fields 0] {
            port {
                if {[llength $fields] != 6} {
                    error "$path: unparsed line: $line"
                }
                lassign $fields - name direction kind setup hold
                foreach value [list $setup $hold] {
                    if {$value ne "none" && ![string is double -strict $value]} {
                        error "$path: unparsed slack in: $line"
                    }
                }
                dict set ports $name [list $direction $kind $setup $hold]
            }
            offset {}
            end { set complete 1 }
            default { error "$path: unparsed line: $line" }
        }
    }
    close $file
    if {!$complete} {
        error "$path is incomplete"
    }
    if {![dict size $ports]} {
        error "$path lists no port"
    }
    return $ports
}

proc ns {value} {
    if {$value in {"" none}} {
        return "-"
    }
    if {$value eq "one side"} {
        return $value
    }
    set text [format %.3f $value]
    if {$text eq "-0.000"} {
        return 0.000
    }
    return $text
}

# The difference, empty where neither side times the port
proc difference {flat model} {
    if {$flat eq "none" && $model eq "none"} {
        return [list "" ok]
    }
    if {$flat eq "none" || $model eq "none"} {
        return [list "one side" "timed on one side only"]
    }
    set delta [expr {$model - $flat}]
    if {abs($delta) > $::tolerance} {
        return [list $delta "differs by [format %.3f $delta] ns"]
    }
    return [list $delta ok]
}

proc lower {current value} {
    if {$value eq "none" || ($current ne "none" && $current <= $value)} {
        return $current
    }
    return $value
}

proc larger {current value} {
    if {$current eq "one side" || $value eq ""} {
        return $current
    }
    if {$value eq "one side" || $current eq "" || abs($value) > abs($current)} {
        return $value
    }
    return $current
}

# Every bit is judged. The table on the console shows a bus as one row with
# its worst slack on each side and its largest difference.
proc compare_corner {corner} {
    global out supplies
    set flat  [read_ports $out/$corner/flat.tsv]
    set model [read_ports $out/$corner/model.tsv]
    set failures {}
    set worst [dict create setup {"" -} hold {"" -}]
    set rows [dict create]
    set columns "%-18s %-6s %9s %9s %8s %9s %9s %8s  %s"

    set detail [open $out/$corner/compare.txt w]
    puts $detail [format $columns Port Dir Setup Model Diff Hold Model Diff Verdict]
    foreach name [lsort -dictionary -unique [concat [dict keys $flat] [dict keys $model]]] {
        set base [regsub {\[\d+\]$} $name ""]
        if {![dict exists $rows $base]} {
            dict set rows $base [list - 0 none none none none "" "" ok]
        }
        lassign [dict get $rows $base] - count fs ms fh mh sworst hworst row_verdict
        incr count

        if {$name in $supplies && [dict exists $model $name] && ![dict exists $flat $name]} {
            lassign [dict get $model $name] direction kind setup hold
            set verdict supply
            if {$setup ne "none" || $hold ne "none"} {
                set verdict "supply with timing arcs"
                lappend failures "$name: $verdict"
                set row_verdict FAIL
            }
            puts $detail [format $columns $name $direction - - - - - - $verdict]
            dict set rows $base [list $direction $count none none none none "" "" $verdict]
            continue
        }
        if {![dict exists $flat $name] || ![dict exists $model $name]} {
            set side [expr {[dict exists $flat $name] ? "model" : "netlist"}]
            lappend failures "$name: no port in the $side"
            puts $detail [format $columns $name - - - - - - - "no port in the $side"]
            dict set rows $base [list - $count $fs $ms $fh $mh $sworst $hworst FAIL]
            continue
        }

        lassign [dict get $flat $name] direction kind flat_setup flat_hold
        lassign [dict get $model $name] model_direction model_kind model_setup model_hold
        set verdicts {}
        if {$direction ne $model_direction || ($kind eq "clock") != ($model_kind eq "clock")} {
            lappend verdicts "$direction $kind in the netlist, $model_direction $model_kind in the model"
        }
        lassign [difference $flat_setup $model_setup] setup_delta setup_verdict
        lassign [difference $flat_hold $model_hold] hold_delta hold_verdict
        foreach {check delta text} [list setup $setup_delta $setup_verdict hold $hold_delta $hold_verdict] {
            if {$text ne "ok"} {
                lappend verdicts "$check $text"
            }
            if {[string is double -strict $delta]} {
                set current [lindex [dict get $worst $check] 0]
                if {$current eq "" || abs($delta) > abs($current)} {
                    dict set worst $check [list $delta $name]
                }
            }
        }
        set verdict [expr {$kind eq "bounded" ? "ok, bound plus clock arrival" : "ok"}]
        if {[llength $verdicts]} {
            set verdict [join $verdicts ", "]
            lappend failures "$name: $verdict"
            set row_verdict FAIL
        }
        puts $detail [format $columns $name $direction [ns $flat_setup] [ns $model_setup] [ns $setup_delta] \
            [ns $flat_hold] [ns $model_hold] [ns $hold_delta] $verdict]
        if {$kind in {clock bounded} && $row_verdict eq "ok"} {
            set row_verdict $kind
        }
        dict set rows $base [list $direction $count [lower $fs $flat_setup] [lower $ms $model_setup] \
            [lower $fh $flat_hold] [lower $mh $model_hold] [larger $sworst $setup_delta] \
            [larger $hworst $hold_delta] $row_verdict]
    }
    close $detail

    set columns "%-14s %-6s %4s %9s %9s %8s %9s %9s %8s  %s"
    puts ""
    puts "Corner $corner: worst slack in ns, and the largest difference of model minus netlist over the bits"
    puts "(every bit in $out/$corner/compare.txt)"
    puts [format $columns Port Dir Bits Setup Model Diff Hold Model Diff Verdict]
    dict for {base row} $rows {
        lassign $row direction count fs ms fh mh sworst hworst verdict
        puts [format $columns $base $direction $count [ns $fs] [ns $ms] [ns $sworst] \
            [ns $fh] [ns $mh] [ns $hworst] $verdict]
    }
    foreach check {setup hold} {
        lassign [dict get $worst $check] delta name
        if {$delta eq ""} {
            puts "worst $check difference at $corner: none timed"
        } else {
            puts [format "worst %s difference at %s: %+.3f ns at %s" $check $corner $delta $name]
        }
    }
    return $failures
}

# ------------------------------------------------------------------------------
# Damaged models for the fail test
# ------------------------------------------------------------------------------

# edited_arc adds 0.1 ns to the rising clock-to-output delay of span_valid
proc edit_arc {source target} {
    need_file $source
    set file [open $source]
    set text [read $file]
    close $file
    set start [string first {pin("span_valid")} $text]
    set table [string first {cell_rise(template_1)} $text $start]
    set values [string first {values("} $text $table]
    set stop [string first {")} $text $values]
    if {$start < 0 || $table < 0 || $values < 0 || $stop < 0} {
        error "$source: no cell_rise table of span_valid to edit"
    }
    set numbers [split [string range $text [expr {$values + 8}] [expr {$stop - 1}]] ,]
    set edited [join [lmap number $numbers { format %.5f [expr {$number + 0.1}] }] ,]
    set file [open $target w]
    puts -nonewline $file [string replace $text [expr {$values + 8}] [expr {$stop - 1}] $edited]
    close $file
}

# ------------------------------------------------------------------------------
# Driver
# ------------------------------------------------------------------------------

if {[info exists ::env(MODEL_SESSION)]} {
    set ::session_out $::env(MODEL_SESSION_OUT)
    sta::set_thread_count $threads
    $::env(MODEL_SESSION)_session $::env(MODEL_CORNER)
    exit 0
}

set default_corners {slow typ fast}
switch -- $fault {
    "" {}
    slow_as_fast {
        set model(fast) $model(slow)
        set default_corners fast
    }
    edited_arc {
        file mkdir $out/fault
        edit_arc $model(typ) $out/fault/monoceros_rast_typ.lib
        set model(typ) $out/fault/monoceros_rast_typ.lib
        set default_corners typ
    }
    default {
        puts "FAIL timing model: unknown MODEL_FAULT $fault"
        exit 1
    }
}
if {$corners eq ""} {
    set corners $default_corners
}

set sta_command [setting STA sta]
set failures {}
puts "timing model: views $views, OCV derates [expr {$ocv ? "on" : "off"}], tolerance [format %.0f [expr {$tolerance * 1000}]] ps"
foreach corner $corners {
    if {![info exists model($corner)]} {
        lappend failures "$corner: unknown corner"
        continue
    }
    puts "timing model: $corner corner, model $model($corner), SPEF $spef($corner)"
    file mkdir $out/$corner
    set ran 1
    foreach side {flat model} {
        file delete $out/$corner/$side.tsv
        set ::env(MODEL_SESSION) $side
        set ::env(MODEL_CORNER) $corner
        set ::env(MODEL_SESSION_OUT) $out/$corner/$side.tsv
        set ::env(MODEL_LIB_[string toupper $corner]) $model($corner)
        set log $out/$corner/$side.log
        if {[catch {exec timeout $session_limit $sta_command -no_init -no_splash -threads $threads \
                -exit [info script] > $log 2>@1} message]} {
            set reason [lindex [split $message \n] end]
            if {![catch {open $log} file]} {
                foreach line [split [read $file] \n] {
                    if {[string match Error* $line]} {
                        set reason $line
                    }
                }
                close $file
            }
            lappend failures "$corner $side session: $reason (see $log)"
            set ran 0
            break
        }
    }
    unset ::env(MODEL_SESSION)
    if {!$ran} continue
    if {[catch {compare_corner $corner} found]} {
        lappend failures "$corner: $found"
        continue
    }
    foreach item $found {
        lappend failures "$corner $item"
    }
}

puts ""
if {[llength $failures]} {
    foreach item [lrange $failures 0 39] {
        puts "FAIL timing model: $item"
    }
    if {[llength $failures] > 40} {
        puts "FAIL timing model: ... [expr {[llength $failures] - 40}] more"
    }
    exit 1
}
puts "pass timing model: every port within [format %.0f [expr {$tolerance * 1000}]] ps at $corners"
exit 0
