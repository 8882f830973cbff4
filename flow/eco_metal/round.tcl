# ==============================================================================
# round.tcl    Hold, long-net and antenna round on spare cells
# ==============================================================================

source flow/settings.tcl
source flow/lib/design.tcl
source flow/lib/report.tcl
source flow/lib/parasitics.tcl
source flow/eco_metal/spares.tcl
set ::clock_tree_built 1

set eco_from $::env(ECO_FROM)
set step     $::env(ECO_STEP)
set thread_count [expr {[info exists ::env(ECO_THREADS)] ? $::env(ECO_THREADS) : 4}]
open_stage $build_dir/$eco_from.odb
set report_dir $build_dir/reports

# Hold is mended to this margin at both corners, and a delay cell goes only
# where setup keeps this margin after it, in ns. Only endpoints whose data
# path runs through a net that the ECO changed are mended to the margin,
# because the start database signed off. Where only a rerouted clock net
# lies on the path, a negative slack is mended.
set hold_margin  0.08
set setup_margin 0.10

# Delay cells with their delay at a light load at the slow and the fast
# corner, from the kit's Liberty, smallest first
set delay_cells {
    sg13g2_dlygate4sd1_1 0.22 0.10
    sg13g2_dlygate4sd3_1 0.58 0.27
}
set long_net_buffer sg13g2_buf_4
set diode           sg13g2_antennanp

