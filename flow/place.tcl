# ==============================================================================
# place.tcl    Global placement, scan chains and electrical repair
# ==============================================================================

source flow/settings.tcl
source flow/lib/design.tcl
source flow/lib/scan.tcl
source flow/lib/ties.tcl
source flow/lib/spare.tcl
source flow/lib/report.tcl
open_stage $build_dir/pdn.odb

set report_dir $build_dir/reports
file mkdir $report_dir

set_dont_use $flow_dont_use
set_routing_layers -signal $signal_layers

# ------------------------------------------------------------------------------
# Unit fences
# ------------------------------------------------------------------------------

# The floorplan keeps each unit's region as a block property. The unit's
# cells are fenced into it for global placement. A region may hold further
# units (property members:UNIT), and a cell under two of them, such as
# u_mbist and u_mbist_edge_link, joins the longer.
set block [ord::get_db_block]
proc under {prefixes name} {
    foreach prefix $prefixes {
        if {[string equal -length [string length $prefix] $prefix $name]} {
            return 1
        }
    }
    return 0
}

set fences {}
set owners {}
foreach property [odb::dbProperty_getProperties $block] {
    set name [$property getName]
    if {![regexp {^region:(.+)$} $name -> unit]} continue
    set region [odb::dbRegion_create $block $unit]
    $region setRegionType EXCLUSIVE
    foreach {x1 y1 x2 y2} [[odb::dbStringProperty_find $block $name] getValue] {
        odb::dbBox_create $region [um $x1] [um $y1] [um $x2] [um $y2]
    }
    dict set fences $unit [odb::dbGroup_create $region $unit]
    set members [odb::dbStringProperty_find $block members:$unit]
    foreach member [expr {$members eq "NULL" ? [list $unit] : [$members getValue]}] {
        dict set owners $member $unit
    }
}
set prefixes [lsort -command {apply {{a b} {expr {[string length $b] - [string length $a]}}}} \
    [lsort [dict keys $owners]]]

set counts {}
foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set cell [string map {\\ {}} [$inst getName]]
    foreach prefix $prefixes {
        if {[under [list $prefix] $cell]} {
            set unit [dict get $owners $prefix]
            [dict get $fences $unit] addInst $inst
            dict incr counts $unit
            break
        }
    }
}
dict for {unit group} $fences {
    if {![dict exists $counts $unit]} {
        error "place: no cells for the region of $unit"
    }
    puts "place: [dict get $counts $unit] cells fenced to $unit"
}
if {[dict size $fences] == 0} {
    error "place: the floorplan holds no unit regions"
}

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

# The placer counts a placement blockage into every region's fixed area,
# wherever it lies, and then finds each fence over 100% full (GPL-0301). The
# keep-out lies outside the notched core, so its blockage is lifted for
# global placement alone.
set keepout_blockages {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepout_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBlockage_destroy $blockage
}

global_placement -density $place_density {*}$place_modes

foreach box $keepout_blockages {
    odb::dbBlockage_create $block {*}$box
}

# ------------------------------------------------------------------------------
# Tie sharing
# ------------------------------------------------------------------------------

set tie_start [tie_summary]
lassign [share_ties $tie_fanout $tie_reach] tie_before tie_after
odb::dbStringProperty_create $block ties:before \
    "tiehi [dict get $tie_start {sg13g2_tiehi count}] tielo [dict get $tie_start {sg13g2_tielo count}]"
puts "place: $tie_before tie cells shared as $tie_after"

# ------------------------------------------------------------------------------
# Spare groups
# ------------------------------------------------------------------------------

