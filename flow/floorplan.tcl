# ==============================================================================
# floorplan.tcl    Outline, keep-out, macros, pins and scan flops
# ==============================================================================

# Die width is fixed at RTL freeze from the measured area.
set die_width 3048.0

source flow/settings.tcl
source flow/lib/design.tcl
source flow/lib/scan.tcl
source flow/lib/ties.tcl
source flow/lib/spare.tcl
set_thread_count $thread_count

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_kit_libraries
read_verilog $build_dir/synth.v
link_design $design_top

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------

# Swapped before the power grid exists, while the cells are still unplaced.
set swapped [scan_swap_flops $flop_cell $scan_flop scan_en]
puts "scan: $swapped flops swapped to $scan_flop"

read_flow_constraints

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

set die_height     [expr {$die_width / 1.5}]
set ring_margin    45.0
set keepout_width  [expr {$die_width / 5}]
set keepout_height [expr {$die_height / 4}]

# The notched ring runs in a wider band around the keep-out.
set keepout_margin 60.0

foreach value [list $die_height $keepout_width $keepout_height] {
    if {abs($value * 200 - round($value * 200)) > 1e-6} {
        error "floorplan: $value um is off the 5 nm grid; choose another die width"
    }
}

set core_west  $ring_margin
set core_south $ring_margin
set core_east  [expr {$die_width - $ring_margin}]
set core_north [expr {$die_height - $ring_margin}]
set notch_x    [expr {$keepout_width + $keepout_margin}]
set notch_y    [expr {$keepout_height + $keepout_margin}]

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width 0 $die_width $die_height 0 $die_height] \
    -core_area [list $notch_x $core_south  $core_east $core_south \
                     $core_east $core_north  $core_west $core_north \
                     $core_west $notch_y  $notch_x $notch_y]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

# ------------------------------------------------------------------------------
# Keep-out
# ------------------------------------------------------------------------------

# The chip's process and temperature monitor sits here: no rows, cells, pins
# or metal on any layer.
foreach layer [$tech getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
        odb::dbObstruction_create $block $layer 0 0 [um $keepout_width] [um $keepout_height]
    }
}
odb::dbBlockage_create $block 0 0 [um $keepout_width] [um $keepout_height]

# ------------------------------------------------------------------------------
# Ties
# ------------------------------------------------------------------------------

# Each constant pin gets a tie of its own, so that the unit areas below
# count them. Placement shares them once their places are known.
puts "floorplan: [split_ties] tie cells, one for each constant pin"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set core [$block getCoreArea]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / 1000.0}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / 1000.0}]
set row_south  [expr {[$core yMin] / 1000.0}]
set row_west   [expr {[$core xMin] / 1000.0}]
set row_north  [expr {[$core yMax] / 1000.0}]
set row_east   [expr {[$core xMax] / 1000.0}]

proc on_rows {y} {
    return [expr {$::row_south + round(($y - $::row_south) / $::row_height) * $::row_height}]
}
proc on_sites {x} {
    return [expr {$::row_west + round(($x - $::row_west) / $::site_width) * $::site_width}]
}
proc place_sram {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation [um [on_sites $x]] [um [on_rows $y]]
    $inst setPlacementStatus FIRM
}
proc find_macros {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

set cell_master [[ord::get_db] findMaster $cell_sram]
set edge_master [[ord::get_db] findMaster $edge_sram]
set cell_width  [expr {[$cell_master getWidth] / 1000.0}]
set cell_height [expr {[$cell_master getHeight] / 1000.0}]
set edge_height [expr {[$edge_master getHeight] / 1000.0}]
set edge_width  [expr {[$edge_master getWidth] / 1000.0}]

# ------------------------------------------------------------------------------
# Unit plan
# ------------------------------------------------------------------------------

# Each unit gets a region that holds its synthesized cell area, grown by what
# placement, the clock tree and repair add, at the placement's target density.
set unit_density 0.62
set unit_growth  1.10
set macro_halo   12.0
set corridor     80.0

proc cell_area {pattern} {
    set area 0.0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && [string match $pattern [string map {\\ {}} [$inst getName]]]} {
            set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
        }
    }
    if {$area == 0.0} {
        error "floorplan: the netlist has no cells matching $pattern"
    }
    return $area
}
proc unit_area {pattern} {
    return [expr {[cell_area $pattern] * $::unit_growth / $::unit_density}]
}

