# ==============================================================================
# report_spares.tcl    Spare groups, tie cells and revision ties
# ==============================================================================

# Usage: REPORT_ODB=build/flow/final.odb REPORT_FILE=build/spares/spares.rpt \
#            openroad -exit -no_init scripts/report_spares.tcl
# The groups also go to REPORT_TABLE (default: the report's name with .tsv).

source flow/settings.tcl
source flow/lib/spare.tcl

set lines    {}
set failures 0

proc say {text} {
    lappend ::lines $text
}
proc fail {rule text} {
    say "FAIL $rule: $text"
    incr ::failures
}
proc pass {rule text} {
    say "pass $rule: $text"
}
proc title {text} {
    say ""
    say "-- $text [string repeat - [expr {max(3, 74 - [string length $text])}]]"
}
proc finish {} {
    set verdict [expr {$::failures ? "report_spares: FAIL ($::failures)" : "report_spares: PASS"}]
    say ""
    say $verdict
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

# A section that stops on a script error fails, and the rest still run.
proc section {name body} {
    title $name
    if {[catch {uplevel 1 $body} message]} {
        fail $name "the section stopped: [lindex [split $message \n] 0]"
    }
}

foreach variable {REPORT_ODB REPORT_FILE} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        fail setup "$variable is not set"
        finish
    }
}
set database    $::env(REPORT_ODB)
set report_file $::env(REPORT_FILE)
set table_file  [expr {[info exists ::env(REPORT_TABLE)] ? $::env(REPORT_TABLE) : "[file rootname $report_file].tsv"}]
file mkdir [file dirname $report_file]
file delete -force $table_file
set table_written 0
say "report_spares: $database"
if {![file exists $database]} {
    fail database "$database does not exist"
    finish
}

# The standard cells' Liberty tells the registers apart.
if {[catch {
    read_liberty [lindex [dict get $corner_libs slow] 0]
    read_db $database
} message]} {
    fail database "cannot read $database: [lindex [split $message \n] 0]"
    finish
}
set block [ord::get_db_block]
set die   [$block getDieArea]

# ------------------------------------------------------------------------------
# Geometry and netlist helpers
# ------------------------------------------------------------------------------

proc plain {name} {
    return [string map {\\ {}} $name]
}
proc um {value} {
    return [expr {round($value * 1000)}]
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
proc euclidean {a b} {
    return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}
proc box_list {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc overlap {one two} {
    lassign $one ax1 ay1 ax2 ay2
    lassign $two bx1 by1 bx2 by2
    return [expr {$ax1 < $bx2 && $ax2 > $bx1 && $ay1 < $by2 && $ay2 > $by1}]
}
proc beyond {inner outer} {
    lassign $inner ax1 ay1 ax2 ay2
    lassign $outer bx1 by1 bx2 by2
    return [expr {max(0, $bx1 - $ax1, $ax2 - $bx2, $by1 - $ay1, $ay2 - $by2)}]
}
proc string_property {name} {
    set property [odb::dbStringProperty_find $::block $name]
    return [expr {$property eq "NULL" ? "" : [$property getValue]}]
}
proc boxes_of {text} {
    set boxes {}
    foreach {x1 y1 x2 y2} $text {
        lappend boxes [list [um $x1] [um $y1] [um $x2] [um $y2]]
    }
    return $boxes
}

proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return ""
}
proc loads_of {net} {
    set loads {}
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            lappend loads $term
        }
    }
    return $loads
}
proc is_buffer {master} {
    return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}
proc is_inverter {master} {
    return [string match sg13g2_inv_* $master]
}
proc single_input {inst} {
    set inputs [lsearch -all -inline -not [lmap term [$inst getITerms] {expr {[$term isInputSignal] ? $term : ""}}] {}]
    return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}]
}
proc single_output {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return ""
}

# ------------------------------------------------------------------------------
# Database
# ------------------------------------------------------------------------------

set routed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
say "block [$block getName], [llength [$block getInsts]] instances, [expr {$routed ? "routed" : "not routed"}]"

set kx [expr {[$die dx] / 5}]
set ky [expr {[$die dy] / 4}]
set keepout [list 0 0 $kx $ky]
set macro_halo [um 12.0]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lassign [box_list [$inst getBBox]] x1 y1 x2 y2
        lappend macros [list [plain [$inst getName]] \
            [list [expr {$x1 - $macro_halo}] [expr {$y1 - $macro_halo}] [expr {$x2 + $macro_halo}] [expr {$y2 + $macro_halo}]]]
    }
}

