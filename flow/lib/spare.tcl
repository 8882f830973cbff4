# ==============================================================================
# spare.tcl    Spare cell groups for metal-only fixes
# ==============================================================================

# Role, master and the tie that holds each input until a fix uses the cell
set spare_cells {
    flop0  sg13g2_sdfrbpq_1     {D lo RESET_B hi}
    flop1  sg13g2_sdfrbpq_1     {D lo RESET_B hi}
    gate   sg13g2_slgcp_1       {GATE lo SCE lo}
    nand0  sg13g2_nand2_1       {A hi B hi}
    nand1  sg13g2_nand2_1       {A hi B hi}
    nand2  sg13g2_nand2_1       {A hi B hi}
    nand3  sg13g2_nand2_1       {A hi B hi}
    nor0   sg13g2_nor2_1        {A lo B lo}
    nor1   sg13g2_nor2_1        {A lo B lo}
    nor2   sg13g2_nor2_1        {A lo B lo}
    nor3   sg13g2_nor2_1        {A lo B lo}
    inv0   sg13g2_inv_2         {A lo}
    inv1   sg13g2_inv_2         {A lo}
    mux0   sg13g2_mux2_1        {A0 hi A1 hi S hi}
    mux1   sg13g2_mux2_1        {A0 hi A1 hi S hi}
    xor0   sg13g2_xor2_1        {A lo B lo}
    xor1   sg13g2_xor2_1        {A lo B lo}
    aoi    sg13g2_a21oi_1       {A1 lo A2 lo B1 lo}
    oai    sg13g2_o21ai_1       {A1 hi A2 hi B1 hi}
    buf0   sg13g2_buf_4         {A lo}
    buf1   sg13g2_buf_4         {A lo}
    dly0   sg13g2_dlygate4sd3_1 {A lo}
    dly1   sg13g2_dlygate4sd3_1 {A lo}
    dly2   sg13g2_dlygate4sd1_1 {A lo}
    diode  sg13g2_antennanp     {A lo}
}

# Each tie keeps at least one pin free for a fix, under Liberty's fanout
# limit of 8. The tree builder stops on a dont_touch cell on a clock net,
# so the flops and the clock gate stay free of it.
set spare_tie_fanout 7
set spare_pitch      150.0
set spare_clock_gate sg13g2_slgcp_1

proc spare_tie_counts {} {
    set pins {hi 0 lo 0}
    foreach {role master inputs} $::spare_cells {
        foreach {pin level} $inputs {
            dict incr pins $level
        }
    }
    return [dict map {level count} $pins {expr {int(ceil($count / double($::spare_tie_fanout)))}}]
}

proc spare_group_masters {} {
    set masters {}
    foreach {role master inputs} $::spare_cells {
        lappend masters $master
    }
    dict for {level count} [spare_tie_counts] {
        set tie [lindex [expr {$level eq "hi" ? $::tie_high : $::tie_low}] 0]
        lappend masters {*}[lrepeat $count $tie]
    }
    return $masters
}

proc spare_group_area {} {
    set area 0.0
    foreach name [spare_group_masters] {
        set master [[ord::get_db] findMaster $name]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    }
    return $area
}

# Groups on a grid of about spare_pitch in a fenced region
proc spare_grid_count {width height} {
    return [expr {max(1, round($width / $::spare_pitch)) * max(1, round($height / $::spare_pitch))}]
}

proc spare_grid_points {x1 y1 x2 y2} {
    set columns [expr {max(1, round(($x2 - $x1) / $::spare_pitch))}]
    set rows    [expr {max(1, round(($y2 - $y1) / $::spare_pitch))}]
    set points {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            lappend points [expr {$x1 + ($column + 0.5) * ($x2 - $x1) / $columns}] \
                           [expr {$y1 + ($row + 0.5) * ($y2 - $y1) / $rows}]
        }
    }
    return $points
}

# ------------------------------------------------------------------------------
# Group
# ------------------------------------------------------------------------------

