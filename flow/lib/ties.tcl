# ==============================================================================
# ties.tcl    Tie cell splitting and sharing
# ==============================================================================

# Tie cells that keep their own loads: the metal revision pairs and the
# spare groups' ties
set tie_keep {*gen_metal_rev* spare_*}

proc tie_kept {name} {
    foreach pattern $::tie_keep {
        if {[string match $pattern [string map {\\ {}} $name]]} {
            return 1
        }
    }
    return 0
}

proc tie_output {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    error "ties: [$inst getName] has no output"
}

proc tie_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {$master in [list [lindex $::tie_high 0] [lindex $::tie_low 0]] && ![tie_kept [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

# ------------------------------------------------------------------------------
# Splitting
# ------------------------------------------------------------------------------

# One tie cell for each constant pin, named after its load, so that each
# joins its load's unit. A bus pin's brackets would read as a bus index in
# the SPEF, so the name takes the bit without them. A tie that drives a port
# keeps the port.
proc split_ties {} {
    set block [ord::get_db_block]
    set created 0
    foreach inst [tie_instances] {
        set master [$inst getMaster]
        set output [tie_output $inst]
        set pin [[$output getMTerm] getName]
        set net [$output getNet]
        if {$net eq "NULL"} {
            odb::dbInst_destroy $inst
            continue
        }
        set loads {}
        foreach term [$net getITerms] {
            if {$term ne $output} {
                lappend loads $term
            }
        }
        foreach term $loads {
            set pin_name [string map {[ _ ] {}} [[$term getMTerm] getName]]
            set name "[[$term getInst] getName]_${pin_name}_tie"
            set tie [odb::dbInst_create $block $master $name]
            set tie_net [odb::dbNet_create $block "${name}_net"]
            [$tie findITerm $pin] connect $tie_net
            $term disconnect
            $term connect $tie_net
            incr created
        }
        if {![llength [$net getBTerms]]} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
        }
    }
    return $created
}

# ------------------------------------------------------------------------------
# Sharing
# ------------------------------------------------------------------------------

proc tie_center {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# After global placement, ties of one kind and one fence share a cell. A
# seed pin gathers the nearest pins while every pin stays within reach of
# their centre, up to fanout pins, and the seed's tie moves to that centre.
# The other ties are removed.
proc share_ties {fanout reach} {
    set reach [um $reach]
    set bucket_size [expr {2 * $reach}]

    set singles {}
    foreach inst [tie_instances] {
        set output [tie_output $inst]
        set net [$output getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        set loads [lsearch -all -inline -not -exact [$net getITerms] $output]
        if {[llength $loads] != 1} continue
        set group [$inst getGroup]
        set key "[[$inst getMaster] getName] [expr {$group eq "NULL" ? "-" : [$group getName]}]"
        dict lappend singles $key [list $inst [lindex $loads 0] {*}[tie_center [lindex $loads 0]]]
    }

    set before 0
    set after 0
    dict for {key entries} $singles {
        set buckets {}
        set index 0
        set entries [lsort -integer -index 3 [lsort -integer -index 2 $entries]]
        foreach entry $entries {
            lassign $entry inst load x y
            dict lappend buckets "[expr {$x / $bucket_size}] [expr {$y / $bucket_size}]" $index
            incr index
        }
        set taken [lrepeat [llength $entries] 0]
        for {set seed 0} {$seed < [llength $entries]} {incr seed} {
            if {[lindex $taken $seed]} continue
            lset taken $seed 1
            lassign [lindex $entries $seed] seed_inst seed_load sx sy
            set column [expr {$sx / $bucket_size}]
            set row    [expr {$sy / $bucket_size}]
            set near {}
            for {set dx -1} {$dx <= 1} {incr dx} {
                for {set dy -1} {$dy <= 1} {incr dy} {
                    set bucket "[expr {$column + $dx}] [expr {$row + $dy}]"
                    if {![dict exists $buckets $bucket]} continue
                    foreach other [dict get $buckets $bucket] {
                        if {[lindex $taken $other]} continue
                        lassign [lindex $entries $other] inst load x y
                        set distance [expr {abs($x - $sx) + abs($y - $sy)}]
                        if {$distance <= 2 * $reach} {
                            lappend near [list $other $distance]
                        }
                    }
                }
            }

            set members [list $seed]
            set points [list [list $sx $sy]]
            foreach candidate [lsort -integer -index 1 [lsort -integer -index 0 $near]] {
                if {[llength $members] >= $fanout} break
                set other [lindex $candidate 0]
                set trial [linsert $points end [lrange [lindex $entries $other] 2 3]]
                lassign [tie_center_of $trial] cx cy
                set fits 1
                foreach point $trial {
                    if {abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy) > $reach} {
                        set fits 0
                        break
                    }
                }
                if {$fits} {
                    lappend members $other
                    set points $trial
                }
            }

            set seed_net [[tie_output $seed_inst] getNet]
            foreach other [lrange $members 1 end] {
                lset taken $other 1
                lassign [lindex $entries $other] inst load
                set net [[tie_output $inst] getNet]
                $load disconnect
                $load connect $seed_net
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $net
            }
            lassign [tie_center_of $points] cx cy
            set master [$seed_inst getMaster]
            $seed_inst setLocation [expr {$cx - [$master getWidth] / 2}] [expr {$cy - [$master getHeight] / 2}]
            incr after
        }
        incr before [llength $entries]
    }
    return [list $before $after]
}

proc tie_center_of {points} {
    set x 0
    set y 0
    foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Count and largest fanout of the shared ties, by master
proc tie_summary {} {
    set summary {}
    foreach inst [tie_instances] {
        set net [[tie_output $inst] getNet]
        set loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] - 1}]
        set master [[$inst getMaster] getName]
        dict incr summary "$master count"
        if {![dict exists $summary "$master fanout"] || [dict get $summary "$master fanout"] < $loads} {
            dict set summary "$master fanout" $loads
        }
    }
    return $summary
}
