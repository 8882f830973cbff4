# ==============================================================================
# pdn.tcl    Power grid, notched ring and supply taps
# ==============================================================================

source flow/settings.tcl
source flow/lib/design.tcl
set_thread_count $thread_count
read_db $build_dir/floorplan.odb

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]
set die_width  [expr {[$die xMax] / 1000.0}]
set die_height [expr {[$die yMax] / 1000.0}]
set keepout_width  [expr {$die_width / 5}]
set keepout_height [expr {$die_height / 4}]

# Sized at 1.25 times the peak power estimate of 250 mW at the fast corner,
# 237 mA per rail at 1.32 V. The drop target is 1.6% of the supply at peak
# power, 21 mV, or 26 mV at the design current.
#
#   TopMetal1 straps 12 um at 50.4 um     0.021 x 50.4 / 12  = 0.088 ohm/sq
#   TopMetal2 straps 20 um at 100 um      0.0145 x 100 / 20  = 0.073 ohm/sq
#   Load, 237 mA over 5.0 mm2             J = 0.047 A/mm2
#   Mesh fed north and south              J R L^2 / 8 over 1.93 mm  =  1.9 mV
#   West of the keep-out, fed north       J R L^2 / 2 over 1.45 mm  =  4.4 mV
#   Ring 12 um, 24 mA each way per tap    I r L / 2 over 480 um     =  6.9 mV
#   VSS tap, 4 bridges, 84 to 168 cuts    100 mA x 0.04 ohm         =  4 mV
#   Metal1 rails between via stacks                                   0.1 mV
#
# OpenROAD's analysis of the placed design at the design current (make
# grid-estimate) gives 15 mV on VDD and 16 mV on VSS at the worst cell.
#
# Current at 70% of the technology limits, against the most carried:
#
#   Ring, TopMetal1 12 um                 126 mA    61 mA
#   Keep-out ring segments 23 um          241 mA    60 mA
#   VSS tap bridges, 4 x 15.4 um          647 mA    100 mA
#   SRAM strap, Metal5 3 um               4.2 mA    1 mA
#   Via4 under an SRAM strap              0.28 mA a cut, 42 to 70 cuts a pin

set ring_width     12.0
set ring_spacing   5.0
set ring_offset    4.0
set strap1_width   12.0
set strap1_pitch   50.4
set strap2_width   20.0
set strap2_pitch   100.0
set strap_spacing  5.0
set sram_strap     3.0

# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# The ring and straps stop at the keep-out and at the band around it, where
# the notched ring goes in afterwards.
set notch_x [expr {$keepout_width + 60.0}]
set notch_y [expr {$keepout_height + 60.0}]
set band {}
foreach layer {TopVia1 TopMetal1 TopVia2 TopMetal2} {
    lappend band [odb::dbObstruction_create $block [$tech findLayer $layer] \
        0 0 [um $notch_x] [um $notch_y]]
}

define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $ring_width \
    -spacings $ring_spacing -core_offsets $ring_offset
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $strap1_width -spacing $strap_spacing \
    -pitch $strap1_pitch -offset 20.0 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $strap2_width -spacing $strap_spacing \
    -pitch $strap2_pitch -offset 40.0 -extend_to_core_ring

# Via stacks from the rails stay narrow, to leave Metal2 to Metal5 to signals.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ------------------------------------------------------------------------------
# SRAM grids
# ------------------------------------------------------------------------------

# Metal5 straps cross the Metal4 supply pins of each SRAM. Signals share
# Metal5 over the macros, so each SRAM gets three pairs: one in the VDD!
# band at its pin edge and two over VDDARRAY!. The offsets fit R0 and MX.
define_pdn_grid -name cell_sram -macro -cells $cell_sram -grid_over_pg_pins
add_pdn_stripe -grid cell_sram -layer Metal5 -width $sram_strap -spacing $sram_strap \
    -pitch 100.0 -offset 10.0
add_pdn_connect -grid cell_sram -layers {Metal4 Metal5}
add_pdn_connect -grid cell_sram -layers {Metal5 TopMetal1}

define_pdn_grid -name edge_sram -macro -cells $edge_sram -grid_over_pg_pins
add_pdn_stripe -grid edge_sram -layer Metal5 -width $sram_strap -spacing $sram_strap \
    -pitch 85.0 -offset 10.0
add_pdn_connect -grid edge_sram -layers {Metal4 Metal5}
add_pdn_connect -grid edge_sram -layers {Metal5 TopMetal1}

pdngen

