# ==============================================================================
# report_spares_fault.tcl    Breaks a copy of a database in one way
# ==============================================================================

# FAULT_KIND is region, floating, distant or unwritten. The copy goes to
# FAULT_TO, and a line "fault: ..." names what was broken.

read_db $::env(FAULT_FROM)
set block [ord::get_db_block]
set kind  $::env(FAULT_KIND)
if {$kind ni {region floating distant unwritten}} {
    error "unknown fault $kind"
}

proc plain {name} {
    return [string map {\\ {}} $name]
}
proc centre {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc output_of {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return ""
}

# ------------------------------------------------------------------------------
# Every group of the merger removed, cells and properties
# ------------------------------------------------------------------------------

if {$kind eq "region"} {
    set removed 0
    foreach property [odb::dbProperty_getProperties $block] {
        set name [$property getName]
        if {![regexp {^spare:(\d{3})$} $name -> number]} continue
        if {[lindex [[odb::dbStringProperty_find $block $name] getValue] 0] ne "u_merge"} continue
        foreach inst [$block getInsts] {
            if {[string match spare_${number}_* [$inst getName]]} {
                $inst setDoNotTouch 0
                odb::dbInst_destroy $inst
                incr removed
            }
        }
        odb::dbProperty_destroy $property
    }
    if {!$removed} {
        error "no spare cell in u_merge to remove"
    }
    puts "fault: $removed spare cells of u_merge removed with their groups"
}

# ------------------------------------------------------------------------------
# One spare input left floating
# ------------------------------------------------------------------------------

if {$kind eq "floating"} {
    set inst [$block findInst spare_000_nand0]
    if {$inst eq "NULL" || [[$inst findITerm A] getNet] eq "NULL"} {
        error "spare_000_nand0 has no connected input A"
    }
    $inst setDoNotTouch 0
    [$inst findITerm A] disconnect
    puts "fault: spare_000_nand0/A floating"
}

# ------------------------------------------------------------------------------
# One shared tie's load moved 100 um away
# ------------------------------------------------------------------------------

# The tie is one whose every pin lay within 20 um, so the move alone puts a
# pin beyond 50 um.
if {$kind eq "distant"} {
    set moved ""
    foreach inst [$block getInsts] {
        set name [plain [$inst getName]]
        if {[[$inst getMaster] getName] ne "sg13g2_tiehi" || [string match spare_* $name] || [string match *gen_metal_rev* $name]} continue
        set output [output_of $inst]
        set net [$output getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        set loads [lsearch -all -inline -not -exact [$net getITerms] $output]
        if {[llength $loads] < 2} continue
        set near 1
        foreach term $loads {
            lassign [centre $term] x y
            lassign [centre $output] tx ty
            if {abs($x - $tx) + abs($y - $ty) > 20000 || [[[$term getInst] getMaster] isBlock]} {
                set near 0
            }
        }
        if {!$near} continue
        set load [[lindex $loads 0] getInst]
        lassign [$load getLocation] x y
        $load setLocation [expr {$x > 1000000 ? $x - 100000 : $x + 100000}] $y
        set moved "[plain [$load getName]] of $name"
        break
    }
    if {$moved eq ""} {
        error "no shared tie with every pin within 20 um"
    }
    puts "fault: $moved moved 100 um"
}

# ------------------------------------------------------------------------------
# Edge SRAM data registers cut off
# ------------------------------------------------------------------------------

if {$kind eq "unwritten"} {
    set cut 0
    foreach inst [$block getInsts] {
        if {[string match {u_setup.port_data\[*} [plain [$inst getName]]] && [string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
            [$inst findITerm Q] disconnect
            incr cut
        }
    }
    if {!$cut} {
        error "no u_setup.port_data register"
    }
    puts "fault: Q of $cut u_setup.port_data registers on no net"
}

write_db $::env(FAULT_TO)
