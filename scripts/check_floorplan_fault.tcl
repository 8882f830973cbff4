# ==============================================================================
# check_floorplan_fault.tcl    Moves one lane 0 cell into lane 3
# ==============================================================================

read_db $::env(FAULT_FROM)
set block [ord::get_db_block]
lassign [[odb::dbStringProperty_find $block {region:gen_lane[3]}] getValue] x1 y1 x2 y2

foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string first {gen_lane[0].} $name] == 0 && ![$inst isFixed]} {
        $inst setLocation [expr {round(($x1 + $x2) * 500)}] [expr {round(($y1 + $y2) * 500)}]
        puts "moved $name"
        break
    }
}
write_db $::env(FAULT_TO)