foreach obstruction $band {
    odb::dbObstruction_destroy $obstruction
}

# ------------------------------------------------------------------------------
# Notched ring
# ------------------------------------------------------------------------------

set tm1  [$tech findLayer TopMetal1]
set tm2  [$tech findLayer TopMetal2]
set via2 [$tech findVia TopVia2EWNS]

# Outer VDD next to the keep-out, inner VSS, each 23 um wide
set notch_width 23.0
set notch [dict create \
    VDD [list [expr {$keepout_width + 3}]  [expr {$keepout_height + 3}]] \
    VSS [list [expr {$keepout_width + 31}] [expr {$keepout_height + 31}]]]

proc sboxes {net layer} {
    set found {}
    foreach wire [[$::block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $layer} {
                lappend found $box
            }
        }
    }
    return $found
}

# TopVia2 cuts over the overlap of two boxes, at the cut pitch
proc via_array {wire box_a box_b} {
    set x1 [expr {max([lindex $box_a 0], [lindex $box_b 0]) + 500}]
    set y1 [expr {max([lindex $box_a 1], [lindex $box_b 1]) + 500}]
    set x2 [expr {min([lindex $box_a 2], [lindex $box_b 2]) - 500}]
    set y2 [expr {min([lindex $box_a 3], [lindex $box_b 3]) - 500}]
    set cuts 0
    for {set y [expr {$y1 + 450}]} {$y + 450 <= $y2} {incr y 1960} {
        for {set x [expr {$x1 + 450}]} {$x + 450 <= $x2} {incr x 1960} {
            odb::dbSBox_create $wire $::via2 $x $y STRIPE
            incr cuts
        }
    }
    return $cuts
}

