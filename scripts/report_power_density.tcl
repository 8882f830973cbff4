# ==============================================================================
# report_power_density.tcl    Power density beside the keep-out and at its peak
# ==============================================================================

# Usage: REPORT_ODB=build/flow/final.odb \
#        REPORT_POWER=build/signoff/full/power/instances.tsv \
#            openroad -exit -no_init scripts/report_power_density.tcl
#
# Maps the power of each instance, as the sign-off run's power check wrote it
# (instances.tsv: instance, cell, internal, switching, leakage and total in
# W), onto the instance's centre in the final database, a macro's spread
# over its outline, and reports in mW/mm2:
#   - the band within 300 um of the keep-out's north and east edges, outside
#     the keep-out, and the same band split into its north and east parts
#     and the square off its northeast corner;
#   - the densest 100 x 100 um tile and the densest 300 x 300 um window of
#     the die, with their places.
# It stops with an error on a missing file, an unparsed line, an instance
# that the database lacks, or a total that is not positive.
#
# With REPORT_MISSING=estimate, the power of a finished run is mapped onto
# an earlier stage's database, such as a floorplan trial's placement: an
# instance that the database lacks (a buffer or delay cell that a later
# stage added) is left out and counted, the figures are marked as an
# estimate, and the report fails if the left-out power exceeds a tenth of
# the total.

source flow/settings.tcl

foreach name {REPORT_ODB REPORT_POWER} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        puts "report_power_density: FAIL, $name is not set or names no file"
        exit 1
    }
}

read_db $::env(REPORT_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_w [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set die_h [expr {double([$die yMax] - [$die yMin]) / $dbu}]

# The keep-out of plan section 8: a fifth of the width by a quarter of the
# height in the southwest corner
set keep_w [expr {$die_w / 5.0}]
set keep_h [expr {$die_h / 4.0}]
set reach  300.0
set tile   100.0

set cols [expr {int(ceil($die_w / $tile))}]
set rows [expr {int(ceil($die_h / $tile))}]
for {set i 0} {$i < $cols * $rows} {incr i} {
    set bin($i) 0.0
}

set band_w   0.0
set north_w  0.0
set east_w   0.0
set corner_w 0.0
set total_w 0.0
set count   0
set estimate [expr {[info exists ::env(REPORT_MISSING)] && $::env(REPORT_MISSING) eq "estimate"}]
set missing_w 0.0
set missing   0

# Power at a point, into its tile and into the parts of the band
proc add_power {x y watts} {
    global cols rows tile bin keep_w keep_h reach band_w north_w east_w corner_w
    set col [expr {min($cols - 1, int($x / $tile))}]
    set row [expr {min($rows - 1, int($y / $tile))}]
    set key [expr {$row * $cols + $col}]
    set bin($key) [expr {$bin($key) + $watts}]
    if {$x < $keep_w + $reach && $y < $keep_h + $reach && !($x < $keep_w && $y < $keep_h)} {
        set band_w [expr {$band_w + $watts}]
        if {$y >= $keep_h && $x < $keep_w} {
            set north_w [expr {$north_w + $watts}]
        } elseif {$x >= $keep_w && $y < $keep_h} {
            set east_w [expr {$east_w + $watts}]
        } else {
            set corner_w [expr {$corner_w + $watts}]
        }
    }
}

set stream [open $::env(REPORT_POWER)]
set header [gets $stream]
if {[lrange [split $header \t] 0 5] ne {instance cell internal_w switching_w leakage_w total_w}} {
    puts "report_power_density: FAIL, $::env(REPORT_POWER) has the header '$header'"
    exit 1
}
set line_number 1
while {[gets $stream line] >= 0} {
    incr line_number
    set fields [split $line \t]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
        puts "report_power_density: FAIL, unparsed line $line_number: $line"
        exit 1
    }
    set name  [lindex $fields 0]
    set watts [lindex $fields 5]
    set inst  [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\[ \\\[ \] \\\]} $name]]
    }
    if {$inst eq "NULL" && $estimate} {
        set missing_w [expr {$missing_w + $watts}]
        incr missing
        continue
    }
    if {$inst eq "NULL"} {
        puts "report_power_density: FAIL, line $line_number: no instance $name in the database"
        exit 1
    }
    set box [$inst getBBox]
    set total_w [expr {$total_w + $watts}]
    incr count
    if {[[$inst getMaster] isBlock]} {
        # A macro's power is spread over its outline, in pieces of the tiles
        set x0 [expr {double([$box xMin]) / $dbu}]
        set y0 [expr {double([$box yMin]) / $dbu}]
        set x1 [expr {double([$box xMax]) / $dbu}]
        set y1 [expr {double([$box yMax]) / $dbu}]
        set area [expr {($x1 - $x0) * ($y1 - $y0)}]
        for {set col [expr {int($x0 / $tile)}]} {$col * $tile < $x1 && $col < $cols} {incr col} {
            for {set row [expr {int($y0 / $tile)}]} {$row * $tile < $y1 && $row < $rows} {incr row} {
                set px0 [expr {max($x0, $col * $tile)}]
                set px1 [expr {min($x1, ($col + 1) * $tile)}]
                set py0 [expr {max($y0, $row * $tile)}]
                set py1 [expr {min($y1, ($row + 1) * $tile)}]
                set part [expr {$watts * ($px1 - $px0) * ($py1 - $py0) / $area}]
                add_power [expr {($px0 + $px1) / 2}] [expr {($py0 + $py1) / 2}] $part
            }
        }
    } else {
        add_power [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] \
                  [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}] $watts
    }
}
close $stream
if {$count == 0 || $total_w <= 0.0} {
    puts "report_power_density: FAIL, no power read from $::env(REPORT_POWER)"
    exit 1
}

