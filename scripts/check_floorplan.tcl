# ==============================================================================
# check_floorplan.tcl    Floorplan and scan rules on a placed database
# ==============================================================================

# Usage: CHECK_ODB=build/flow/place.odb openroad -exit -no_init scripts/check_floorplan.tcl

source flow/settings.tcl

set database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build_dir/place.odb"}]
if {![file exists $database]} {
    puts "FAIL database: $database does not exist"
    exit 1
}
read_db $database

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]
set failures 0

proc fail {rule text} {
    puts "FAIL $rule: $text"
    incr ::failures
}
proc pass {rule text} {
    puts "pass $rule: $text"
}
proc um {value} {
    return [expr {round($value * 1000)}]
}
proc plain {name} {
    return [string map {\\ {}} $name]
}
proc overlaps {box x1 y1 x2 y2} {
    return [expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}]
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

set width  [$die dx]
set height [$die dy]
if {[$die xMin] != 0 || [$die yMin] != 0 || 2 * $width != 3 * $height} {
    fail aspect "die is [expr {$width / 1000.0}] x [expr {$height / 1000.0}] um, not 1.5 to 1 from the origin"
} else {
    pass aspect "die [expr {$width / 1000.0}] x [expr {$height / 1000.0}] um"
}

# ------------------------------------------------------------------------------
# Keep-out
# ------------------------------------------------------------------------------

set kx [expr {$width / 5}]
set ky [expr {$height / 4}]
set found {}

foreach row [$block getRows] {
    if {[overlaps [$row getBBox] 0 0 $kx $ky]} {
        lappend found "row [$row getName]"
    }
}
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [overlaps [$inst getBBox] 0 0 $kx $ky]} {
        lappend found "instance [plain [$inst getName]]"
    }
}
foreach port [$block getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            if {[overlaps $box 0 0 $kx $ky]} {
                lappend found "pin [$port getName]"
            }
        }
    }
}
# Signal wires are left to the sign-off routing check, which holds them to
# the keep-out's obstructions and to the top routing layer.
foreach net [$block getNets] {
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[overlaps $box 0 0 $kx $ky]} {
                lappend found "supply shape of [$net getName]"
            }
        }
    }
}
foreach fill [$block getFills] {
    set box [odb::Rect]
    $fill getRect $box
    if {[overlaps $box 0 0 $kx $ky]} {
        lappend found "fill"
    }
}
if {[llength $found]} {
    fail keepout "[llength $found] objects in the keep-out, first: [lindex $found 0]"
} else {
    pass keepout "[expr {$kx / 1000.0}] x [expr {$ky / 1000.0}] um in the southwest corner is empty"
}