proc box_of {sbox} {
    return [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
}

foreach net {VDD VSS} {
    set wire [odb::dbSWire_create [$block findNet $net] ROUTED]
    lassign [dict get $notch $net] vertical_x horizontal_y

    # Ring sides that pdngen cut at the band, west and south
    set west  [lindex [lsort -integer -index 0 [lmap b [sboxes $net $tm1] {box_of $b}]] 0]
    set south [lindex [lsort -integer -index 1 [lmap b [sboxes $net $tm2] {box_of $b}]] 0]

    set horizontal [list [lindex $west 0] [um $horizontal_y] \
        [um [expr {$vertical_x + $notch_width}]] [um [expr {$horizontal_y + $notch_width}]]]
    set vertical [list [um $vertical_x] [lindex $south 1] \
        [um [expr {$vertical_x + $notch_width}]] [lindex $horizontal 3]]
    odb::dbSBox_create $wire $tm2 {*}$horizontal RING
    odb::dbSBox_create $wire $tm1 {*}$vertical RING
    via_array $wire $horizontal $vertical

    # pdngen ends the cut shapes at their last crossing. Vertical ones over
    # the keep-out reach down to the horizontal segment, horizontal ones east
    # of it reach across to the vertical segment.
    set joined 0
    foreach box [sboxes $net $tm1] {
        lassign [box_of $box] x1 y1 x2 y2
        if {$x2 <= [um [expr {$keepout_width - 3}]] && $y1 >= [um $notch_y] && $y1 < [um [expr {$notch_y + $strap2_pitch}]]} {
            set extension [list $x1 [lindex $horizontal 1] $x2 $y1]
            odb::dbSBox_create $wire $tm1 {*}$extension STRIPE
            incr joined [via_array $wire $extension $horizontal]
        }
    }
    foreach box [sboxes $net $tm2] {
        lassign [box_of $box] x1 y1 x2 y2
        if {$y2 <= [um [expr {$keepout_height - 3}]] && $x1 >= [um $notch_x] && $x1 < [um [expr {$notch_x + $strap1_pitch}]]} {
            set extension [list [lindex $vertical 0] $y1 $x1 $y2]
            odb::dbSBox_create $wire $tm2 {*}$extension STRIPE
            incr joined [via_array $wire $extension $vertical]
        }
    }
    puts "pdn: $net notch joined by $joined TopVia2 cuts"
}

# ------------------------------------------------------------------------------
# Supply taps
# ------------------------------------------------------------------------------

# Five TopMetal2 taps per rail, three on the north edge and two on the south
# edge east of the keep-out, where the straps enter the ring. VDD is the outer
# ring, so its taps lie on it. A VSS tap lies beyond the VDD ring and reaches
# the VSS ring by TopMetal1 bridges under it, in the gaps between strap pairs,
# with TopVia2 arrays at both ends.
set tap_bridges  4
set bridge_space 3.0
set tap_sites [list \
    north [expr {$die_width / 6}] north [expr {$die_width / 2}] north [expr {$die_width * 5 / 6}] \
    south [expr {$keepout_width + ($die_width - $keepout_width) / 4}] \
    south [expr {$keepout_width + ($die_width - $keepout_width) * 3 / 4}]]

# The count gaps between strap pairs nearest x, west to east, each as its
# west and east edge
proc strap_gaps {x count} {
    set edges {}
    foreach net {VDD VSS} {
        foreach box [sboxes $net $::tm1] {
            if {[$box getWireShapeType] eq "STRIPE" && [$box getDY] > [um 1000]} {
                lappend edges [list [$box xMin] [$box xMax]]
            }
        }
    }
    set edges [lsort -integer -index 0 $edges]
    set gaps {}
    for {set index 1} {$index < [llength $edges]} {incr index} {
        set west [lindex $edges [expr {$index - 1}] 1]
        set east [lindex $edges $index 0]
        if {$east - $west > [um [expr {$::strap1_pitch / 3}]]} {
            lappend gaps [list [expr {abs(($west + $east) / 2 - [um $x])}] $west $east]
        }
    }
    set nearest [lsort -integer -index 0 $gaps]
    set chosen [lsort -integer -index 1 [lrange $nearest 0 [expr {$count - 1}]]]
    return [lmap gap $chosen {lrange $gap 1 2}]
}

proc ring_side {net layer side} {
    set found ""
    foreach box [sboxes $net $layer] {
        if {[$box getWireShapeType] ne "RING" || [$box getDX] < [$box getDY]} continue
        if {$found eq "" || ($side eq "north" ? [$box yMin] > [$found yMin] : [$box yMin] < [$found yMin])} {
            set found $box
        }
    }
    return $found
}

foreach net {VDD VSS} {
    set supply [$block findNet $net]
    set port [odb::dbBTerm_create $supply $net]
    $port setSigType [expr {$net eq "VDD" ? "POWER" : "GROUND"}]
    $port setIoType INOUT
    $supply setSpecial
}

proc add_tap {net box} {
    set wire [odb::dbSWire_create [$::block findNet $net] ROUTED]
    odb::dbSBox_create $wire $::tm2 {*}$box STRIPE
    set pin [odb::dbBPin_create [$::block findBTerm $net]]
    odb::dbBox_create $pin $::tm2 {*}$box
    $pin setPlacementStatus FIRM
    return $wire
}

foreach {side x} $tap_sites {
    set vdd_ring [ring_side VDD $tm2 $side]
    set vss_ring [ring_side VSS $tm2 $side]
    set north [expr {$side eq "north"}]
    set edge  [expr {$north ? [$die yMax] : 0}]

    # A VSS tap spans tap_bridges gaps, each with its own bridge. Being wider
    # than 5 um, its pin keeps 5 um from the VDD ring beside it.
    set gaps [strap_gaps $x $tap_bridges]
    set pin_inner [expr {$north ? [$vdd_ring yMax] + [um 5.0] : [$vdd_ring yMin] - [um 5.0]}]
    set vss_pin [list [lindex $gaps 0 0] [expr {min($pin_inner, $edge)}] \
                      [lindex $gaps end 1] [expr {max($pin_inner, $edge)}]]
    set wire [add_tap VSS $vss_pin]
    set reach [expr {$north ? [$die yMax] - [um 0.5] : [um 0.5]}]
    set ring_inner [expr {$north ? [$vss_ring yMin] : [$vss_ring yMax]}]
    foreach gap $gaps {
        lassign $gap west east
        set bridge [list [expr {$west + [um $bridge_space]}] [expr {min($reach, $ring_inner)}] \
                         [expr {$east - [um $bridge_space]}] [expr {max($reach, $ring_inner)}]]
        odb::dbSBox_create $wire $tm1 {*}$bridge STRIPE
        via_array $wire $bridge $vss_pin
        via_array $wire $bridge [box_of $vss_ring]
    }

    set gaps [strap_gaps [expr {$x + $tap_bridges * $strap1_pitch}] $tap_bridges]
    set ring_outer [expr {$north ? [$vdd_ring yMin] : [$vdd_ring yMax]}]
    add_tap VDD [list [lindex $gaps 0 0] [expr {min($ring_outer, $edge)}] \
                      [lindex $gaps end 1] [expr {max($ring_outer, $edge)}]]
}

write_stage pdn
