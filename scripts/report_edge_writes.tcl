# ==============================================================================
# report_edge_writes.tcl    Edge SRAM write registers and their reach
# ==============================================================================

# Usage: REPORT_ODB=build/flow/final.odb REPORT_FILE=build/spares/edge_writes.rpt \
#            openroad -exit -no_init scripts/report_edge_writes.tcl

source flow/settings.tcl

set lines    {}
set failures 0

proc say {text} {
    lappend ::lines $text
}
proc fail {rule text} {
    say "FAIL $rule: $text"
    incr ::failures
}
proc finish {} {
    say ""
    say [expr {$::failures ? "report_edge_writes: FAIL ($::failures)" : "report_edge_writes: PASS"}]
    if {[info exists ::report_file]} {
        set stream [open $::report_file w]
        puts $stream [join $::lines \n]
        close $stream
    }
    foreach line $::lines {
        puts $line
    }
    exit [expr {$::failures ? 1 : 0}]
}

foreach variable {REPORT_ODB REPORT_FILE} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        fail setup "$variable is not set"
        finish
    }
}
set database    $::env(REPORT_ODB)
set report_file $::env(REPORT_FILE)
file mkdir [file dirname $report_file]
say "report_edge_writes: $database"
if {![file exists $database]} {
    fail database "$database does not exist"
    finish
}
read_db $database
set block [ord::get_db_block]

proc plain {name} {
    return [string map {\\ {}} $name]
}
proc microns {value} {
    return [format %.2f [expr {$value / 1000.0}]]
}
proc centre {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc manhattan {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return ""
}
proc inputs_of {inst} {
    set inputs {}
    foreach term [$inst getITerms] {
        if {[$term isInputSignal]} {
            lappend inputs $term
        }
    }
    return $inputs
}

set scan_family "[regsub {_\d+$} $scan_flop {}]_*"
proc is_register {inst} {
    return [string match $::scan_family [[$inst getMaster] getName]]
}
proc stage_of {master} {
    if {[string match sg13g2_dlygate* $master]} {
        return delay
    } elseif {[string match sg13g2_buf_* $master]} {
        return buffer
    } elseif {[string match sg13g2_inv_* $master]} {
        return inverter
    }
    return ""
}

# ------------------------------------------------------------------------------
# Edge SRAMs
# ------------------------------------------------------------------------------

set srams {}
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    if {[[$inst getMaster] getName] eq $edge_sram && [regexp {^u_setup\.u_edge_sram(\d+)\.u_macro$} $name -> index]} {
        dict set srams $index $inst
    }
}
if {[dict size $srams] != 2} {
    fail srams "[dict size $srams] edge SRAMs u_setup.u_edge_sram*.u_macro of $edge_sram found, not 2"
    finish
}

# ------------------------------------------------------------------------------
# Write pins back to their registers
# ------------------------------------------------------------------------------