# Every routing and cut layer and the placement must be blocked over it.
set blocked {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $kx && [$box yMax] >= $ky} {
        lappend blocked [[$box getTechLayer] getName]
    }
}
set open {}
foreach layer [$tech getLayers] {
    if {[$layer getType] in {ROUTING CUT} && [$layer getName] ni $blocked} {
        lappend open [$layer getName]
    }
}
set placement_blocked 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $kx && [$box yMax] >= $ky && ![$blockage isSoft]} {
        set placement_blocked 1
    }
}
if {[llength $open] || !$placement_blocked} {
    fail keepout_blocked "not blocked on: $open[expr {$placement_blocked ? "" : " placement"}]"
} else {
    pass keepout_blocked "obstructions on [llength $blocked] layers and a placement blockage"
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set sides {
    edge_*   west  {Metal3}
    span_*   east  {Metal3}
    apb_*    north {Metal2}
    scan_*   north {Metal2}
    clk      north {Metal2}
    pclk     north {Metal2}
    rst_n    north {Metal2}
    presetn  north {Metal2}
    VDD      any   {TopMetal2}
    VSS      any   {TopMetal2}
}
set misplaced {}
set checked 0
set taps {}
foreach port [$block getBTerms] {
    set name [$port getName]
    set rule ""
    foreach {pattern side layers} $sides {
        if {[string match $pattern $name]} {
            set rule [list $side $layers]
            break
        }
    }
    if {$rule eq ""} {
        lappend misplaced "$name has no side"
        continue
    }
    lassign $rule side layers
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            incr checked
            set layer [[$box getTechLayer] getName]
            set edge [expr {[$box yMax] == [$die yMax] ? "north" : [$box yMin] == 0 ? "south" :
                            [$box xMin] == 0 ? "west" : [$box xMax] == [$die xMax] ? "east" : "inside"}]
            if {$layer ni $layers || ($side ne "any" && $edge ne $side)} {
                lappend misplaced "$name on $layer at the $edge edge"
            }
            if {$side eq "any"} {
                dict lappend taps $name "$edge [expr {[$box xMin] >= $kx}]"
            }
        }
    }
}
foreach rail {VDD VSS} {
    set places [expr {[dict exists $taps $rail] ? [dict get $taps $rail] : {}}]
    set north [llength [lsearch -all $places "north *"]]
    set south [llength [lsearch -all -exact $places "south 1"]]
    if {$north != 3 || $south != 2 || [llength $places] != 5} {
        lappend misplaced "$rail has taps $places, not three north and two south east of the keep-out"
    }
}
if {[llength $misplaced]} {
    fail pins "[llength $misplaced] wrong: [lrange $misplaced 0 4]"
} else {
    pass pins "$checked pin shapes on their sides and layers, five taps per rail"
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set lanes {}
set macros {}
set edge_srams {}
set wrong {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set name [plain [$inst getName]]
    if {$master eq $edge_sram} {
        lappend edge_srams $inst
    } elseif {$master eq $cell_sram && [regexp {^gen_lane\[(\d+)\]\.} $name -> lane]} {
        dict lappend lanes $lane $inst
    } else {
        lappend wrong "$name ($master) is no known SRAM"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend wrong "$name is not fixed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend wrong "$name leaves the die"
    }
    if {[$box xMin] % 5 || [$box yMin] % 5} {
        lappend wrong "$name is off the manufacturing grid"
    }
}
for {set a 0} {$a < [llength $macros]} {incr a} {
    for {set b [expr {$a + 1}]} {$b < [llength $macros]} {incr b} {
        set one [[lindex $macros $a] getBBox]
        if {[overlaps [[lindex $macros $b] getBBox] [$one xMin] [$one yMin] [$one xMax] [$one yMax]]} {
            lappend wrong "[plain [[lindex $macros $a] getName]] overlaps [plain [[lindex $macros $b] getName]]"
        }
    }
}
dict for {lane pair} $lanes {
    if {[llength $pair] != 2} {
        lappend wrong "lane $lane has [llength $pair] cell SRAMs"
        continue
    }
    lassign [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $pair] upper lower
    if {[$upper getOrient] ne "R0" || [$lower getOrient] ne "MX"} {
        lappend wrong "lane $lane upper is [$upper getOrient] and lower is [$lower getOrient], not R0 and MX"
    }
    if {[[$upper getBBox] yMin] <= [[$lower getBBox] yMax]} {
        lappend wrong "lane $lane upper SRAM is not above the lower one"
    }
}
# The edge SRAMs face each other across the setup: the lower one MX with its
# pins up, the upper one R0 with its pins down.
if {[llength $edge_srams] == 2} {
    lassign [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $edge_srams] lower upper
    if {[$upper getOrient] ne "R0" || [$lower getOrient] ne "MX"} {
        lappend wrong "edge SRAMs are [$upper getOrient] above [$lower getOrient], not R0 above MX"
    }
}
# Four to six lanes, numbered from 0, and two edge SRAMs
set count [dict size $lanes]
if {$count < 4 || $count > 6 || [lsort -integer [dict keys $lanes]] ne [lsearch -all [lrepeat $count x] x]
    || [llength $macros] != 2 + 2 * $count} {
    lappend wrong "[llength $macros] macros in lanes [lsort -integer [dict keys $lanes]], not two edge SRAMs and two for each of 4 to 6 lanes"
}
if {[llength $wrong]} {
    fail macros "[llength $wrong] wrong: [lrange $wrong 0 4]"
} else {
    pass macros "[llength $macros] SRAMs in $count lanes, fixed inside the die, apart, R0 over MX in each pair"
}

# ------------------------------------------------------------------------------
# Unit regions
# ------------------------------------------------------------------------------

# The floorplan records a region for every unit. Each lane's cells must lie
# inside its own region, beside its two SRAMs. Legalization may push a cell
# at a region's edge a few sites over it, so the cell's centre counts and
# may lie up to 10 um outside.
set regions {}
foreach property [odb::dbProperty_getProperties $block] {
    if {[regexp {^region:(.+)$} [$property getName] -> unit]} {
        dict set regions $unit [lmap value [[odb::dbStringProperty_find $block [$property getName]] getValue] {um $value}]
    }
}
set lane_units [lsort [lsearch -all -inline [dict keys $regions] {gen_lane*}]]
set outside {}
set held 0
if {[llength $lane_units] != [dict size $lanes] || [dict size $lanes] == 0} {
    fail regions "the database records regions for [llength $lane_units] lanes, the design has [dict size $lanes]"
} else {
    foreach inst [$block getInsts] {
        set name [plain [$inst getName]]
        if {![regexp {^(gen_lane\[\d+\])\.} $name -> unit] || [[$inst getMaster] isBlock]} continue
        if {![dict exists $regions $unit]} {
            lappend outside "$name has no region"
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set reach [um 10.0]
        set inside 0
        foreach {x1 y1 x2 y2} [dict get $regions $unit] {
            if {$x >= $x1 - $reach && $y >= $y1 - $reach && $x <= $x2 + $reach && $y <= $y2 + $reach} {
                set inside 1
            }
        }
        if {!$inside} {
            lappend outside "$name at ([expr {[$box xMin] / 1000.0}], [expr {[$box yMin] / 1000.0}])"
        } else {
            incr held
        }
    }
    if {[llength $outside]} {
        fail regions "[llength $outside] lane cells outside their region, first: [lrange $outside 0 2]"
    } else {
        pass regions "$held cells of [llength $lane_units] lanes inside their own regions"
    }
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return ""
}

proc clock_source {flop} {
    set net [[$flop findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return unknown
}

# Repair may resize the scan flops and port gates, so the family counts.
set scan_family "[regsub {_\d+$} $scan_flop {}]_*"
set gate_family "[regsub {_\d+$} $scan_gate {}]_*"

# The cell behind a chain net, through buffers that repair inserted
proc scan_load {net} {
    set loads {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        set pin [[$term getMTerm] getName]
        if {[string match sg13g2_buf* $master] || [string match sg13g2_dlygate* $master]} {
            lappend loads {*}[scan_load [[$inst findITerm X] getNet]]
        } elseif {([string match $::scan_family $master] && $pin eq "SCD") || ([string match $::gate_family $master] && $pin eq "A")} {
            lappend loads $term
        }
    }
    return $loads
}

# The ports that a net reaches, through buffers
proc ports_behind {net} {
    set ports [lmap port [$net getBTerms] {$port getName}]
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {[$term isInputSignal] && [string match sg13g2_buf* [[$inst getMaster] getName]]} {
            lappend ports {*}[ports_behind [[$inst findITerm X] getNet]]
        }
    }
    return $ports
}

set flops 0
foreach inst [$block getInsts] {
    if {[string match $scan_family [[$inst getMaster] getName]]} {
        incr flops
    }
}

set chained 0
set broken {}
set chain_text {}
for {set index 0} {$index < $scan_chains} {incr index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    set head [expr {$port eq "NULL" || [$port getNet] eq "NULL" ? {} : [scan_load [$port getNet]]}]
    if {[llength $head] != 1} {
        lappend broken "scan_in\[$index\] reaches [llength $head] chain inputs"
        continue
    }
    set gate [[lindex $head 0] getInst]
    set link [[$gate findITerm X] getNet]
    set clocks {}
    set length 0
    set last ""
    while 1 {
        set next [scan_load $link]
        if {[llength $next] != 1} {
            lappend broken "chain $index forks or stops after $length flops"
            break
        }
        set inst [[lindex $next 0] getInst]
        if {[string match $gate_family [[$inst getMaster] getName]]} {
            set out [[$inst findITerm X] getNet]
            if {$out eq "NULL" || [ports_behind $out] ne [list "scan_out\[$index\]"]} {
                lappend broken "chain $index does not end at scan_out\[$index\]"
            }
            break
        }
        incr length
        set last [plain [$inst getName]]
        dict set clocks [clock_source $inst] 1
        set link [[$inst findITerm Q] getNet]
        if {$length > $flops} {
            lappend broken "chain $index loops"
            break
        }
    }
    set expected [expr {$index == $scan_pclk_chain ? "pclk" : "clk"}]
    if {[dict keys $clocks] ne $expected} {
        lappend broken "chain $index is clocked by [dict keys $clocks], not $expected"
    }
    if {[string match $sync_first_stage $last]} {
        lappend broken "chain $index ends on the synchronizer stage $last"
    }
    incr chained $length
    lappend chain_text "$index:$expected:$length"
}
if {$chained != $flops} {
    lappend broken "$chained of $flops scan flops are on chains"
}
if {[llength $broken]} {
    fail chains "[llength $broken] faults: [lrange $broken 0 4]"
} else {
    pass chains "$scan_chains chains hold all $flops flops, one clock each ($chain_text)"
}

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

set top [lindex [split $signal_layers -] end]
set top_level [[$tech findLayer $top] getRoutingLevel]
set above {}
if {$top ne "Metal5"} {
    lappend above "the flow routes signals up to $top"
}
if {[$block getMaxRoutingLayer] > $top_level} {
    lappend above "the database allows signals up to level [$block getMaxRoutingLayer]"
}
if {[llength $above]} {
    fail layers "[llength $above]: [lrange $above 0 4]"
} else {
    pass layers "signals on Metal2 to $top"
}

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------

# Standard cells without fill plus macros, over the core less the keep-out
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {double([[$block getCoreArea] dx]) * [[$block getCoreArea] dy] / 1e6}]
set cut_x [expr {$kx / 1000.0 - [[$block getCoreArea] xMin] / 1000.0}]
set cut_y [expr {$ky / 1000.0 - [[$block getCoreArea] yMin] / 1000.0}]
set usable [expr {$core_area - max(0.0, $cut_x) * max(0.0, $cut_y)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $usable}]
puts [format "utilization: %.1f%% (cells %.0f um2, macros %.0f um2, core less keep-out %.0f um2)" \
    $utilization $cell_area $macro_area $usable]

# The outline is sized for 53% on the routed design. A placed database has
# yet to gain its clock tree and repair buffers, so only a routed one is held
# to it, within one point.
set routed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {!$routed} {
    puts "utilization: not judged before routing"
} elseif {abs($utilization - 53.0) > 1.0} {
    fail utilization [format "%.1f%% on the routed design, not 53%% within one point" $utilization]
} else {
    pass utilization [format "%.1f%% on the routed design" $utilization]
}

if {$failures} {
    puts "check_floorplan: $failures rules failed on $database"
    exit 1
}
puts "check_floorplan: all rules hold on $database"
exit 0