# Nets that the ECO changed in every step so far, by the timer's names,
# which drop the database's escapes
set changed_nets {}
foreach path [glob -nocomplain $build_dir/*_nets.txt] {
    set stream [open $path r]
    foreach line [split [read $stream] \n] {
        if {[string trim $line] ne ""} {
            dict set changed_nets [string map {\\ {}} [lindex $line 0]] 1
        }
    }
    close $stream
}
eco_say "round $step from $eco_from, [dict size $changed_nets] nets changed so far"

# ------------------------------------------------------------------------------
# Extracted timing by corner
# ------------------------------------------------------------------------------

read_corner_spefs $build_dir/$eco_from.spef
report_timing_summary slow $report_dir/${step}_start_timing.rpt
report_timing_summary fast $report_dir/${step}_start_timing_fast.rpt

# Whether a path runs through a changed net of its data path ("data"), only
# through a changed clock net ("clock"), or through none ("")
proc changed_kind {path} {
    set kind ""
    foreach pin [$path pins] {
        set net [$pin net]
        if {$net eq "NULL" || ![dict exists $::changed_nets [get_full_name $net]]} continue
        if {[[sta::sta_to_db_net $net] getSigType] ne "CLOCK"} {
            return data
        }
        set kind clock
    }
    return $kind
}

proc db_iterm {pin} {
    return [sta::sta_to_db_pin $pin]
}

# ------------------------------------------------------------------------------
# Hold plan
# ------------------------------------------------------------------------------

proc hold_needs {margin} {
    set needs [dict create]
    foreach scene {slow fast} {
        foreach end [find_timing_paths -path_delay min -scenes $scene -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max $margin] {
            set kind [changed_kind [$end path]]
            if {$kind eq "" || ($kind eq "clock" && [$end slack] >= 0.0)} continue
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

proc setup_slack_at {pin} {
    set worst 1e3
    foreach end [find_timing_paths -path_delay max -scenes slow -to [sta::find_pin $pin] -group_path_count 1] {
        set worst [expr {min($worst, [$end slack] * 1e9)}]
    }
    return $worst
}

# The smallest cell if it gives enough at both corners, else as many of the
# largest as the worse corner needs, fewer where setup has no room
proc delay_chain {need_slow need_fast room} {
    lassign $::delay_cells small small_slow small_fast large large_slow large_fast
    if {$need_slow <= $small_slow && $need_fast <= $small_fast} {
        set chain [list $small]
    } else {
        set count [expr {max(int(ceil($need_slow / $large_slow)), int(ceil($need_fast / $large_fast)))}]
        set chain [lrepeat $count $large]
    }
    while {[llength $chain] > 0 && [llength $chain] * [dict get {sg13g2_dlygate4sd1_1 0.22 sg13g2_dlygate4sd3_1 0.58} [lindex $chain 0]] > $room} {
        set chain [lrange $chain 1 end]
    }
    return $chain
}

# An endpoint below the margin without setup room to mend it stops the
# stage if its hold slack is negative.
set hold_plan {}
set hold_needs [hold_needs $hold_margin]
dict for {pin need} $hold_needs {
    set room [expr {[setup_slack_at $pin] - $setup_margin}]
    set chain [delay_chain [dict get $need slow] [dict get $need fast] $room]
    eco_say [format "hold %s: slow %.3f fast %.3f ns, setup room %.3f ns: %s" $pin \
        [dict get $need slow] [dict get $need fast] $room [expr {$chain eq {} ? "no room" : $chain}]]
    if {$chain ne {}} {
        lappend hold_plan [list $pin $chain]
    } elseif {max([dict get $need slow], [dict get $need fast]) > $hold_margin} {
        eco_fail "hold at $pin is negative, and setup leaves no room for a delay cell"
    }
}

# ------------------------------------------------------------------------------
# Long-net plan
# ------------------------------------------------------------------------------

# Changed nets whose slew or capacitance at the slow corner passes a pin's
# own limit get a spare buffer between driver and loads. A buffer takes every
# load, so a changed net over Liberty's fanout limit stops the stage: its
# change must name another net. The search lists every checked pin, as in
# the flow's own rounds, and stops the round if the list was cut short.
proc long_nets {} {
    set path $::report_dir/${::step}_electrical_search.rpt
    set depth 1000000
    tee -file $path -quiet [list report_check_types -max_slew -max_capacitance -max_fanout -max_count $depth -digits 4 -no_line_splits -scenes slow]
    set stream [open $path r]
    set said [read $stream]
    close $stream
    set nets {}
    set listed {}
    set check ""
    foreach line [split $said \n] {
        if {[regexp {^max (slew|capacitance|fanout)$} $line -> check]} continue
        # The fanout search leaves the slack blank where it is -1.
        if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(?:(\S+)\s+)?\((VIOLATED|MET)\)$} $line -> name limit value slack]} continue
        dict incr listed $check
        if {$value <= $limit} continue
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} continue
        set net [$pin net]
        if {$net eq "NULL" || $net eq ""} continue
        set net_name [get_full_name $net]
        if {![dict exists $::changed_nets $net_name]} continue
        # The timer counts antenna diodes as fanout, and sign-off does not.
        if {$check eq "fanout"} {
            set loads 0
            foreach load [[sta::sta_to_db_net $net] getITerms] {
                if {[$load isInputSignal] && ![string match *antenna* [[[$load getInst] getMaster] getName]]} {
                    incr loads
                }
            }
            if {$loads > $limit} {
                eco_fail "changed net $net_name drives $loads pins from $name, over the fanout limit of $limit"
            }
            continue
        }
        if {[lsearch -exact $nets $net_name] < 0} {
            lappend nets $net_name
        }
    }
    foreach check {slew capacitance fanout} {
        if {![dict exists $listed $check]} {
            eco_fail "the $check search in $path listed no pins"
        }
        if {[dict get $listed $check] >= $depth} {
            eco_fail "the $check search stopped at $depth pins"
        }
    }
    return $nets
}
set long_plan [long_nets]
foreach name $long_plan {
    eco_say "long net $name is over its slew or capacitance limit"
}

# Spare cells cannot speed a path beyond what a buffer on a long net gives,
# so a setup miss through a changed net stops the stage once no long net is
# left to buffer.
if {$long_plan eq {}} {
    foreach scene {slow fast} {
        foreach end [find_timing_paths -path_delay max -scenes $scene -group_path_count 1000 \
                -endpoint_path_count 1 -slack_max 0.0] {
            if {[changed_kind [$end path]] ne ""} {
                eco_fail [format "setup at %s misses by %.3f ns at the %s corner" \
                    [get_full_name [[$end path] pin]] [expr {-[$end slack] * 1e9}] $scene]
            }
        }
    }
}

# ------------------------------------------------------------------------------
# Antenna plan
# ------------------------------------------------------------------------------

# The last route lists each net that its own check found over the antenna
# rule, with the gate pins that break it.
set antenna_plan {}
set antenna_list $build_dir/${eco_from}_antennas.txt
if {[file exists $antenna_list]} {
    set stream [open $antenna_list r]
    foreach line [split [read $stream] \n] {
        if {[string trim $line] eq ""} continue
        lappend antenna_plan $line
        eco_say "antenna on [lindex $line 0] at [lindex $line 1]"
    }
    close $stream
}

if {$hold_plan eq {} && $long_plan eq {} && $antenna_plan eq {}} {
    eco_say "nothing to mend"
    close [open $build_dir/${step}_nets.txt w]
    set stream [open $report_dir/${step}_changes.rpt w]
    puts $stream [join $eco_log \n]
    close $stream
    exit
}

# ------------------------------------------------------------------------------
# Edits on spare cells
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set index 0
proc round_net {kind} {
    set name "eco_${::step}_${kind}_$::index"
    incr ::index
    return [eco_new_net $name]
}

# Delay cells in series ahead of each hold endpoint, each the nearest free
# one to the endpoint, of the other size where none is in reach
foreach item $hold_plan {
    lassign $item pin chain
    set iterm [db_iterm [sta::find_pin $pin]]
    foreach master $chain {
        set kinds [list $master]
        foreach {other slow fast} $::delay_cells {
            if {$other ne $master} {
                lappend kinds $other
            }
        }
        set cell [spare_take $kinds [eco_pin_place $iterm] "hold $pin"]
        set net [round_net hold]
        eco_connect [$cell findITerm A] [$iterm getNet]
        eco_connect [$cell findITerm X] $net
        eco_connect $iterm $net
    }
}

# A buffer nearest the point halfway between the driver and the middle of
# the loads; every load moves behind it.
foreach name $long_plan {
    set net [eco_net_or_null $name]
    set driver {}
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [eco_pin_place $iterm]
        } else {
            lappend loads $iterm
        }
    }
    if {$driver eq {} || $loads eq {}} continue
    set x 0.0
    set y 0.0
    foreach iterm $loads {
        lassign [eco_pin_place $iterm] load_x load_y
        set x [expr {$x + $load_x / double([llength $loads])}]
        set y [expr {$y + $load_y / double([llength $loads])}]
    }
    set middle [list [expr {round(([lindex $driver 0] + $x) / 2)}] [expr {round(([lindex $driver 1] + $y) / 2)}]]
    set cell [spare_take $long_net_buffer $middle "long net $name"]
    set buffered [round_net drive]
    eco_connect [$cell findITerm A] $net
    eco_connect [$cell findITerm X] $buffered
    foreach iterm $loads {
        eco_connect $iterm $buffered
    }
}

# The group's diode nearest the gate that breaks the rule joins its net.
foreach line $antenna_plan {
    lassign $line name gate
    set cell [spare_take $diode [eco_pin_place [eco_iterm $gate]] "antenna $name"]
    eco_connect [$cell findITerm A] [eco_net_or_null $name]
}

eco_write_step $step
