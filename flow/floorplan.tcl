# ==============================================================================
# floorplan.tcl    Outline, keep-out, macros, pins and scan flops
# ==============================================================================

# Die width is fixed at RTL freeze from the measured area.
set die_width 3048.0

source flow/settings.tcl
source flow/lib/design.tcl
source flow/lib/scan.tcl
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
# Macros
# ------------------------------------------------------------------------------

set core [$block getCoreArea]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / 1000.0}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / 1000.0}]
set row_south  [expr {[$core yMin] / 1000.0}]
set row_west   [expr {[$core xMin] / 1000.0}]
set row_north  [expr {[$core yMax] / 1000.0}]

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

# A lane is two cell SRAMs facing each other across its logic channel.
set lane_channel 300.0
set lane_gap     80.0
set tier_gap     60.0
set lane_height  [expr {2 * $cell_height + $lane_channel}]
set lane_pitch   [expr {$cell_width + $lane_gap}]

set south_tier  [on_rows $row_south]
set middle_tier [on_rows [expr {$south_tier + $lane_height + $tier_gap}]]
set edge_row    [expr {$row_north - $edge_height}]
set setup_strip [expr {$edge_row - ($middle_tier + $lane_height)}]
if {$setup_strip < 80.0} {
    error "floorplan: the setup strip is only $setup_strip um high"
}

# Lanes 0 and 1 east of the keep-out, lanes 2 to 4 above them
set tiers [dict create \
    0 [list [expr {$notch_x}]                      $south_tier] \
    1 [list [expr {$notch_x + $lane_pitch}]        $south_tier] \
    2 [list [expr {$core_west}]                    $middle_tier] \
    3 [list [expr {$core_west + $lane_pitch}]      $middle_tier] \
    4 [list [expr {$core_west + 2 * $lane_pitch}]  $middle_tier]]

# The first cell SRAM of a lane by name is its upper one.
set lane_srams {}
foreach inst [find_macros {gen_lane\[*\].*}] {
    if {[[$inst getMaster] getName] eq $cell_sram} {
        regexp {gen_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane
        dict lappend lane_srams $lane $inst
    }
}
dict for {lane pair} $lane_srams {
    lassign $pair upper lower
    lassign [dict get $tiers $lane] x y
    # Pins face the channel: the lower SRAM mirrored, the upper one upright.
    place_sram $lower $x $y MX
    place_sram $upper $x [expr {$y + $cell_height + $lane_channel}] R0
}
set lane_count [dict size $lane_srams]

# Edge SRAMs along the north edge, pins facing down to the setup logic
set x $core_west
foreach inst [find_macros {u_setup.u_edge_sram*.u_macro}] {
    place_sram $inst $x $edge_row R0
    set x [expr {$x + $edge_width + $tier_gap}]
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM"} {
        error "floorplan: macro [$inst getName] has no place"
    }
}
puts "floorplan: $lane_count lanes, setup strip $setup_strip um high"

# Rows stop short of each macro on every side.
set macro_halo 12.0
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

set pin_inset   8.0
set span_reach  330.0
set setup_south [expr {$middle_tier + $lane_height + $pin_inset}]
set setup_north [expr {$edge_row - $pin_inset}]
set merge_middle [expr {($middle_tier + $south_tier + $lane_height) / 2}]
set apb_west    [expr {$core_west + 2 * ($edge_width + $tier_gap) + 5 * $pin_inset}]

spread_pins [port_names {edge_valid edge_first edge_last edge_ready edge_data*}] \
    west $setup_south $setup_north
spread_pins [port_names {span_valid span_ready span_last span_data*}] \
    east [expr {$merge_middle - $span_reach}] [expr {$merge_middle + $span_reach}]
spread_pins [port_names {clk rst_n scan_en scan_mode scan_in* scan_out* pclk presetn apb_*}] \
    north $apb_west [expr {$core_east - 5 * $pin_inset}]

# ------------------------------------------------------------------------------
# Ties
# ------------------------------------------------------------------------------

foreach tie [list $tie_high $tie_low] {
    lassign $tie cell port
    set lib [get_name [get_property [lindex [get_lib_cell $cell] 0] library]]
    repair_tie_fanout -separation $tie_spacing $lib/$cell/$port
}

write_stage floorplan