set regions {}
foreach property [odb::dbProperty_getProperties $block] {
    if {[regexp {^region:(.+)$} [$property getName] -> unit]} {
        dict set regions $unit [boxes_of [string_property [$property getName]]]
    }
}
set tier_gap [boxes_of [string_property tier_gap]]

set required_regions {gen_lane[0] gen_lane[1] gen_lane[2] gen_lane[3] u_setup u_slope_divider u_slope u_merge u_apb u_regs u_mbist corridor}
set kinds {flop {clock gate} nand2 nor2 inv mux2 xor2 a21oi o21ai buf_4 {delay cell} diode}
set kind_of_role {flop flop gate {clock gate} nand nand2 nor nor2 inv inv mux mux2 xor xor2
                  aoi a21oi oai o21ai buf buf_4 dly {delay cell} diode diode}

# Roles, masters and tied inputs of one group, ties last
set group_roles  {}
set group_inputs {}
foreach {role master inputs} $spare_cells {
    dict set group_roles $role $master
    dict set group_inputs $role $inputs
}
dict for {level count} [spare_tie_counts] {
    set tie [lindex [expr {$level eq "hi" ? $tie_high : $tie_low}] 0]
    for {set number 0} {$number < $count} {incr number} {
        dict set group_roles tie$level$number $tie
    }
}
set group_size [dict size $group_roles]

# ------------------------------------------------------------------------------
# Spare groups by region
# ------------------------------------------------------------------------------

set groups {}
section groups {
    foreach property [odb::dbProperty_getProperties $block] {
        if {![regexp {^spare:(.+)$} [$property getName] -> number]} continue
        set value [string_property [$property getName]]
        if {![regexp {^\d{3}$} $number] || [llength $value] != 3
            || ![string is double -strict [lindex $value 1]] || ![string is double -strict [lindex $value 2]]} {
            fail groups "property [$property getName] reads \"$value\", not \"<region> <x> <y>\""
            continue
        }
        dict set groups $number [dict create region [lindex $value 0] point [lrange $value 1 2]]
    }

    # Cells of every recorded group, and spare cells of no recorded group
    set missing {}
    set wrong {}
    set strays {}
    foreach inst [$block getInsts] {
        set name [plain [$inst getName]]
        if {![regexp {^spare_(\d{3})_(.+)$} $name -> number role]} continue
        if {![dict exists $groups $number] || ![dict exists $group_roles $role]} {
            lappend strays $name
        }
    }
    dict for {number group} $groups {
        set cells {}
        foreach {role master} $group_roles {
            set inst [$block findInst "spare_${number}_$role"]
            if {$inst eq "NULL"} {
                lappend missing "spare_${number}_$role"
                continue
            }
            if {[[$inst getMaster] getName] ne $master} {
                lappend wrong "spare_${number}_$role is [[$inst getMaster] getName], not $master"
            }
            dict set cells $role $inst
        }
        dict set groups $number cells $cells
    }

    set by_region {}
    dict for {number group} $groups {
        dict lappend by_region [dict get $group region] $number
    }
    say [format "%-14s %7s %7s" region groups cells]
    foreach region [lsort -unique [list {*}$required_regions {*}[dict keys $by_region]]] {
        set numbers [expr {[dict exists $by_region $region] ? [dict get $by_region $region] : {}}]
        set count 0
        foreach number $numbers {
            incr count [dict size [dict get $groups $number cells]]
        }
        say [format "%-14s %7d %7d" $region [llength $numbers] $count]
        if {$region ni $required_regions} {
            fail groups "[llength $numbers] groups in $region, which is no spare region"
        } elseif {![llength $numbers]} {
            fail groups "no group in $region"
        }
    }
    foreach region $required_regions {
        if {$region ne "corridor" && (![dict exists $regions $region] || ![llength [dict get $regions $region]])} {
            fail groups "the database records no box for region:$region"
        }
    }
    if {![dict size $groups]} {
        fail groups "the database records no spare group"
    }
    if {[llength $missing]} {
        fail groups "[llength $missing] cells of recorded groups are missing, first: [lrange $missing 0 3]"
    }
    if {[llength $wrong]} {
        fail groups "[llength $wrong] spare cells have another master, first: [lrange $wrong 0 1]"
    }
    if {[llength $strays]} {
        fail groups "[llength $strays] spare cells belong to no recorded group, first: [lrange $strays 0 3]"
    }
    if {[dict size $groups] && ![llength $missing] && ![llength $wrong] && ![llength $strays]} {
        pass groups "[dict size $groups] groups of $group_size cells each in [dict size $by_region] regions"
    }
}

