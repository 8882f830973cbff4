# ==============================================================================
# report_cells.tcl    Instance counts by kind, netlist to final database
# ==============================================================================

# Usage: CELLS_NETLIST=build/flow/synth.v CELLS_ODB="build/flow/place.odb build/flow/final.odb"
#        CELLS_REPORT=build/cells/cells.rpt openroad -exit -no_init scripts/report_cells.tcl

source flow/settings.tcl

# Counting needs no Liberty, so the netlist is linked against LEF alone.
suppress_message ORD 2011

# ------------------------------------------------------------------------------
# Kinds and their rules
# ------------------------------------------------------------------------------

# Kind, label, then rules of master class, master and instance name, each a
# regular expression. An instance is of a kind when one of its rules matches
# all three, and it must be of exactly one kind. Names are read without
# escapes. Synthesis names come from Yosys (g123_, _123_, flops ending in
# their cell type such as $_DFFE_PP_) and from the clock gate wrapper
# (u_cell). The flow's names come from its scripts and OpenROAD's defaults.
set kind_table {
    logic  "synthesis logic"                  {{^CORE$ {^sg13g2_(?!tie)} {^(.*\.)?(g[0-9]+_|_[0-9]+_)$}}}
    flop   "synthesis flops"                  {{^CORE$ {^sg13g2_s?df} {\$_[A-Z0-9_]+_$}}}
    gate   "synthesis clock gates"            {{^CORE$ {^sg13g2_s?lgcp_} {^(?!clone_)(.*\.)?u_cell$}}}
    scan   "scan port gates"                  {{. . {^scan_(in|out)_gate_[0-9]+$}}}
    tie    "tie cells"                        {{. {^sg13g2_tie(hi|lo)$} .}}
    tap    "tap cells"                        {{^CORE_WELLTAP$ . .}}
    port   "port buffers"                     {{. . {^(input|output)[0-9]+$}}}
    repair "repair buffers"                   {{. . {^(fanout|wire|load_slew|max_cap|rebuffer)[0-9]+$}}}
    clock  "clock-tree buffers and inverters" {
        {. . {^(clkbuf_|clkload[0-9]|delaybuf_)}}
        {. . {^(clksink_buf_|clktwin_buf_|sram_clkbuf_|portclk_buf_)[0-9]+$}}
    }
    clone  "clock-tree gate clones"           {{^CORE$ {^sg13g2_s?lgcp_} {^clone_[0-9]+_}}}
    hold   "hold delay cells"                 {{. . {^hold[0-9]+$}}}
    eco    "ECO cells"                        {{. . {^eco[23]?_}}}
    diode  "antenna diodes"                   {{. {^sg13g2_antennanp$} .}}
    fill   "fill and decap"                   {{. {^sg13g2_(fill|decap)_[0-9]+$} .}}
    macro  "macros"                           {{^BLOCK . .}}
}

set kinds {}
foreach {kind label rules} $kind_table {
    dict set kinds $kind [list $label $rules]
}

# CELLS_DROP takes out the rules of one kind, to see the check fail
if {[info exists ::env(CELLS_DROP)] && $::env(CELLS_DROP) ne ""} {
    set drop $::env(CELLS_DROP)
    if {![dict exists $kinds $drop]} {
        puts "FAIL report_cells: CELLS_DROP names no kind: $drop"
        exit 1
    }
    dict set kinds $drop [list [lindex [dict get $kinds $drop] 0] {}]
    puts "report_cells: rules of $drop taken out"
}

# ------------------------------------------------------------------------------
# Counting
# ------------------------------------------------------------------------------

# The rules that a master passes, with their name patterns
proc master_rules {master} {
    set type [$master getType]
    set name [$master getName]
    set rules {}
    dict for {kind entry} $::kinds {
        foreach rule [lindex $entry 1] {
            lassign $rule type_pattern master_pattern name_pattern
            if {[regexp -- $type_pattern $type] && [regexp -- $master_pattern $name]} {
                lappend rules $kind $name_pattern
            }
        }
    }
    return $rules
}

# Counts by kind, the pins that tie cells drive, and the instances of no kind
# or of two
proc count_block {block} {
    set counts {}
    dict for {kind entry} $::kinds {
        dict set counts $kind 0
    }
    set ties {}
    set unclassified {}
    set ambiguous {}
    set rules_of {}

    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set master_name [$master getName]
        if {![dict exists $rules_of $master_name]} {
            dict set rules_of $master_name [master_rules $master]
        }
        set name [string map {\\ {}} [$inst getName]]
        set found {}
        foreach {kind pattern} [dict get $rules_of $master_name] {
            if {[regexp -- $pattern $name] && [lsearch -exact $found $kind] < 0} {
                lappend found $kind
            }
        }

        switch [llength $found] {
            0 { lappend unclassified "$name ($master_name)" }
            1 { dict incr counts $found }
            default { lappend ambiguous "$name ($master_name): [join $found {, }]" }
        }
        if {$found eq "tie"} {
            foreach load [tie_loads $inst] {
                dict incr ties $load
            }
        }
    }
    return [list $counts $ties $unclassified $ambiguous]
}

