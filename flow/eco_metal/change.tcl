# ==============================================================================
# change.tcl    A committed change list mapped onto spare cells
# ==============================================================================

source flow/settings.tcl
source flow/lib/design.tcl
source flow/eco_metal/spares.tcl

set change_dir $::env(ECO_CHANGE)
set step       change
file mkdir $build_dir/reports
read_db $::env(ECO_START)
eco_say "start $::env(ECO_START), change list $change_dir/changes.tcl"

# ------------------------------------------------------------------------------
# Change list commands
# ------------------------------------------------------------------------------

# The change list is a Tcl file of three commands, run in this namespace:
#   revision VALUE                        metal revision in METAL_REV
#   spare LABEL MASTER -near PLACE        the nearest free spare of a master
#   connect CELL/PIN NET                  a pin moved onto a net
# PLACE is {x y} in um, {pin CELL/PIN} or {spare LABEL}. NET is {net NAME},
# {new NAME}, {pin CELL/PIN}, {tie hi|lo} from the cell's own group, or
# {reset PATTERN}, the reset net of the nearest register whose name
# matches. A spare's LABEL stands for its cell name in CELL/PIN.
namespace eval change {
    variable spares   {}
    variable new_nets {}
}

proc change::cell_pin {reference} {
    variable spares
    set slash [string last / $reference]
    set cell [string range $reference 0 [expr {$slash - 1}]]
    if {[dict exists $spares $cell]} {
        set inst [dict get $spares $cell]
        return [eco_iterm "[$inst getName]/[string range $reference [expr {$slash + 1}] end]"]
    }
    return [eco_iterm $reference]
}

proc change::place {where} {
    variable spares
    lassign $where kind value
    switch -- $kind {
        pin {
            return [eco_pin_place [cell_pin $value]]
        }
        spare {
            return [eco_center [dict get $spares $value]]
        }
    }
    if {[llength $where] == 2 && [string is double $kind] && [string is double $value]} {
        return [list [um $kind] [um $value]]
    }
    eco_fail "place $where is neither {x y}, {pin CELL/PIN} nor {spare LABEL}"
}

# The revision bit N comes from u_high (1) or u_low (0) of its pair. The
# two tie cells swap their nets, so that the one left over keeps the open
# net, and its name, that the other had in the start.
proc change::revision {value} {
    eco_say [format "metal revision 0x%02X" $value]
    for {set bit 0} {$bit < 8} {incr bit} {
        set prefix "u_apb.gen_metal_rev\[$bit\].u_bit"
        set high [eco_iterm "$prefix.u_high/L_HI"]
        set low  [eco_iterm "$prefix.u_low/L_LO"]
        if {($value >> $bit) & 1} {
            lassign [list $low $high] from to
        } else {
            lassign [list $high $low] from to
        }
        set bit_net [$from getNet]
        if {$bit_net eq "NULL" || [llength [$bit_net getITerms]] < 2} {
            eco_say "  bit $bit already reads [expr {($value >> $bit) & 1}]"
            continue
        }
        set open_net [$to getNet]
        eco_disconnect $from
        eco_disconnect $to
        eco_connect $to $bit_net
        if {$open_net ne "NULL"} {
            eco_connect $from $open_net
        }
    }
}

proc change::spare {label master option where} {
    variable spares
    if {$option ne "-near"} {
        eco_fail "spare $label: -near expected, $option given"
    }
    if {[dict exists $spares $label]} {
        eco_fail "spare $label is taken twice"
    }
    dict set spares $label [spare_take $master [place $where] "spare $label"]
}

proc change::net {reference iterm} {
    variable new_nets
    lassign $reference kind value
    switch -- $kind {
        net {
            set net [eco_net_or_null $value]
            if {$net eq "NULL"} {
                eco_fail "no net $value"
            }
            return $net
        }
        new {
            if {[dict exists $new_nets $value]} {
                return [dict get $new_nets $value]
            }
            set net [eco_new_net $value]
            dict set new_nets $value $net
            return $net
        }
        pin {
            set net [[cell_pin $value] getNet]
            if {$net eq "NULL"} {
                eco_fail "pin $value is on no net"
            }
            return $net
        }
        tie {
            if {[spare_group [$iterm getInst]] eq ""} {
                eco_fail "[eco_pin_name $iterm]: only a spare takes a tie of its group"
            }
            return [spare_group_tie [$iterm getInst] $value]
        }
        reset {
            return [reset_net $value [eco_center [$iterm getInst]]]
        }
    }
    eco_fail "net $reference is none of net, new, pin, tie or reset"
}

# The reset pin's net of the nearest register that matches, driven by
# logic and not by a tie, with a load to spare under Liberty's fanout limit
# of 8 (antenna diodes count as no load)
proc change::reset_net {pattern place} {
    set best NULL
    set best_distance 1e9
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $pattern [string map {\\ ""} [$inst getName]]]} continue
        if {[spare_group $inst] ne ""} continue
        set iterm [$inst findITerm RESET_B]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set driven 0
        foreach driver [[$iterm getNet] getITerms] {
            if {[$driver isOutputSignal] && ![string match *tie* [[[$driver getInst] getMaster] getName]]} {
                set driven 1
            }
        }
        if {!$driven} continue
        set loads 0
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal] && ![string match *antenna* [[[$load getInst] getMaster] getName]]} {
                incr loads
            }
        }
        if {$loads >= 8} continue
        set distance [eco_distance [eco_center $inst] $place]
        if {$distance < $best_distance} {
            set best [$iterm getNet]
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        eco_fail "no register with a reset matches $pattern"
    }
    return $best
}

proc change::connect {reference net_reference} {
    set iterm [cell_pin $reference]
    set net [net $net_reference $iterm]
    if {[$iterm isOutputSignal]} {
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] && $other ne $iterm} {
                eco_fail "[eco_pin_name $iterm]: net [$net getName] is driven by [eco_pin_name $other] already"
            }
        }
    }
    eco_connect $iterm $net
}

# ------------------------------------------------------------------------------
# Change list
# ------------------------------------------------------------------------------

namespace eval change [list source $change_dir/changes.tcl]

# Every changed net keeps one driver, and a net that lost its last load is
# reported
foreach name $eco_changed {
    set net [[ord::get_db_block] findNet $name]
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } else {
            incr loads
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            incr drivers
        } else {
            incr loads
        }
    }
    if {$drivers > 1} {
        eco_fail "net $name has $drivers drivers"
    }
    if {$drivers == 1 && $loads == 0} {
        eco_say "net $name now drives nothing"
    }
    if {$drivers == 0 && $loads > 0} {
        eco_fail "net $name has loads and no driver"
    }
}

eco_write_step $step