# ------------------------------------------------------------------------------
# Group places
# ------------------------------------------------------------------------------

# A group's place is the box around its cells as placed. A fenced group must
# lie wholly inside its region and a corridor group wholly outside every
# region. None may touch the keep-out, a macro with its halo or the tier gap.
section places {
    if {![llength $tier_gap]} {
        fail places "the database records no tier_gap box"
    }
    set misplaced {}
    set checked 0
    dict for {number group} $groups {
        set cells [dict get $group cells]
        if {![dict size $cells]} continue
        set region [dict get $group region]
        set box {}
        set faults {}
        dict for {role inst} $cells {
            set cell [box_list [$inst getBBox]]
            if {![$inst isPlaced]} {
                lappend faults "$role unplaced"
            }
            if {$box eq ""} {
                set box $cell
            } else {
                set box [list [expr {min([lindex $box 0], [lindex $cell 0])}] [expr {min([lindex $box 1], [lindex $cell 1])}] \
                              [expr {max([lindex $box 2], [lindex $cell 2])}] [expr {max([lindex $box 3], [lindex $cell 3])}]]
            }
            if {$region eq "corridor"} {
                dict for {unit unit_boxes} $regions {
                    foreach region_box $unit_boxes {
                        if {[overlap $cell $region_box]} {
                            lappend faults "$role in the region of $unit"
                        }
                    }
                }
            } elseif {[dict exists $regions $region]} {
                set outside [um 1e6]
                foreach region_box [dict get $regions $region] {
                    set beyond [beyond $cell $region_box]
                    if {$beyond < $outside} {
                        set outside $beyond
                    }
                }
                if {$outside > 0} {
                    lappend faults "$role [microns $outside] um outside $region"
                }
            } else {
                lappend faults "no region:$region recorded"
            }
            if {[overlap $cell $keepout]} {
                lappend faults "$role in the keep-out"
            }
            foreach macro $macros {
                if {[overlap $cell [lindex $macro 1]]} {
                    lappend faults "$role on [lindex $macro 0] or its halo"
                }
            }
            foreach gap_box $tier_gap {
                if {[overlap $cell $gap_box]} {
                    lappend faults "$role in the tier gap"
                }
            }
        }
        dict set groups $number box $box
        incr checked
        if {[llength $faults]} {
            lappend misplaced "spare_$number ($region): [join [lrange $faults 0 1] {, }][expr {[llength $faults] > 2 ? " and [expr {[llength $faults] - 2}] more" : ""}]"
        }
    }
    if {!$checked} {
        fail places "no group to check"
    } elseif {[llength $misplaced]} {
        fail places "[llength $misplaced] of $checked groups misplaced, first: [lrange $misplaced 0 2]"
    } else {
        pass places "$checked groups inside their regions, clear of the keep-out, macros with [microns $macro_halo] um halo and the tier gap"
    }
}

# ------------------------------------------------------------------------------
# Free spares
# ------------------------------------------------------------------------------

set scan_family "[regsub {_\d+$} $scan_flop {}]_*"
set gate_family "[regsub {_\d+$} $scan_gate {}]_*"

# A spare flop's Q may feed only the scan chain: SCD pins and port gates,
# through chain buffers.
proc chain_only {net} {
    if {[llength [$net getBTerms]]} {
        return 0
    }
    foreach term [loads_of $net] {
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        set pin [[$term getMTerm] getName]
        if {[is_buffer $master]} {
            set output [single_output $inst]
            if {$output ne "" && [$output getNet] ne "NULL" && ![chain_only [$output getNet]]} {
                return 0
            }
        } elseif {!([string match $::scan_family $master] && $pin eq "SCD")
                  && !([string match $::gate_family $master] && $pin eq "A")} {
            return 0
        }
    }
    return 1
}