# Fenced regions get a grid of their own. The corridors get points of a
# lattice over the core that lie on free rows, near registers and apart from
# the fenced groups. No group goes into the keep-out, a macro, a halo or the
# tier gap, which hold no free rows or are left out by name.
set spare_regions {gen_lane[0] gen_lane[1] gen_lane[2] gen_lane[3] u_setup u_slope_divider u_slope u_merge u_apb u_regs u_mbist}
set spare_block {40.0 11.34}
proc region_boxes {unit} {
    set property [odb::dbStringProperty_find $::block "region:$unit"]
    if {$property eq "NULL"} {
        error "place: no region recorded for $unit"
    }
    return [$property getValue]
}
proc on_free_rows {x1 y1 x2 y2} {
    foreach {x y} [list $x1 $y1 $x2 $y1 $x1 $y2 $x2 $y2] {
        set found 0
        foreach row $::free_rows {
            lassign $row rx1 ry1 rx2 ry2
            if {$x >= $rx1 && $x <= $rx2 && $y >= $ry1 && $y <= $ry2} {
                set found 1
                break
            }
        }
        if {!$found} {
            return 0
        }
    }
    return 1
}
proc inside_box {x1 y1 x2 y2 box} {
    lassign $box bx1 by1 bx2 by2
    return [expr {$x2 > $bx1 && $x1 < $bx2 && $y2 > $by1 && $y1 < $by2}]
}

set row_origin [[lindex [$block getRows] 0] getOrigin]
set site_step  [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / 1000.0}]
set row_step   [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / 1000.0}]
proc snap {x y} {
    set x0 [expr {[lindex $::row_origin 0] / 1000.0}]
    set y0 [expr {[lindex $::row_origin 1] / 1000.0}]
    return [list [expr {$x0 + round(($x - $x0) / $::site_step) * $::site_step}] \
                 [expr {$y0 + round(($y - $y0) / $::row_step) * $::row_step}]]
}

set spare_plan {}
lassign $spare_block block_width block_height
foreach unit $spare_regions {
    lassign [region_boxes $unit] x1 y1 x2 y2
    foreach {x y} [spare_grid_points $x1 $y1 $x2 $y2] {
        set x [expr {min(max($x - $block_width / 2, $x1), $x2 - $block_width)}]
        set y [expr {min(max($y - $block_height / 2, $y1), $y2 - $block_height)}]
        lappend spare_plan [list $unit {*}[snap $x $y]]
    }
}