# Spare groups come in at placement, on a grid that follows the region's
# size, and their region must hold them at the same density.
set spare_area [spare_group_area]
proc spare_allowance {width height} {
    return [expr {[spare_grid_count $width $height] * $::spare_area / $::unit_density}]
}
proc with_spares {area width} {
    return [expr {$area + [spare_allowance $width [expr {$area / $width}]]}]
}
proc rows_for {height} {
    return [expr {ceil($height / $::row_height - 1e-6) * $::row_height}]
}
proc rows_below {y} {
    return [expr {$::row_south + floor(($y - $::row_south) / $::row_height + 1e-6) * $::row_height}]
}
proc rows_above {y} {
    return [expr {$::row_south + ceil(($y - $::row_south) / $::row_height - 1e-6) * $::row_height}]
}

# Regions are kept as block properties in um, for placement and the checks,
# with their edges drawn in to the sites and rows.
proc plan_region {unit args} {
    set boxes {}
    set area 0.0
    foreach {x1 y1 x2 y2} $args {
        set x1 [expr {$::row_west + ceil(($x1 - $::row_west) / $::site_width - 1e-6) * $::site_width}]
        set x2 [expr {$::row_west + floor(($x2 - $::row_west) / $::site_width + 1e-6) * $::site_width}]
        set y1 [rows_above $y1]
        set y2 [rows_below $y2]
        lappend boxes {*}[lmap value [list $x1 $y1 $x2 $y2] {format %.3f $value}]
        set area [expr {$area + ($x2 - $x1) * ($y2 - $y1)}]
        puts [format "floorplan: region %-17s %7.2f %7.2f %7.2f %7.2f" $unit $x1 $y1 $x2 $y2]
    }
    odb::dbStringProperty_create $::block "region:$unit" $boxes
    puts [format "floorplan: region %-17s %.0f um2" $unit $area]
}

# ------------------------------------------------------------------------------
# Setup column
# ------------------------------------------------------------------------------

# The setup's slope pipeline draws the most power of any unit (run 068:
# 18.7 of 157.5 mW, on 0.6 mm2), so it takes the rows directly north of the
# keep-out, beside the chip's process and temperature monitor. Its slope
# divider and the carry registers that run beside the divider's stages draw
# 10.6 mW of it on half its area, so they take the lowest rows, and the
# rest of the pipeline the rows above them. The two edge SRAMs face each
# other above the pipeline, across the rest of the setup: the writer, the
# reader, and the capture registers, which take each read straight from the
# DOUT pins. The memory test's registers for the edge SRAMs share that
# channel.
set capture_cells {u_setup.u_slope.capture u_setup.u_slope.u_capture_gate}
set divider_cells {u_setup.u_slope.u_slope_divider u_setup.u_slope.carry}
proc prefix_area {prefixes} {
    set area 0.0
    foreach prefix $prefixes {
        set area [expr {$area + [unit_area $prefix*]}]
    }
    return $area
}
set capture_area  [prefix_area $capture_cells]
set divider_area  [prefix_area $divider_cells]
set divider_rows  [rows_for [expr {[with_spares $divider_area $edge_width] / $edge_width}]]
set slope_area    [with_spares [expr {[unit_area u_setup.u_slope.*] - $capture_area - $divider_area}] $edge_width]
set slope_height  [rows_for [expr {$slope_area / $edge_width}]]
set setup_area    [with_spares [expr {[unit_area u_setup*] - [unit_area u_setup.u_slope.*] + $capture_area
                                      + [unit_area u_mbist_edge_link.*]}] $edge_width]
