# ==============================================================================
# grid_estimate.tcl    Static drop of the placed grid at design power
# ==============================================================================

source flow/settings.tcl
source flow/lib/design.tcl
open_stage $build_dir/place.odb

set block [ord::get_db_block]
set report_dir $build_dir/reports

# Design power: 1.25 times the 250 mW peak estimate at the fast corner, of
# which the SRAMs draw 140 mW. The rest is spread over the cells by area.
set design_factor 1.25
set sram_power    [expr {$design_factor * 0.140}]
set logic_power   [expr {$design_factor * 0.110}]

set srams {}
set cells {}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend srams $inst
    } else {
        set area [expr {double([$master getWidth]) * [$master getHeight]}]
        lappend cells [list $inst $area]
        set cell_area [expr {$cell_area + $area}]
    }
}
foreach inst $srams {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$sram_power / [llength $srams]}] -corner fast
}
foreach cell $cells {
    lassign $cell inst area
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$logic_power * $area / $cell_area}] -corner fast
}

# The analysis takes the supply from the fast Liberty's nominal voltage
# unless told, and the current then follows from the power at that voltage.
set_pdnsim_net_voltage -net VDD -voltage 1.32 -corner fast
set_pdnsim_net_voltage -net VSS -voltage 0.0 -corner fast

# The taps on TopMetal2 are the only feed points.
foreach net {VDD VSS} {
    tee -file $report_dir/grid_$net.rpt -quiet [list analyze_power_grid -net $net -corner fast \
        -voltage_file $report_dir/grid_$net.voltage.csv -enable_em -em_outfile $report_dir/grid_$net.current.csv]
}
