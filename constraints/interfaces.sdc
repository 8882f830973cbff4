# ==============================================================================
# interfaces.sdc    Port budgets, resets and clock crossings
# ==============================================================================

# Every crossing and asynchronous input is bounded to one functional core
# period, in every mode.
set crossing_bound 8.417

# ------------------------------------------------------------------------------
# Clock margins
# ------------------------------------------------------------------------------

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------------------
# Port drive and load
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]

set_load 0.010 [get_ports {edge_ready}]
set_load 0.030 [get_ports {span_valid span_last span_data[*]}]
set_load 0.010 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_load 0.010 [get_ports {scan_out[*]}]

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# clk: edge stream, west edge
# ------------------------------------------------------------------------------

set core_ports [at_mean_arrival clk]
set edge_inputs [get_ports {edge_valid edge_first edge_last edge_data[*]}]

set_input_delay  {*}$core_ports -max 3.4 $edge_inputs
set_input_delay  {*}$core_ports -min 0.0 $edge_inputs
set_output_delay {*}$core_ports -max 3.4 [get_ports edge_ready]
set_output_delay {*}$core_ports -min 0.0 [get_ports edge_ready]

# ------------------------------------------------------------------------------
# clk: span stream, east edge
# ------------------------------------------------------------------------------

set span_outputs [get_ports {span_valid span_last span_data[*]}]

set_input_delay  {*}$core_ports -max 4.2 [get_ports span_ready]
set_input_delay  {*}$core_ports -min 0.0 [get_ports span_ready]
set_output_delay {*}$core_ports -max 4.2 $span_outputs
set_output_delay {*}$core_ports -min 0.0 $span_outputs

# ------------------------------------------------------------------------------
# pclk: APB slave, north edge
# ------------------------------------------------------------------------------

set apb_ports [at_mean_arrival pclk]
set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

set_input_delay  {*}$apb_ports -max 9.0 $apb_inputs
set_input_delay  {*}$apb_ports -min 0.0 $apb_inputs
set_output_delay {*}$apb_ports -max 9.0 $apb_outputs
set_output_delay {*}$apb_ports -min 0.0 $apb_outputs

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# rst_n and presetn are asynchronous to both clocks and reach the flops only
# through the two-flop reset synchronizers, or straight in scan mode. Their
# release is bounded instead of timed against a clock edge.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n presetn}]
# The removal check of an asynchronous pin has no clock edge to refer to.
set_false_path -hold -from [get_ports {rst_n presetn}]

# ------------------------------------------------------------------------------
# Crossings between clk and pclk
# ------------------------------------------------------------------------------

# Every signal between the domains enters a two-flop synchronizer wrapper or
# is held by a synchronized handshake. The path into the first stage is
# bounded to one core period so that the held data settles before its
# qualifier arrives.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The clocks have no phase relation, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