# Why a spare is not free, or "" when it is
proc spare_use {number role inst} {
    set master [[$inst getMaster] getName]
    foreach {pin level} [dict get $::group_inputs $role] {
        set term [$inst findITerm $pin]
        set net [expr {$term eq "NULL" ? "NULL" : [$term getNet]}]
        if {$net eq "NULL"} {
            return "$pin open"
        }
        set driver [driver_of $net]
        set expected "spare_${number}_tie$level"
        if {$driver eq "" || ![string match $expected* [plain [[$driver getInst] getName]]]} {
            return "$pin not on a tie$level of its group"
        }
    }
    foreach term [$inst getITerms] {
        if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
        set net [$term getNet]
        if {$master eq $::scan_flop} {
            if {![chain_only $net]} {
                return "[[$term getMTerm] getName] drives more than the chain"
            }
        } elseif {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
            return "[[$term getMTerm] getName] connected"
        }
    }
    return ""
}

# Every input of a spare is on a net, whether a tie, its clock or a fix's
# logic: a floating input fails.
set free {}
section free {
    set used {}
    set floating {}
    dict for {number group} $groups {
        dict for {role inst} [dict get $group cells] {
            foreach term [$inst getITerms] {
                if {[$term isInputSignal] && [$term getNet] eq "NULL"} {
                    lappend floating "spare_${number}_$role/[[$term getMTerm] getName]"
                }
            }
            if {[string match tie* $role]} continue
            set reason [spare_use $number $role $inst]
            if {$reason eq ""} {
                dict lappend free [dict get $kind_of_role [regsub {\d+$} $role {}]] [list [centre $inst] spare_${number}_$role]
            } else {
                lappend used "spare_${number}_$role: $reason"
                dict lappend groups $number used $role
            }
        }
    }
    say [format "%-12s %6s" kind free]
    foreach kind $kinds {
        say [format "%-12s %6d" $kind [expr {[dict exists $free $kind] ? [llength [dict get $free $kind]] : 0}]]
    }
    say "[llength $used] spare cells in use"
    foreach text [lrange $used 0 19] {
        say "  $text"
    }
    if {[llength $used] > 20} {
        say "  ... [expr {[llength $used] - 20}] more"
    }
    if {[llength $floating]} {
        fail free "[llength $floating] spare inputs on no net, first: [lrange $floating 0 3]"
    } elseif {[dict size $groups]} {
        pass free "every input of every spare cell is on a net"
    }
}

# ------------------------------------------------------------------------------
# Register to nearest free spare
# ------------------------------------------------------------------------------

# Cell centres. Free spares are bucketed on a 100 um grid and searched ring
# by ring, until every unsearched bucket lies beyond the best found.
section distances {
    set registers {}
    foreach cell [all_registers -edge_triggered -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[string match spare_* [$inst getName]] || [[$inst getMaster] isBlock]} continue
        lappend registers [list [centre $inst] [plain [$inst getName]]]
    }
    if {![llength $registers]} {
        error "no register found"
    }
    say "largest distance from any of [llength $registers] registers (every edge-triggered cell but the spares)"
    say "to the nearest free spare of each kind, between cell centres, Manhattan as the headline figure"
    set step [um 100.0]
    set columns [expr {[$die dx] / $step + 1}]
    set rows    [expr {[$die dy] / $step + 1}]
    say [format "%-12s %6s %14s %14s  %s" kind free "Manhattan um" "Euclidean um" "register at the largest (Manhattan)"]
    set missing_kinds {}
    foreach kind $kinds {
        if {![dict exists $free $kind]} {
            lappend missing_kinds $kind
            say [format "%-12s %6d %14s %14s" $kind 0 none none]
            continue
        }
        set buckets {}
        foreach spare [dict get $free $kind] {
            lassign [lindex $spare 0] x y
            dict lappend buckets "[expr {$x / $step}] [expr {$y / $step}]" [lindex $spare 0]
        }
        set worst_manhattan 0
        set worst_euclidean 0.0
        set worst_register ""
        foreach register $registers {
            lassign $register point name
            lassign $point x y
            set column [expr {$x / $step}]
            set row    [expr {$y / $step}]
            set best_manhattan ""
            set best_euclidean ""
            for {set ring 0} {$ring <= max($columns, $rows)} {incr ring} {
                for {set dx -$ring} {$dx <= $ring} {incr dx} {
                    for {set dy -$ring} {$dy <= $ring} {incr dy} {
                        if {max(abs($dx), abs($dy)) != $ring} continue
                        set key "[expr {$column + $dx}] [expr {$row + $dy}]"
                        if {![dict exists $buckets $key]} continue
                        foreach spare [dict get $buckets $key] {
                            set manhattan [manhattan $point $spare]
                            set euclidean [euclidean $point $spare]
                            if {$best_manhattan eq "" || $manhattan < $best_manhattan} {
                                set best_manhattan $manhattan
                            }
                            if {$best_euclidean eq "" || $euclidean < $best_euclidean} {
                                set best_euclidean $euclidean
                            }
                        }
                    }
                }
                if {$best_manhattan ne "" && $best_manhattan <= $ring * $step} break
            }
            if {$best_manhattan > $worst_manhattan} {
                set worst_manhattan $best_manhattan
                set worst_register "$name ([microns $x], [microns $y])"
            }
            if {$best_euclidean > $worst_euclidean} {
                set worst_euclidean $best_euclidean
            }
        }
        say [format "%-12s %6d %14s %14s  %s" $kind [llength [dict get $free $kind]] \
            [microns $worst_manhattan] [microns $worst_euclidean] $worst_register]
    }
    if {[llength $missing_kinds]} {
        fail distances "no free spare of kind: $missing_kinds"
    }
}