# The pins that a tie cell drives: flop resets, macro pins or other inputs
proc tie_loads {inst} {
    set loads {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isInputSignal]} continue
            set master [[$load getInst] getMaster]
            if {[$master isBlock]} {
                lappend loads "macro pins"
            } elseif {[regexp {^sg13g2_s?df} [$master getName]] && [[$load getMTerm] getName] eq "RESET_B"} {
                lappend loads "flop resets"
            } else {
                lappend loads "other inputs"
            }
        }
    }
    return $loads
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

set failures 0
set columns {}
set results {}

proc add_result {label path block} {
    set start [clock seconds]
    lassign [count_block $block] counts ties unclassified ambiguous
    dict set ::results $label [list $counts $ties]
    lappend ::columns $label $path
    set total 0
    dict for {kind count} $counts {
        incr total $count
    }
    set all [llength [$block getInsts]]
    puts "report_cells: $path, $total of $all instances by kind, [expr {[clock seconds] - $start}] s"
    foreach {what list} [list "of no kind" $unclassified "of two kinds" $ambiguous] {
        if {[llength $list]} {
            puts "FAIL report_cells: $path has [llength $list] instances $what, such as"
            foreach line [lrange $list 0 9] {
                puts "    $line"
            }
            incr ::failures
        }
    }
}

# The netlist is linked against the kit's LEF, as the floorplan reads it.
if {[info exists ::env(CELLS_NETLIST)] && $::env(CELLS_NETLIST) ne ""} {
    set netlist $::env(CELLS_NETLIST)
    if {![file exists $netlist]} {
        puts "FAIL report_cells: netlist $netlist does not exist"
        exit 1
    }
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs {
        read_lef $lef
    }
    read_verilog $netlist
    link_design $design_top
    add_result [file tail $netlist] $netlist [ord::get_db_block]
}

# Each database is read into a database object of its own.
set databases [expr {[info exists ::env(CELLS_ODB)] ? $::env(CELLS_ODB) : ""}]
foreach path $databases {
    if {![file exists $path]} {
        puts "FAIL report_cells: database $path does not exist"
        exit 1
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    add_result [file tail $path] $path [[$db getChip] getBlock]
    odb::dbDatabase_destroy $db
}

if {[llength $columns] == 0} {
    puts "FAIL report_cells: neither CELLS_NETLIST nor CELLS_ODB names an input"
    exit 1
}

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

set labels [dict keys $columns]
set first  [lindex $labels 0]
set last   [lindex $labels end]
set width  34

set lines {}
set header [format "%-${width}s" kind]
foreach label $labels {
    append header [format " %11s" $label]
}
if {[llength $labels] > 1} {
    append header [format " %11s" added]
}
lappend lines $header

proc count_of {label kind} {
    return [dict get [lindex [dict get $::results $label] 0] $kind]
}

set totals {}
set without_fill {}
dict for {kind entry} $kinds {
    set line [format "%-${width}s" [lindex $entry 0]]
    foreach label $labels {
        set count [count_of $label $kind]
        append line [format " %11d" $count]
        dict incr totals $label $count
        if {$kind ne "fill"} {
            dict incr without_fill $label $count
        }
    }
    if {[llength $labels] > 1} {
        append line [format " %+11d" [expr {[count_of $last $kind] - [count_of $first $kind]}]]
    }
    lappend lines $line
}

set standard_cells {}
foreach label $labels {
    dict set standard_cells $label [expr {[dict get $without_fill $label] - [count_of $label macro]}]
}
foreach {name sums} [list "total" $totals "total without fill" $without_fill \
                         "standard cells without fill" $standard_cells] {
    set line [format "%-${width}s" $name]
    foreach label $labels {
        append line [format " %11d" [dict get $sums $label]]
    }
    if {[llength $labels] > 1} {
        append line [format " %+11d" [expr {[dict get $sums $last] - [dict get $sums $first]}]]
    }
    lappend lines $line
}

lappend lines "" "pins driven by tie cells"
foreach load {"flop resets" "macro pins" "other inputs"} {
    set line [format "%-${width}s" "  $load"]
    foreach label $labels {
        set ties [lindex [dict get $results $label] 1]
        append line [format " %11d" [expr {[dict exists $ties $load] ? [dict get $ties $load] : 0}]]
    }
    lappend lines $line
}

lappend lines "" "columns:"
dict for {label path} $columns {
    lappend lines [format "  %-12s %s" $label [file normalize $path]]
}

# A failed count leaves no report behind
set text [join $lines "\n"]
puts $text
if {[info exists ::env(CELLS_REPORT)] && $::env(CELLS_REPORT) ne ""} {
    file delete $::env(CELLS_REPORT)
    if {$failures == 0} {
        set stream [open $::env(CELLS_REPORT) w]
        puts $stream $text
        close $stream
    }
}

if {$failures} {
    puts "report_cells: FAIL ($failures inputs with instances of no kind or of two)"
    exit 1
}
puts "report_cells: PASS (every instance of exactly one kind)"