set setup_channel [rows_for [expr {$setup_area / $edge_width + 2 * $macro_halo}]]
set divider_south [rows_above $notch_y]
set slope_south   [expr {$divider_south + $divider_rows}]
set slope_north   [expr {$slope_south + $slope_height}]
set setup_south   [rows_above [expr {$slope_north + $macro_halo}]]
set setup_north   [expr {$setup_south + $edge_height + $setup_channel}]
if {$setup_north + $edge_height > $row_north} {
    error "floorplan: the setup column needs [expr {$setup_north + $edge_height}] um of height"
}
lassign [find_macros {u_setup.u_edge_sram*.u_macro}] edge_lower edge_upper
place_sram $edge_lower $row_west $setup_south MX
place_sram $edge_upper $row_west $setup_north R0
set setup_east [expr {$row_west + $edge_width}]
plan_region u_slope_divider $row_west $divider_south $setup_east $slope_south
odb::dbStringProperty_create $block members:u_slope_divider $divider_cells
plan_region u_slope $row_west $slope_south $setup_east $slope_north
odb::dbStringProperty_create $block members:u_slope u_setup.u_slope
plan_region u_setup $row_west [expr {$setup_south + $edge_height + $macro_halo}] \
    $setup_east [expr {$setup_north - $macro_halo}]
odb::dbStringProperty_create $block members:u_setup [list u_setup u_mbist_edge_link {*}$capture_cells]

# ------------------------------------------------------------------------------
# Lanes
# ------------------------------------------------------------------------------

