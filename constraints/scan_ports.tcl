# ==============================================================================
# scan_ports.tcl    Scan chain port budgets
# ==============================================================================

# Chains 0 to 6 shift on clk and chain 7 on pclk.
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay  {*}$core_ports -max 9.0 $core_chains
set_input_delay  {*}$core_ports -min 0.0 $core_chains
set_output_delay {*}$core_ports -max 9.0 $core_chain_outputs
set_output_delay {*}$core_ports -min 0.0 $core_chain_outputs

set_input_delay  {*}$apb_ports -max 9.0 [get_ports {scan_in[7]}]
set_input_delay  {*}$apb_ports -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_ports -max 9.0 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_ports -min 0.0 [get_ports {scan_out[7]}]