# ------------------------------------------------------------------------------
# Tie cells
# ------------------------------------------------------------------------------

# Net length is the routed wire where the net is routed, else the
# half-perimeter of its pins. Distances run from the tie's pin to each load
# pin, both at the centre of their shapes.
proc routed_length {wire} {
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set item  [odb::dbWirePathShape]
    set length 0
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $item]} {
            set shape [$item cget -shape]
            if {[$shape isSegment]} {
                incr length [$shape getLength]
            }
        }
    }
    return $length
}
proc net_length {net} {
    if {[$net getWire] ne "NULL"} {
        return [list [routed_length [$net getWire]] routed]
    }
    set points [lmap term [$net getITerms] {centre $term}]
    foreach port [$net getBTerms] {
        lappend points [centre $port]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}] estimated]
}

section ties {
    set before [string_property ties:before]
    if {![regexp {^tiehi (\d+) tielo (\d+)$} $before -> before_high before_low]} {
        fail ties "property ties:before reads \"$before\", not \"tiehi <n> tielo <n>\""
        lassign {unknown unknown} before_high before_low
    }
    set tie_masters [list [lindex $tie_high 0] [lindex $tie_low 0]]
    set shared {}
    set kept {}
    set distant_pins {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master ni $tie_masters} continue
        set name [plain [$inst getName]]
        set output [single_output $inst]
        set net [expr {$output eq "" ? "NULL" : [$output getNet]}]
        set loads [expr {$net eq "NULL" ? {} : [loads_of $net]}]
        set fanout [expr {[llength $loads] + ($net eq "NULL" ? 0 : [llength [$net getBTerms]])}]
        set class [expr {[string match spare_* $name] ? "spare" : [string match *gen_metal_rev* $name] ? "revision" : "shared"}]
        if {$class ne "shared"} {
            dict lappend kept "$class $master" $fanout
            continue
        }
        set length {0 none}
        set reach 0
        set far ""
        if {$net ne "NULL"} {
            set length [net_length $net]
            set source [centre $output]
            foreach term $loads {
                set distance [manhattan $source [centre $term]]
                if {$distance > $reach} {
                    set reach $distance
                    set far "[plain [[$term getInst] getName]]/[[$term getMTerm] getName]"
                }
                if {$distance > [um 50.0]} {
                    dict incr distant_pins [expr {[[[$term getInst] getMaster] isBlock] ? "on macros" : "on standard cells"}]
                }
            }
            foreach port [$net getBTerms] {
                set distance [manhattan $source [centre $port]]
                if {$distance > $reach} {
                    set reach $distance
                    set far "port [$port getName]"
                }
                if {$distance > [um 50.0]} {
                    dict incr distant_pins "on ports"
                }
            }
        }
        dict lappend shared $master [list $name $fanout {*}$length $reach $far]
    }

    say "before sharing: tiehi $before_high, tielo $before_low (property ties:before)"
    say "shared ties (not spare_* nor *gen_metal_rev*):"
    say [format "  %-14s %6s %7s %15s %17s %9s" master count fanout "net length um" "farthest pin um" unloaded]
    set overloaded {}
    set distant {}
    foreach master $tie_masters {
        if {![dict exists $shared $master]} {
            fail ties "no shared $master"
            continue
        }
        set entries [dict get $shared $master]
        set fanout 0
        set length 0
        set reach 0
        set unloaded 0
        set kinds_of_length {}
        foreach entry $entries {
            lassign $entry name loads wire how distance far
            set fanout [expr {max($fanout, $loads)}]
            set length [expr {max($length, $wire)}]
            set reach  [expr {max($reach, $distance)}]
            dict incr kinds_of_length $how
            if {$loads == 0} {
                incr unloaded
            }
            if {$loads > 8} {
                lappend overloaded "$name ($loads)"
            }
            if {$distance > [um 50.0]} {
                lappend distant "$name to $far ([microns $distance] um)"
            }
        }
        say [format "  %-14s %6d %7d %15s %17s %9d" $master [llength $entries] $fanout [microns $length] [microns $reach] $unloaded]
        say "  $master net lengths: [join [lmap {how count} $kinds_of_length {expr {"$count $how"}}] {, }]"
    }
    say "after sharing: [join [lmap master $tie_masters {expr {"[regsub {^sg13g2_} $master {}] [expr {[dict exists $shared $master] ? [llength [dict get $shared $master]] : 0}]"}}] {, }] shared ties"
    say "spare and revision ties (not shared):"
    say [format "  %-24s %6s %7s" ties count fanout]
    foreach class {spare revision} {
        foreach master $tie_masters {
            set fanouts [expr {[dict exists $kept "$class $master"] ? [dict get $kept "$class $master"] : {}}]
            say [format "  %-24s %6d %7s" "$class $master" [llength $fanouts] \
                [expr {[llength $fanouts] ? [tcl::mathfunc::max {*}$fanouts] : "none"}]]
        }
    }
    if {[llength $overloaded]} {
        fail ties "[llength $overloaded] shared ties over the specification's 8 loads, first: [lrange $overloaded 0 2]"
    }
    if {[llength $distant]} {
        fail ties "[llength $distant] shared ties with a pin over the specification's 50 um\
            ([join [lmap {where count} $distant_pins {expr {"$count pins $where"}}] {, }]), first: [lrange $distant 0 2]"
    }
    if {[dict size $shared] == 2 && ![llength $overloaded] && ![llength $distant]} {
        pass ties "every shared tie drives at most 8 pins within 50 um"
    }
}

