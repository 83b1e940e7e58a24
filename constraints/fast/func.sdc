# cpcal 160 MHz speed grade, functional mode

# Keep clocks ideal until the tree is built
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# Define clk_core at 160 MHz
create_clock -name clk_core -period 6.25 [get_ports clk_core]
set_clock_uncertainty -setup 0.22 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# Define clk_reg at 50 MHz
create_clock -name clk_reg -period 20.0 [get_ports clk_reg]
set_clock_uncertainty -setup 0.22 [get_clocks clk_reg]
set_clock_uncertainty -hold 0.05 [get_clocks clk_reg]

if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Derate for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold scan off
# Functional mode runs with the scan enable low, so the clock gates follow
# their enables.
set_case_analysis 0 [get_ports scan_en]
# Test mode is low too, which keeps the reset synchronisers in the reset path.
set_case_analysis 0 [get_ports test_mode]

# Drive and load every port
set_load 0.010 [get_ports *]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_max_fanout 8 [current_design]

# Count budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set reg [at_mean_arrival clk_reg]

# Beam bus, west in and east out
set_input_delay {*}$core -max 2.9 [get_ports beam_in*]
set_input_delay {*}$core -min 0.0 [get_ports beam_in*]
set_output_delay {*}$core -max 3.3 [get_ports beam_out*]
set_output_delay {*}$core -min 0.0 [get_ports beam_out*]

# Coupled sum, west
set_input_delay {*}$core -max 3.6 [get_ports {sum_i* sum_q*}]
set_input_delay {*}$core -min 0.0 [get_ports {sum_i* sum_q*}]

# Chip bus, north
set_output_delay {*}$core -max 2.9 [get_ports chip_data*]
set_output_delay {*}$core -min 0.0 [get_ports chip_data*]

# Correction bus, north
set_input_delay {*}$core -max 3.3 [get_ports corr_ready]
set_input_delay {*}$core -min 0.0 [get_ports corr_ready]
set_output_delay {*}$core -max 3.3 [get_ports {corr_valid corr_chain* corr_word* corr_data*}]
set_output_delay {*}$core -min 0.0 [get_ports {corr_valid corr_chain* corr_word* corr_data*}]

# Register port, south, on clk_reg
set_input_delay {*}$reg -max 7.0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$reg -min 0.0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_output_delay {*}$reg -max 7.0 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$reg -min 0.0 [get_ports {reg_ack reg_rdata*}]

# Scan ports, south
# The chains are idle in this mode. Their ports get the budgets of the nearby
# register port so that the stitched paths stay short and timed.
set_input_delay {*}$core -max 3.6 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$core -max 3.3 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$reg -max 7.0 [get_ports {scan_in[8]}]
set_input_delay {*}$reg -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$reg -max 7.0 [get_ports {scan_out[8]}]
set_output_delay {*}$reg -min 0.0 [get_ports {scan_out[8]}]

# Asynchronous resets
# Each reset is asserted at any time and released through a two-flop
# synchroniser, so it has no clock: the delay below counts from time zero, and
# the bound after it keeps the path to the synchronisers short.
set_input_delay 0.0 [get_ports {rst_core_n rst_reg_n}]
# Bound the reset to the clear pins of its synchronisers. The bound is
# re-derived for 160 MHz: it stays below one core period (6.25 ns), so an
# assertion reaches both synchronisers within the cycle in which it arrives.
set_max_delay -ignore_clock_latency 5.0 -from [get_ports {rst_core_n rst_reg_n}]
# Removal is not checked, because release passes the synchroniser.
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# Register port crossings
# The request fields are held by the four-phase handshake from before the
# request level crosses until the acknowledge returns, so they are stable for
# two clk_core cycles before reg_bank reads them. One core period bounds them,
# re-derived for 160 MHz: 6.25 ns.
set_max_delay -ignore_clock_latency 6.25 -from [get_clocks clk_reg] -to [get_clocks clk_core]
# The same held fields give no hold race at the clk_core registers.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
# Read data and the acknowledge level are held by reg_bank until the request
# falls, which takes at least three clk_reg cycles after they change. One core
# period bounds them too, re-derived for 160 MHz: 6.25 ns.
set_max_delay -ignore_clock_latency 6.25 -from [get_clocks clk_core] -to [get_clocks clk_reg]
# The held read data give no hold race at the clk_reg registers.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