# A lane is two cell SRAMs facing each other across its logic channel, in two
# tiers of two east of the setup: lanes 0 and 1 beside the keep-out, lanes 2
# and 3 above them.
set lane_pattern {gen_lane\[*\].*}
set lane_srams {}
foreach inst [find_macros $lane_pattern] {
    if {[[$inst getMaster] getName] eq $cell_sram} {
        regexp {gen_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane
        dict lappend lane_srams $lane $inst
    }
}
set lane_count [dict size $lane_srams]
if {$lane_count != 4} {
    error "floorplan: the plan holds four lanes, the netlist has $lane_count"
}

# The lane channels keep release 1.0's 133 rows. The two tiers fill the core
# height but for their gap, and each row more takes 7.56 um of it. The memory
# test's checkers therefore raise the lanes' density instead.
set lane_rows 133
set lane_area 0.0
set lane_cells 0.0
dict for {lane pair} $lane_srams {
    set lane_area  [expr {max($lane_area, [unit_area "gen_lane\\\[$lane\\\].*"])}]
    set lane_cells [expr {max($lane_cells, [cell_area "gen_lane\\\[$lane\\\].*"])}]
}
set lane_asked   [expr {round([rows_for [expr {$lane_area / $cell_width + 2 * $macro_halo}]] / $row_height)}]
set lane_channel [expr {$lane_rows * $row_height}]
set lane_spares  [expr {[spare_grid_count $cell_width [expr {$lane_channel - 2 * $macro_halo}]] * $spare_area}]
set lane_fill    [expr {($lane_cells + $lane_spares) / ($cell_width * ($lane_channel - 2 * $macro_halo))}]
puts [format "floorplan: lane channel %d rows, %.1f um; the unit plan asks %d rows; lane cells and spares fill %.1f%% of a lane region" \
    $lane_rows $lane_channel $lane_asked [expr {100 * $lane_fill}]]
if {$lane_fill > $place_density} {
    error "floorplan: lane cells fill [format %.1f [expr {100 * $lane_fill}]]% of a lane region, over the placement density $place_density"
}
set north_upper  [rows_below [expr {$row_north - $cell_height}]]
set north_lower  [rows_below [expr {$north_upper - $lane_channel - $cell_height}]]
set south_lower  $row_south
set south_upper  [rows_above [expr {$south_lower + $cell_height + $lane_channel}]]
set tier_gap     [expr {$north_lower - $south_upper - $cell_height}]
if {$tier_gap < 40.0} {
    error "floorplan: the tiers are only $tier_gap um apart"
}

set column_west [list [on_sites [expr {$setup_east + $corridor}]] \
                      [on_sites [expr {$setup_east + 2 * $corridor + $cell_width}]]]
set tiers [dict create \
    0 [list [lindex $column_west 0] $south_lower $south_upper] \
    1 [list [lindex $column_west 1] $south_lower $south_upper] \
    2 [list [lindex $column_west 0] $north_lower $north_upper] \
    3 [list [lindex $column_west 1] $north_lower $north_upper]]

# The first cell SRAM of a lane by name is its upper one. Pins face the
# channel: the lower SRAM mirrored, the upper one upright.
dict for {lane pair} $lane_srams {
    lassign $pair upper lower
    lassign [dict get $tiers $lane] x y_lower y_upper
    place_sram $lower $x $y_lower MX
    place_sram $upper $x $y_upper R0
    plan_region "gen_lane\[$lane\]" $x [expr {$y_lower + $cell_height + $macro_halo}] \
        [expr {$x + $cell_width}] [expr {$y_upper - $macro_halo}]
}

# ------------------------------------------------------------------------------
# Merger, APB slave and core reset
# ------------------------------------------------------------------------------

# The merger sits between the tiers beside the span pins, the APB side of
# the APB slave in the north-east corner below its pins.
set east_west   [expr {[lindex $column_west 1] + $cell_width + $corridor}]
set east_width  [expr {$row_east - $east_west}]
set tier_middle [expr {($south_upper + $cell_height + $north_lower) / 2}]
set merge_half  [expr {[rows_for [expr {[with_spares [unit_area u_merge*] $east_width] / $east_width}]] / 2}]
plan_region u_merge $east_west [expr {$tier_middle - $merge_half}] $row_east [expr {$tier_middle + $merge_half}]

set apb_area    [with_spares [expr {[unit_area u_apb*] - [unit_area u_apb.u_regs*]}] $east_width]
set apb_height  [rows_for [expr {$apb_area / $east_width}]]
plan_region u_apb $east_west [expr {$row_north - $apb_height}] $row_east $row_north

# The core register block sits below the APB slave. Left unfenced in
# release 1.1, global placement put one of its cells inside lane 3's region.
set regs_height [rows_for [expr {[with_spares [unit_area u_apb.u_regs*] $east_width] / $east_width}]]
set regs_north  [expr {$row_north - $apb_height}]
plan_region u_regs $east_west [expr {$regs_north - $regs_height}] $row_east $regs_north
odb::dbStringProperty_create $block members:u_regs u_apb.u_regs

# The core reset synchronizer drives every core register, so its tree starts
# at the middle of the lanes, where the corridor between the lane columns
# crosses the gap between the tiers.
set reset_x    [expr {[lindex $column_west 1] - $corridor / 2}]
set reset_half 20.0
plan_region u_core_reset_sync [expr {$reset_x - $reset_half}] [expr {$tier_middle - $reset_half}] \
    [expr {$reset_x + $reset_half}] [expr {$tier_middle + $reset_half}]

# ------------------------------------------------------------------------------
# Memory test
# ------------------------------------------------------------------------------

# The controller fills the corridor between the lane columns northwards from
# the tier gap, which it leaves to the core reset synchronizer.
set mbist_west  [expr {[lindex $column_west 0] + $cell_width + $macro_halo}]
set mbist_east  [expr {[lindex $column_west 1] - $macro_halo}]
set mbist_width [expr {$mbist_east - $mbist_west}]
set mbist_north [rows_above [expr {$north_lower + [with_spares [unit_area u_mbist.*] $mbist_width] / $mbist_width}]]
if {$mbist_north > $row_north} {
    error "floorplan: the memory test controller needs the corridor up to $mbist_north um"
}
plan_region u_mbist $mbist_west $north_lower $mbist_east $mbist_north

# Each lane's test registers drive the checkers of both its SRAMs, whose
# pins lie midway along the macros, so they sit in the outer corridor beside
# the middle of the lane channel.
set link_width [expr {$corridor - $macro_halo}]
dict for {lane place} $tiers {
    lassign $place x y_lower y_upper
    set unit   "gen_mbist_lane\[$lane\].u_link"
    set height [rows_for [expr {[unit_area "gen_mbist_lane\\\[$lane\\\].u_link.*"] / $link_width}]]
    set y1     [rows_above [expr {($y_lower + $cell_height + $y_upper - $height) / 2}]]
    if {$x == [lindex $column_west 0]} {
        set x1 [expr {$x - $link_width}]
    } else {
        set x1 [expr {$x + $cell_width}]
    }
    plan_region $unit $x1 $y1 [expr {$x1 + $link_width}] [expr {$y1 + $height}]
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM"} {
        error "floorplan: macro [$inst getName] has no place"
    }
}
puts [format "floorplan: %d lanes, lane channel %.1f um (%d rows), tier gap %.1f um, setup channel %.1f um, slope rows %.1f and %.1f um" \
    $lane_count $lane_channel $lane_rows $tier_gap $setup_channel $divider_rows $slope_height]

