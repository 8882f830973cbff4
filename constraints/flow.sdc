# ==============================================================================
# flow.sdc    Implementation constraints, scan controls free
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk  -period 8.417 [get_ports clk]
create_clock -name pclk -period 20.0  [get_ports pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

source constraints/interfaces.sdc

# ------------------------------------------------------------------------------
# Scan controls and ports, north edge
# ------------------------------------------------------------------------------

# The scan controls stay free here, so that the shift paths between flops are
# placed, sized and repaired for hold together with the functional ones.
source constraints/scan_ports.tcl

set scan_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_ports -max 9.0 $scan_controls
set_input_delay {*}$core_ports -min 0.0 $scan_controls

# Scan ports and controls change on the 40 ns shift clock, so the core clock
# gives them four cycles here. Hold keeps its edge.
set_multicycle_path 4 -setup -from [get_ports {scan_en scan_mode scan_in[*]}]
set_multicycle_path 3 -hold  -from [get_ports {scan_en scan_mode scan_in[*]}]
set_multicycle_path 4 -setup -to   [get_ports {scan_out[*]}]
set_multicycle_path 3 -hold  -to   [get_ports {scan_out[*]}]

# The shift enable and test mode settle long before a shift starts in either
# domain. The flow times them against clk alone, and leaves their paths into
# the pclk domain to the sign-off modes, which hold both constant.
set_false_path -from [get_ports {scan_en scan_mode}] -to [get_clocks pclk]
