# ==============================================================================
# parasitics.tcl    Extracted parasitics by corner
# ==============================================================================

# The extraction rules hold one corner. The slow corner reads its
# capacitance 12% higher and the fast corner 12% lower, through the SPEF's
# capacitance unit, as the sign-off corners do (maximum and minimum RC).
set corner_cap_scale {slow 1.12 fast 0.88}

proc corner_spef {source scale target} {
    set in [open $source r]
    set out [open $target w]
    set found 0
    while {[gets $in line] >= 0} {
        if {!$found && [regexp {^\*C_UNIT 1 PF$} $line]} {
            set line "*C_UNIT $scale PF"
            set found 1
        }
        puts $out $line
    }
    close $in
    close $out
    if {!$found} {
        error "parasitics: no capacitance unit line in $source"
    }
}

# Reads one extracted SPEF into both corners, each at its own scale. The
# scaled copies go beside it with the corner's name.
proc read_corner_spefs {spef} {
    set stem [file rootname $spef]
    dict for {corner scale} $::corner_cap_scale {
        corner_spef $spef $scale ${stem}_$corner.spef
        read_spef -corner $corner ${stem}_$corner.spef
    }
}