# The tier gap, across the lane columns, takes no spare group.
set tier_gap_box [list [lindex $column_west 0] [expr {$south_upper + $cell_height}] \
    [expr {[lindex $column_west 1] + $cell_width}] $north_lower]
odb::dbStringProperty_create $block tier_gap [lmap value $tier_gap_box {format %.3f $value}]

set report_dir $build_dir/reports
file mkdir $report_dir
set stream [open $report_dir/floorplan.rpt w]
puts $stream [format "%-26s %10s" item value]
puts $stream [format "%-26s %10d" "lane channel rows" $lane_rows]
puts $stream [format "%-26s %10.2f" "lane channel um" $lane_channel]
puts $stream [format "%-26s %10.2f" "tier gap um" $tier_gap]
puts $stream [format "%-26s %10.2f" "setup channel um" $setup_channel]
puts $stream [format "%-26s %10.2f" "slope divider rows um" $divider_rows]
puts $stream [format "%-26s %10.2f" "slope rows um" $slope_height]
puts $stream [format "%-26s %10.1f" "lane fill percent" [expr {100 * $lane_fill}]]
puts $stream [format "%-26s %10.1f" "spare group um2" $spare_area]
foreach property [lsort [lmap property [odb::dbProperty_getProperties $block] {$property getName}]] {
    if {[regexp {^region:(.+)$} $property -> unit]} {
        puts $stream [format "%-26s %s" "region $unit" [[odb::dbStringProperty_find $block $property] getValue]]
    }
}
close $stream

# Rows stop short of each macro on every side.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Edge stream beside the setup, spans beside the merger, clocks, resets, APB
# and scan above the APB slave. Pins are spread evenly in bus order.
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set bits {}
        foreach port [$::block getBTerms] {
            set name [$port getName]
            if {[string match $pattern $name]} {
                set index 0
                regexp {^(.*)\[(\d+)\]$} $name -> base index
                lappend bits [list $name [regsub {\[\d+\]$} $name {}] $index]
            }
        }
        foreach bit [lsort -index 1 [lsort -integer -index 2 $bits]] {
            lappend names [lindex $bit 0]
        }
    }
    return $names
}

proc spread_pins {names side from to} {
    set count [llength $names]
    set step  [expr {($to - $from) / max(1, $count - 1)}]
    foreach name $names {
        if {$side in {west east}} {
            set y [expr {round($from / $::track_pitch_y) * $::track_pitch_y}]
            set x [expr {$side eq "west" ? 0 : $::die_width}]
            place_pin -pin_name $name -layer $::pin_layer_hor -location [list $x $y] \
                -pin_size {0.72 0.2} -force_to_die_boundary
        } else {
            set x [expr {round($from / $::track_pitch_x) * $::track_pitch_x}]
            place_pin -pin_name $name -layer $::pin_layer_ver -location [list $x $::die_height] \
                -pin_size {0.2 0.72} -force_to_die_boundary
        }
        set from [expr {$from + $step}]
    }
}

set pin_inset  8.0
set span_reach 330.0

spread_pins [port_names {edge_valid edge_first edge_last edge_ready edge_data*}] \
    west [expr {$setup_south + $edge_height + $pin_inset}] [expr {$setup_north - $pin_inset}]
spread_pins [port_names {span_valid span_ready span_last span_data*}] \
    east [expr {$tier_middle - $span_reach}] [expr {$tier_middle + $span_reach}]
spread_pins [port_names {clk rst_n scan_en scan_mode scan_in* scan_out* pclk presetn apb_*}] \
    north [expr {$east_west + $pin_inset}] [expr {$row_east - 5 * $pin_inset}]

write_stage floorplan