# ------------------------------------------------------------------------------
# Revision ties
# ------------------------------------------------------------------------------

# The register behind each read-data port, through port buffers
proc register_behind {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match $::scan_family $master]} {
            return $inst
        }
        if {![is_buffer $master] && ![is_inverter $master]} {
            return ""
        }
        set input [single_input $inst]
        set net [expr {$input eq "" ? "NULL" : [$input getNet]}]
    }
    return ""
}

section revision {
    say "Manhattan distances between cell centres: the pair apart, and each tie to the register"
    say [format "%-4s %-5s %9s %8s %8s  %s" bit uses "apart um" "high um" "low um" register]
    set complete 0
    for {set bit 0} {$bit < 8} {incr bit} {
        set port [$block findBTerm "apb_prdata\[$bit\]"]
        set register [expr {$port eq "NULL" || [$port getNet] eq "NULL" ? "" : [register_behind [$port getNet]]}]
        if {$register eq ""} {
            fail revision "no register found behind apb_prdata\[$bit\]"
            continue
        }
        set pair {}
        set uses {}
        foreach role {u_high u_low} {
            set tie [$block findInst "u_apb.gen_metal_rev\\\[$bit\\\].u_bit.$role"]
            if {$tie eq "NULL" || ![$tie isPlaced]} {
                fail revision "bit $bit has no placed $role"
                continue
            }
            dict set pair $role $tie
            set net [[single_output $tie] getNet]
            if {$net ne "NULL" && [llength [loads_of $net]]} {
                lappend uses [string range $role 2 end]
            }
        }
        if {[dict size $pair] != 2} continue
        set high [centre [dict get $pair u_high]]
        set low  [centre [dict get $pair u_low]]
        set flop [centre $register]
        if {[llength $uses] != 1} {
            fail revision "bit $bit is read from [llength $uses] of its two ties"
        }
        say [format "%-4d %-5s %9s %8s %8s  %s" $bit [join $uses ,] [microns [manhattan $high $low]] \
            [microns [manhattan $high $flop]] [microns [manhattan $low $flop]] [plain [$register getName]]]
        incr complete
    }
    if {$complete == 8} {
        pass revision "8 revision pairs placed, each read from one tie"
    }
}