# mW/mm2 from W over um2
proc density {watts area} {
    return [expr {$watts * 1e3 / ($area * 1e-6)}]
}

set band_area  [expr {($keep_w + $reach) * ($keep_h + $reach) - $keep_w * $keep_h}]
set north_area [expr {$keep_w * $reach}]
set east_area  [expr {$reach * $keep_h}]
set corner_area [expr {$reach * $reach}]

set best_tile -1.0
set best_tile_at {}
for {set row 0} {$row < $rows} {incr row} {
    for {set col 0} {$col < $cols} {incr col} {
        set area [expr {(min($tile * ($col + 1), $die_w) - $tile * $col) * (min($tile * ($row + 1), $die_h) - $tile * $row)}]
        set value [density $bin([expr {$row * $cols + $col}]) $area]
        if {$value > $best_tile} {
            set best_tile $value
            set best_tile_at [list [expr {$tile * $col}] [expr {$tile * $row}]]
        }
    }
}
set best_window -1.0
set best_window_at {}
for {set row 0} {$row + 3 <= $rows} {incr row} {
    for {set col 0} {$col + 3 <= $cols} {incr col} {
        set watts 0.0
        for {set r $row} {$r < $row + 3} {incr r} {
            for {set c $col} {$c < $col + 3} {incr c} {
                set watts [expr {$watts + $bin([expr {$r * $cols + $c}])}]
            }
        }
        set area [expr {(min($tile * ($col + 3), $die_w) - $tile * $col) * (min($tile * ($row + 3), $die_h) - $tile * $row)}]
        set value [density $watts $area]
        if {$value > $best_window} {
            set best_window $value
            set best_window_at [list [expr {$tile * $col}] [expr {$tile * $row}]]
        }
    }
}

puts [format "report_power_density: %s, %d instances, %.2f mW" $::env(REPORT_ODB) $count [expr {$total_w * 1e3}]]
if {$estimate} {
    puts [format "ESTIMATE: %d instances of the power file, %.3f mW, are not in this database and left out" \
              $missing [expr {$missing_w * 1e3}]]
    if {$missing_w > 0.1 * ($total_w + $missing_w)} {
        puts "report_power_density: FAIL, over a tenth of the power has no instance in this database"
        exit 1
    }
}
puts [format "die %.1f x %.1f um, keep-out %.1f x %.1f um in the southwest corner" $die_w $die_h $keep_w $keep_h]
puts [format "die mean                               %8.2f mW/mm2" [density $total_w [expr {$die_w * $die_h}]]]
puts [format "within %.0f um of the keep-out            %8.2f mW/mm2 (%.3f mW over %.0f um2)" $reach \
          [density $band_w $band_area] [expr {$band_w * 1e3}] $band_area]
puts [format "  north of it, %.0f um deep              %8.2f mW/mm2" $reach [density $north_w $north_area]]
puts [format "  east of it, %.0f um wide               %8.2f mW/mm2" $reach [density $east_w $east_area]]
puts [format "  off its northeast corner              %8.2f mW/mm2" [density $corner_w $corner_area]]
puts [format "densest %.0f x %.0f um tile                %8.2f mW/mm2 at (%.0f, %.0f)" $tile $tile \
          $best_tile {*}$best_tile_at]
puts [format "densest %.0f x %.0f um window              %8.2f mW/mm2 at (%.0f, %.0f)" [expr {3 * $tile}] \
          [expr {3 * $tile}] $best_window {*}$best_window_at]
puts "report_power_density: PASS"
