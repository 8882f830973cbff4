# ==============================================================================
# report_eco_nets.tcl    Driver and loads of each net that an ECO changed
# ==============================================================================

# Usage: REPORT_ODB=build/eco_metal/rehearsal/final.odb \
#        REPORT_NETS=build/eco_metal/rehearsal/change_nets.txt \
#            openroad -exit -no_init scripts/report_eco_nets.tcl
#
# For each net named in the first word of a line of REPORT_NETS (the ECO
# stage's list of changed nets), prints its driver, its number of loads and
# the Manhattan distance between pin centres from the driver to the farthest
# load. The rehearsal's record takes its distances from this report. It
# stops with an error on a missing file, a missing net or a net without a
# driver that has loads.

foreach name {REPORT_ODB REPORT_NETS} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        puts "report_eco_nets: FAIL, $name is not set or names no file"
        exit 1
    }
}

read_db $::env(REPORT_ODB)
set block [ord::get_db_block]

proc pin_place {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

set names {}
set stream [open $::env(REPORT_NETS)]
foreach line [split [read $stream] \n] {
    if {[string trim $line] ne ""} {
        lappend names [lindex [split [string trim $line]] 0]
    }
}
close $stream
if {$names eq {}} {
    puts "report_eco_nets: FAIL, $::env(REPORT_NETS) names no net"
    exit 1
}

set failures 0
puts [format "%-45s %-50s %5s %9s  %s" net driver loads far_um farthest_load]
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        puts "FAIL no net $name"
        incr failures
        continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {[$iterm isOutputSignal]} {
            set driver [list $pin {*}[pin_place $iterm]]
        } else {
            lappend loads [list $pin {*}[pin_place $iterm]]
        }
    }
    if {$driver eq "" && $loads ne {}} {
        puts "FAIL net $name has loads and no driver"
        incr failures
        continue
    }
    set far 0.0
    set far_pin "-"
    foreach load $loads {
        set distance [expr {(abs([lindex $load 1] - [lindex $driver 1]) +
                             abs([lindex $load 2] - [lindex $driver 2])) / 1000.0}]
        if {$distance > $far} {
            set far $distance
            set far_pin [lindex $load 0]
        }
    }
    puts [format "%-45s %-50s %5d %9.1f  %s" $name [expr {$driver eq "" ? "-" : [lindex $driver 0]}] \
              [llength $loads] $far $far_pin]
}

if {$failures} {
    puts "report_eco_nets: FAIL, $failures nets"
    exit 1
}
puts "report_eco_nets: PASS, [llength $names] nets"
