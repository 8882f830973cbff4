# ==============================================================================
# fault_spare_input.tcl    Leaves one spare gate input floating
# ==============================================================================

# Planted by a [[fault]] of the sign-off configuration in its copy of the
# project: one input of the first spare NAND moves from its tie to a net
# that nothing drives, which the structure check must then flag.
set database build/flow/final.odb
read_db $database

set inst [[ord::get_db_block] findInst spare_000_nand0]
if {$inst eq "NULL"} {
    error "fault: $database has no spare_000_nand0"
}
$inst setDoNotTouch 0
set input [$inst findITerm A]
$input disconnect
$input connect [odb::dbNet_create [ord::get_db_block] spare_000_nand0_floating]
write_db $database
