# ==============================================================================
# func.sdc    Functional mode constraints
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk  -period 8.417 [get_ports clk]
create_clock -name pclk -period 20.0  [get_ports pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Test controls
# ------------------------------------------------------------------------------

# Scan is idle in functional operation. Holding the enable low also closes the
# gates on scan_in and scan_out, so neither has a timed path.
set_case_analysis 0 [get_ports scan_en]
# Test mode low keeps both reset synchronizers in the reset path.
set_case_analysis 0 [get_ports scan_mode]

source constraints/interfaces.sdc
