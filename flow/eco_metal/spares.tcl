# ==============================================================================
# spares.tcl    Spare cells: lookup, reach, connection and rerouted nets
# ==============================================================================

# A change may use a spare this far (Manhattan, um) from the place it names
set spare_reach 250.0

# Pins that a spare keeps wired while it waits: clock, scan and chain
set spare_wired_pins {CLK SCD SCE}

set eco_changed  {}
set eco_claimed  {}
set eco_log      {}
set eco_spares   {}

proc eco_say {text} {
    lappend ::eco_log $text
    puts "eco: $text"
}

# A stop leaves its report with every step taken so far.
proc eco_fail {text} {
    eco_say "STOP: $text"
    if {[info exists ::step]} {
        file mkdir $::build_dir/reports
        set stream [open $::build_dir/reports/${::step}_changes.rpt w]
        puts $stream [join $::eco_log \n]
        close $stream
    }
    error "eco: $text"
}

# ------------------------------------------------------------------------------
# Names and places
# ------------------------------------------------------------------------------

# Names are taken as the netlist writes them, or as the database keeps them
# with escaped brackets.
proc eco_escaped {name} {
    return [string map [list "\\\[" "\\\[" "\\\]" "\\\]" "\[" "\\\[" "\]" "\\\]"] $name]
}

proc eco_inst {name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [eco_escaped $name]] {
        set inst [$block findInst $candidate]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    eco_fail "no cell $name"
}

proc eco_net_or_null {name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [eco_escaped $name]] {
        set net [$block findNet $candidate]
        if {$net ne "NULL"} {
            return $net
        }
    }
    return NULL
}

proc eco_iterm {reference} {
    set slash [string last / $reference]
    if {$slash < 0} {
        eco_fail "pin $reference is not written as CELL/PIN"
    }
    set inst [eco_inst [string range $reference 0 [expr {$slash - 1}]]]
    set iterm [$inst findITerm [string range $reference [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} {
        eco_fail "cell [$inst getName] has no pin [string range $reference [expr {$slash + 1}] end]"
    }
    return $iterm
}

proc eco_pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc eco_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_pin_place {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        return [eco_center [$iterm getInst]]
    }
    return [list $x $y]
}

proc eco_distance {a b} {
    return [expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / 1000.0}]
}

proc eco_place_text {place} {
    return [format "(%.1f %.1f)" [expr {[lindex $place 0] / 1000.0}] [expr {[lindex $place 1] / 1000.0}]]
}

# ------------------------------------------------------------------------------
# Spare inventory
# ------------------------------------------------------------------------------

proc spare_group {inst} {
    if {[regexp {^spare_(\d+)_} [$inst getName] -> group]} {
        return $group
    }
    return ""
}

# Every spare of every group, by master, found once per session
proc spare_inventory {} {
    if {$::eco_spares ne {}} {
        return $::eco_spares
    }
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![string match spare_* $name] || [regexp {_tie(hi|lo)\d+$} $name]} continue
        dict lappend ::eco_spares [[$inst getMaster] getName] $inst
    }
    if {$::eco_spares eq {}} {
        eco_fail "the database holds no spare cells"
    }
    return $::eco_spares
}

# A tie net of the spare's own group, which drives nothing but tied pins
proc spare_tie_net {net group} {
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [regexp "^spare_${group}_tie(hi|lo)\\d+\$" [[$iterm getInst] getName]]
        }
    }
    return 0
}

# Only loads on the scan chain, the next flop's scan data, either directly
# or through the buffers and delay cells that hold repair put on the chain
# (run 066: 70 of 244 spare flops fed their chain through one). A flop that
# ends a chain drives the port's gate and counts as used.
proc spare_chain_only {net {depth 0}} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "SCD"} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$depth < 8 && ![string match spare_* [$inst getName]] &&
            [regexp {^sg13g2_(buf|dlygate)} $master]} {
            set output ""
            foreach term [$inst getITerms] {
                if {[$term isOutputSignal]} {
                    set output [$term getNet]
                }
            }
            if {$output ne "" && $output ne "NULL" && [spare_chain_only $output [expr {$depth + 1}]]} {
                continue
            }
        }
        return 0
    }
    return 1
}

# Free: every input still on its group's ties, the output open (a flop's Q
# on its chain only)
proc spare_free {inst} {
    if {[lsearch -exact $::eco_claimed $inst] >= 0} {
        return 0
    }
    set group [spare_group $inst]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net eq "NULL"} continue
            if {$pin eq "Q" && [spare_chain_only $net]} continue
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
                return 0
            }
        } elseif {[lsearch -exact $::spare_wired_pins $pin] < 0 && ![spare_tie_net $net $group]} {
            return 0
        }
    }
    return 1
}