# Each address, data and write-side enable pin is followed back through
# buffers, delay cells and inverters alone. A pin that ends on other logic
# is listed with the registers of that gate's inputs, one gate deep.
set write_pins {A_ADDR* A_DIN* A_WEN A_MEN A_REN}
set reached {}
set through_logic {}
set floating {}
dict for {index sram} $srams {
    foreach term [$sram getITerms] {
        set pin [[$term getMTerm] getName]
        if {![$term isInputSignal]} continue
        set wanted 0
        foreach pattern $write_pins {
            if {[string match $pattern $pin]} {
                set wanted 1
            }
        }
        if {!$wanted} continue
        set net [$term getNet]
        set stages {buffer 0 delay 0 inverter 0}
        set found ""
        set undriven 0
        while 1 {
            set driver [expr {$net eq "NULL" ? "" : [driver_of $net]}]
            if {$driver eq ""} {
                set undriven 1
                break
            }
            set inst [$driver getInst]
            if {[is_register $inst]} {
                set found $driver
                break
            }
            set stage [stage_of [[$inst getMaster] getName]]
            if {$stage eq ""} {
                set registers {}
                foreach input [inputs_of $inst] {
                    set source [expr {[$input getNet] eq "NULL" ? "" : [driver_of [$input getNet]]}]
                    if {$source ne "" && [is_register [$source getInst]]} {
                        lappend registers "[plain [[$source getInst] getName]] [microns [manhattan [centre $source] [centre $term]]] um"
                    }
                }
                lappend through_logic [list $index $pin "[plain [$inst getName]] ([[$inst getMaster] getName])" $registers]
                break
            }
            dict incr stages $stage
            set net [[lindex [inputs_of $inst] 0] getNet]
        }
        if {$found ne ""} {
            set register [plain [[$found getInst] getName]]
            dict lappend reached $register [list $index $pin [manhattan [centre $found] [centre $term]] {*}[dict values $stages]]
        } elseif {$undriven} {
            lappend floating "u_edge_sram$index $pin"
        }
    }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

proc kind_of {pins} {
    set kinds {}
    foreach pin $pins {
        dict set kinds [expr {[string match A_DIN* $pin] ? "data" : [string match A_ADDR* $pin] ? "address" : "enable"}] 1
    }
    return [join [dict keys $kinds] ,]
}

say "Manhattan distance from the register's Q pin to the SRAM pin, pin centres"
say "stages: buffers, delay cells and inverters between them"
say ""
say [format "%-44s %-8s %-6s  %-10s %9s %7s  %-10s %9s %7s" register kind shared \
    "sram0 pin" "sram0 um" stages "sram1 pin" "sram1 um" stages]
set largest {}
set shared_count 0
foreach register [lsort -dictionary [dict keys $reached]] {
    set by_sram {}
    set pins {}
    foreach entry [dict get $reached $register] {
        lassign $entry index pin distance buffers delays inverters
        lappend pins $pin
        if {![dict exists $by_sram $index] || [lindex [dict get $by_sram $index] 1] < $distance} {
            dict set by_sram $index [list $pin $distance "$buffers/$delays/$inverters"]
        }
    }
    set shared [expr {[dict size $by_sram] == 2}]
    if {$shared} {
        incr shared_count
    }
    set columns {}
    foreach index {0 1} {
        if {[dict exists $by_sram $index]} {
            lassign [dict get $by_sram $index] pin distance stages
            lappend columns $pin [microns $distance] $stages
            set key "$index [expr {$shared ? "shared" : "own"}]"
            if {![dict exists $largest $key] || [lindex [dict get $largest $key] 0] < $distance} {
                dict set largest $key [list $distance $register $pin $stages]
            }
        } else {
            lappend columns - - -
        }
    }
    say [format "%-44s %-8s %-6s  %-10s %9s %7s  %-10s %9s %7s" $register [kind_of $pins] \
        [expr {$shared ? "yes" : "no"}] {*}$columns]
}
say "(stages as buffers/delay cells/inverters)"

say ""
say "Largest distance by SRAM"
foreach index {0 1} {
    foreach class {shared own} {
        if {[dict exists $largest "$index $class"]} {
            lassign [dict get $largest "$index $class"] distance register pin stages
            say [format "  u_edge_sram%d %-6s registers: %s um, %s to %s, stages %s" $index $class [microns $distance] $register $pin $stages]
        } else {
            say [format "  u_edge_sram%d %-6s registers: none" $index $class]
        }
    }
}

say ""
say "Pins driven by logic, with the registers on that gate's inputs"
foreach entry $through_logic {
    lassign $entry index pin gate registers
    say [format "  u_edge_sram%d %-6s %s: %s" $index $pin $gate [expr {[llength $registers] ? [join $registers {, }] : "no register one gate back"}]]
}

if {[llength $floating]} {
    fail pins "[llength $floating] write pins on no driven net, first: [lrange $floating 0 3]"
}
if {!$shared_count} {
    fail shared "no register reaches both edge SRAMs through buffers and inverters alone"
} else {
    say ""
    say "$shared_count registers reach both edge SRAMs, [expr {[dict size $reached] - $shared_count}] reach one"
}
finish