# ------------------------------------------------------------------------------
# Supply pins
# ------------------------------------------------------------------------------

# Spare and revision cells are dont_touch, which global connection skips.
section supply {
    set open {}
    set checked 0
    foreach inst [$block getInsts] {
        set name [plain [$inst getName]]
        if {![string match spare_* $name] && ![string match *gen_metal_rev* $name]} continue
        incr checked
        foreach term [$inst getITerms] {
            set type [$term getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$term getNet]
            set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
            if {$net eq "NULL" || [$net getName] ne $expected} {
                lappend open "$name [[$term getMTerm] getName]"
            }
        }
    }
    if {!$checked} {
        fail supply "no spare or revision cell to check"
    } elseif {[llength $open]} {
        fail supply "[llength $open] supply pins of spare and revision cells not on VDD or VSS, first: [lrange $open 0 3]"
    } else {
        pass supply "$checked spare and revision cells on VDD and VSS"
    }
}

# ------------------------------------------------------------------------------
# Cell area and utilization
# ------------------------------------------------------------------------------

# The floorplan check's definition: standard cells without fill and decap,
# plus macros, over the core less the keep-out
section area {
    set cell_area 0.0
    set macro_area 0.0
    set spare_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / 1e6}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
            set cell_area [expr {$cell_area + $area}]
            if {[string match spare_* [$inst getName]]} {
                set spare_area [expr {$spare_area + $area}]
            }
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / 1e6}]
    set cut_x [expr {($kx - [$core xMin]) / 1000.0}]
    set cut_y [expr {($ky - [$core yMin]) / 1000.0}]
    set usable [expr {$core_area - max(0.0, $cut_x) * max(0.0, $cut_y)}]
    say [format "standard cells %.0f um2, of which spare cells %.0f um2 (%.2f%%)" \
        $cell_area $spare_area [expr {100.0 * $spare_area / $cell_area}]]
    say [format "macros %.0f um2, core less keep-out %.0f um2" $macro_area $usable]
    say [format "utilization %.1f%%, (cells + macros) / (core less keep-out)" [expr {100.0 * ($cell_area + $macro_area) / $usable}]]
}

# ------------------------------------------------------------------------------
# Group table
# ------------------------------------------------------------------------------

# One row a group for the integration table: the box's lower left corner,
# and the roles missing, of another master or in use.
section table {
    if {![dict size $groups]} {
        error "no group to write"
    }
    set stream [open $table_file w]
    puts $stream "# database\t$database"
    puts $stream "# contents\t[join [dict values $group_roles] { }]"
    puts $stream "# roles\t[join [dict keys $group_roles] { }]"
    puts $stream "group\tregion\tx_um\ty_um\tcells\tmissing\tother_master\tin_use"
    foreach number [lsort [dict keys $groups]] {
        set group [dict get $groups $number]
        set cells [dict get $group cells]
        set box [expr {[dict exists $group box] ? [dict get $group box] : ""}]
        set missing {}
        foreach role [dict keys $group_roles] {
            if {![dict exists $cells $role]} {
                lappend missing $role
            }
        }
        set other {}
        dict for {role inst} $cells {
            if {[[$inst getMaster] getName] ne [dict get $group_roles $role]} {
                lappend other "$role=[[$inst getMaster] getName]"
            }
        }
        set used [expr {[dict exists $group used] ? [dict get $group used] : {}}]
        set place {- -}
        if {$box ne ""} {
            set place [list [microns [lindex $box 0]] [microns [lindex $box 1]]]
        }
        puts $stream [join [list spare_$number [dict get $group region] {*}$place \
            [dict size $cells] [join $missing ,] [join $other ,] [join $used ,]] \t]
    }
    close $stream
    set table_written 1
    say "[dict size $groups] groups written to $table_file"
}

# The table's last line carries the verdict, so that a table of a failed or
# stopped report is never taken for a good one.
if {$table_written} {
    set stream [open $table_file a]
    puts $stream "# verdict\t[expr {$failures ? "FAIL ($failures)" : "PASS"}]"
    close $stream
}
finish