# Master names may drop the kit's prefix.
proc spare_master {kind} {
    set master [expr {[string match sg13g2_* $kind] ? $kind : "sg13g2_$kind"}]
    if {![dict exists [spare_inventory] $master]} {
        eco_fail "no spare group holds $master"
    }
    return $master
}

# The nearest free spare of a master, with its distance and the count of
# free ones
proc spare_nearest {master place} {
    set best ""
    set best_distance 1e9
    set free 0
    foreach inst [dict get [spare_inventory] $master] {
        if {![spare_free $inst]} continue
        incr free
        set distance [eco_distance [eco_center $inst] $place]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return [list $best $best_distance $free]
}

# The nearest free spare within reach, of the first master in the list that
# has one, claimed for the caller
proc spare_take {kinds place purpose} {
    set tried {}
    foreach kind $kinds {
        set master [spare_master $kind]
        lassign [spare_nearest $master $place] best best_distance free
        if {$best ne "" && $best_distance <= $::spare_reach} {
            lappend ::eco_claimed $best
            eco_say [format "%-28s %-22s %s at %s, %.1f um from %s" $purpose $master [$best getName] \
                [eco_place_text [eco_center $best]] $best_distance [eco_place_text $place]]
            return $best
        }
        lappend tried [expr {$best eq "" ? "no free $master is left" : \
            [format "the nearest free %s, %s, is %.1f um away (%d free in the block)" \
                $master [$best getName] $best_distance $free]}]
    }
    eco_fail [format "no free spare within %.0f um of %s for %s: %s" \
        $::spare_reach [eco_place_text $place] $purpose [join $tried ", and "]]
}

# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------

proc eco_changed_net {net} {
    if {$net eq "NULL"} return
    if {[$net isSpecial]} {
        eco_fail "net [$net getName] is special and cannot be rerouted"
    }
    if {[lsearch -exact $::eco_changed [$net getName]] < 0} {
        lappend ::eco_changed [$net getName]
    }
}

# Moves a pin to a net. Spare gates and ties are dont_touch, which the
# database enforces on every connection, so it is lifted for the edit only.
proc eco_connect {iterm net} {
    set inst [$iterm getInst]
    set old [$iterm getNet]
    if {$old ne "NULL" && [$old getName] eq [$net getName]} {
        return
    }
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {$old ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    $inst setDoNotTouch $kept
    eco_changed_net $old
    eco_changed_net $net
    eco_say [format "  %-46s %s -> %s" [eco_pin_name $iterm] \
        [expr {$old eq "NULL" ? "open" : [$old getName]}] [$net getName]]
}

proc eco_disconnect {iterm} {
    set inst [$iterm getInst]
    set old [$iterm getNet]
    if {$old eq "NULL"} return
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $inst setDoNotTouch $kept
    eco_changed_net $old
    eco_say [format "  %-46s %s -> open" [eco_pin_name $iterm] [$old getName]]
}

proc eco_new_net {name} {
    if {[eco_net_or_null $name] ne "NULL"} {
        eco_fail "net $name exists already"
    }
    return [odb::dbNet_create [ord::get_db_block] $name]
}

# A tie net of the group with a load to spare under Liberty's fanout limit
proc spare_group_tie {inst level} {
    set group [spare_group $inst]
    set best NULL
    set loads 1e9
    foreach candidate [[ord::get_db_block] getInsts] {
        if {![regexp "^spare_${group}_tie$level\\d+\$" [$candidate getName]]} continue
        foreach iterm [$candidate getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set count [expr {[llength [[$iterm getNet] getITerms]] - 1}]
            if {$count < $loads} {
                set best [$iterm getNet]
                set loads $count
            }
        }
    }
    if {$best eq "NULL" || $loads >= 8} {
        eco_fail "group $group has no tie$level with a free load"
    }
    return $best
}

# ------------------------------------------------------------------------------
# Step output
# ------------------------------------------------------------------------------

# The changed nets lose their wiring, and the step's database, its DEF and
# the list of nets to route are written for eco_metal/route.py.
proc eco_write_step {step} {
    set block [ord::get_db_block]
    set stream [open $::build_dir/${step}_nets.txt w]
    set wired 0
    foreach name $::eco_changed {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr wired
        }
        puts $stream $name
    }
    close $stream
    eco_say "[llength $::eco_changed] nets to route, $wired of them lose their wiring"

    set stream [open $::build_dir/reports/${step}_changes.rpt w]
    puts $stream [join $::eco_log \n]
    close $stream

    write_db $::build_dir/${step}_edit.odb
    write_def $::build_dir/${step}_edit.def
}