set free_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend free_rows [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] \
        [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
}
set taken_boxes [list [[odb::dbStringProperty_find $block tier_gap] getValue]]
foreach property [odb::dbProperty_getProperties $block] {
    if {[regexp {^region:} [$property getName]]} {
        lappend taken_boxes [[odb::dbStringProperty_find $block [$property getName]] getValue]
    }
}
set registers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $scan_flop} {
        lassign [tie_center $inst] x y
        dict lappend registers "[expr {int($x / 150000)}] [expr {int($y / 150000)}]" [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    }
}
# A corridor point takes a group only where a register within the grid's
# pitch of it lies further than spare_reach from every group planned so
# far. Run 062 placed 30 corridor groups on registers within 150 um alone;
# on its placement, 12 of them kept the largest register to group distance
# as it was (118 um) and the rest served no register that a fenced group
# did not.
set spare_reach 100.0
proc group_distance {x y} {
    set best ""
    foreach point $::spare_plan {
        set distance [expr {hypot([lindex $point 1] + [lindex $::spare_block 0] / 2 - $x,
                                  [lindex $point 2] + [lindex $::spare_block 1] / 2 - $y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
        }
    }
    return $best
}
proc register_unserved {x y} {
    set column [expr {int($x / 150)}]
    set row    [expr {int($y / 150)}]
    for {set dx -1} {$dx <= 1} {incr dx} {
        for {set dy -1} {$dy <= 1} {incr dy} {
            set key "[expr {$column + $dx}] [expr {$row + $dy}]"
            if {![dict exists $::registers $key]} continue
            foreach point [dict get $::registers $key] {
                lassign $point rx ry
                if {hypot($rx - $x, $ry - $y) <= $::spare_pitch && [group_distance $rx $ry] > $::spare_reach} {
                    return 1
                }
            }
        }
    }
    return 0
}
set core [$block getCoreArea]
for {set y [expr {[$core yMin] / 1000.0 + $spare_pitch / 2}]} {$y < [$core yMax] / 1000.0} {set y [expr {$y + $spare_pitch}]} {
    for {set x [expr {[$core xMin] / 1000.0 + $spare_pitch / 2}]} {$x < [$core xMax] / 1000.0} {set x [expr {$x + $spare_pitch}]} {
        lassign [snap [expr {$x - $block_width / 2}] [expr {$y - $block_height / 2}]] x1 y1
        set x2 [expr {$x1 + $block_width}]
        set y2 [expr {$y1 + $block_height}]
        if {![on_free_rows $x1 $y1 $x2 $y2]} continue
        set clear 1
        foreach box $taken_boxes {
            if {[inside_box $x1 $y1 $x2 $y2 $box]} {
                set clear 0
            }
        }
        foreach point $spare_plan {
            if {hypot([lindex $point 1] - $x1, [lindex $point 2] - $y1) < 100.0} {
                set clear 0
            }
        }
        if {$clear && [register_unserved $x $y]} {
            lappend spare_plan [list corridor $x1 $y1]
        }
    }
}

set clock_nets [dict create clk [[$block findBTerm clk] getNet] pclk [[$block findBTerm pclk] getNet]]
set enable_net [[$block findBTerm scan_en] getNet]
set index 0
set spare_counts {}
foreach point $spare_plan {
    lassign $point unit x y
    set clock [expr {$unit eq "u_apb" ? "pclk" : "clk"}]
    set cells [spare_group_create $index $x $y $unit [dict get $clock_nets $clock] $enable_net]
    if {[dict exists $fences $unit]} {
        foreach inst $cells {
            [dict get $fences $unit] addInst $inst
        }
    }
    dict incr spare_counts $unit
    incr index
}
foreach unit [list {*}$spare_regions corridor] {
    if {![dict exists $spare_counts $unit]} {
        error "place: no spare group in $unit"
    }
    puts "place: [dict get $spare_counts $unit] spare groups in $unit"
}

# Port, scan and repair cells join no unit and must be placed freely, so
# the fences go once the units are legalized. The floorplan check holds
# each lane's cells to its region.
detailed_placement
dict for {unit group} $fences {
    set region [$group getRegion]
    foreach inst [$group getInsts] {
        $group removeInst $inst
    }
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}

# Spare groups keep the places that their fences gave them, and shared ties
# the places that keep their pins within 50 um. Port buffers at the north
# edge crowd the thin APB region, and a later legalization pushed spare
# cells out of it. Later legalizations moved three ties up to 60 um from a
# pin (run 059).
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}
foreach inst [tie_instances] {
    $inst setPlacementStatus FIRM
}

# ------------------------------------------------------------------------------
# Metal revision ties
# ------------------------------------------------------------------------------

# Each bit's pair goes side by side beside the legalized read-data register
# that reads the bit, and the next legalization settles it.
for {set bit 0} {$bit < 8} {incr bit} {
    set register ""
    foreach term [[[$block findBTerm "apb_prdata\[$bit\]"] getNet] getITerms] {
        if {[$term isOutputSignal]} {
            set register [$term getInst]
        }
    }
    if {$register eq ""} {
        error "place: apb_prdata\[$bit\] has no driver"
    }
    lassign [$register getLocation] x y
    set pair [list u_high [um 3.84] u_low [um 1.92]]
    foreach {role offset} $pair {
        set tie [$block findInst "u_apb.gen_metal_rev\\\[$bit\\\].u_bit.$role"]
        if {$tie eq "NULL"} {
            error "place: metal revision bit $bit has no tie $role"
        }
        $tie setLocation [expr {$x - $offset}] $y
        $tie setPlacementStatus PLACED
    }
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

scan_stitch $scan_flop $scan_chains $scan_pclk_chain scan_en $sync_first_stage \
    $scan_column_width $report_dir/scan_chains.rpt
global_connect

# Port buffers and the new port gates go in at their pins and are
# legalized with the rest.
buffer_ports

# ------------------------------------------------------------------------------
# Electrical repair and legalization
# ------------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect

check_power_grid -net VDD
check_power_grid -net VSS

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_unconstrained $report_dir/place_unconstrained.rpt
report_timing_summary slow $report_dir/place_timing.rpt
report_areas $report_dir/place_area.rpt

write_stage place
