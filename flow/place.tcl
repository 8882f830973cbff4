# ==============================================================================
# place.tcl    Global placement, scan chains and electrical repair
# ==============================================================================

source flow/settings.tcl
source flow/lib/design.tcl
source flow/lib/scan.tcl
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
set unfenced {}
set property [odb::dbStringProperty_find $block unfenced]
if {$property ne "NULL"} {
    set unfenced [$property getValue]
}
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
    if {[under $unfenced $cell]} continue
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

# Port, scan and repair cells join no unit and must be placed freely, so
# the fences go once the units are legalized. The floorplan check holds
# each lane's cells to its region. An unfenced cell that global placement
# leaves inside a lane's region must leave it: from the middle of a lane
# region that is up to 343 um across and 238 um up or down, past the stock
# reach of 500 sites (240 um) and 100 rows (378 um), and the SRAM rows
# above and below it and the controller's corridor beside it take no cell
# (release 1.1's netlist left u_apb.u_regs.g736_ at 1948, 1677 um in lane
# 3's region, 273 um from its west edge).
detailed_placement -max_displacement {800 800}
dict for {unit group} $fences {
    set region [$group getRegion]
    foreach inst [$group getInsts] {
        $group removeInst $inst
    }
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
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
