# ==============================================================================
# shift.sdc    Scan shift mode constraints
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk  -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Test controls
# ------------------------------------------------------------------------------

# Shift holds the enable high for the whole pattern load and unload.
set_case_analysis 1 [get_ports scan_en]
# Test mode passes the reset pins straight to the flops during shift.
set_case_analysis 1 [get_ports scan_mode]

source constraints/interfaces.sdc

# ------------------------------------------------------------------------------
# Scan ports, north edge
# ------------------------------------------------------------------------------

source constraints/scan_ports.tcl