# Cells of a group go in rows of about width um from its point, and are
# legalized with the rest. Returns the new instances.
proc spare_group_create {index x y region clock_net enable_net} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set prefix [format "spare_%03d" $index]
    set row_height 3.78
    set width 40.0

    set ties {}
    set tie_cells {}
    dict for {level count} [spare_tie_counts] {
        set tie [expr {$level eq "hi" ? $::tie_high : $::tie_low}]
        for {set number 0} {$number < $count} {incr number} {
            set inst [odb::dbInst_create $block [$db findMaster [lindex $tie 0]] "${prefix}_tie$level$number"]
            set net [odb::dbNet_create $block "${prefix}_tie$level${number}_net"]
            [$inst findITerm [lindex $tie 1]] connect $net
            dict lappend ties $level $net
            lappend tie_cells $inst
        }
    }

    set created {}
    set used {hi 0 lo 0}
    foreach {role master inputs} $::spare_cells {
        set inst [odb::dbInst_create $block [$db findMaster $master] "${prefix}_$role"]
        foreach {pin level} $inputs {
            set slot [dict get $used $level]
            set net [lindex [dict get $ties $level] [expr {$slot / $::spare_tie_fanout}]]
            [$inst findITerm $pin] connect $net
            dict incr used $level
        }
        if {$master eq $::scan_flop} {
            [$inst findITerm CLK] connect $clock_net
        }
        if {$master eq $::scan_flop} {
            [$inst findITerm SCE] connect $enable_net
        }
        lappend created $inst
    }
    lappend created {*}$tie_cells

    # global_connect passes over dont_touch cells, so the group is joined
    # to the supplies first.
    foreach inst $created {
        foreach term [$inst getITerms] {
            switch [[$term getMTerm] getSigType] {
                POWER  { $term connect [$block findNet VDD] }
                GROUND { $term connect [$block findNet VSS] }
            }
        }
        if {[[$inst getMaster] getName] ni [list $::scan_flop $::spare_clock_gate]} {
            $inst setDoNotTouch 1
        }
    }

    set cursor_x $x
    set cursor_y $y
    foreach inst $created {
        $inst setLocation [um $cursor_x] [um $cursor_y]
        $inst setPlacementStatus PLACED
        set cursor_x [expr {$cursor_x + [[$inst getMaster] getWidth] / 1000.0}]
        if {$cursor_x > $x + $width} {
            set cursor_x $x
            set cursor_y [expr {$cursor_y + $row_height}]
        }
    }
    odb::dbStringProperty_create $block "spare:[format %03d $index]" \
        [format "%s %.2f %.2f" $region $x $y]
    return $created
}

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------

# A spare clock gate has no sinks, so the tree builder takes its clock pin
# for a macro's and balances its macro tree against them. The gates join
# the built tree instead, on the leaf that clocks a spare flop of their own
# group, or of the nearest group on the same clock, under the fanout limit.
proc spare_connect_clock_gates {limit} {
    set block [ord::get_db_block]
    set leaves {}
    foreach property [odb::dbProperty_getProperties $block] {
        if {![regexp {^spare:(\d+)$} [$property getName] -> group]} continue
        set clock [expr {[lindex [[odb::dbStringProperty_find $block [$property getName]] getValue] 0] eq "u_apb" ? "pclk" : "clk"}]
        foreach role {flop0 flop1} {
            set flop [$block findInst "spare_${group}_$role"]
            if {$flop eq "NULL"} {
                error "spare: group $group has no $role"
            }
            lassign [$flop getLocation] x y
            lappend leaves [list $group $clock [[$flop findITerm CLK] getNet] $x $y]
        }
    }
    set connected 0
    foreach leaf $leaves {
        lassign $leaf group clock
        set gate [$block findInst "spare_${group}_gate"]
        if {$gate eq "NULL" || [[$gate findITerm CLK] getNet] ne "NULL"} continue
        lassign [$gate getLocation] gx gy
        set best ""
        set best_distance 0
        foreach candidate $leaves {
            lassign $candidate other other_clock net x y
            if {$other_clock ne $clock} continue
            set loads 0
            foreach term [$net getITerms] {
                if {[$term isInputSignal]} {
                    incr loads
                }
            }
            if {$loads >= $limit} continue
            set distance [expr {$other eq $group ? -1 : abs($x - $gx) + abs($y - $gy)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            error "spare: no $clock leaf under $limit loads for spare_${group}_gate"
        }
        [$gate findITerm CLK] connect $best
        incr connected
    }
    return $connected
}
