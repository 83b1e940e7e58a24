# cpcal 160 MHz speed grade, scan shift mode (as the released levels: the tester shifts at 25 MHz)

# Keep clocks ideal until the tree is built
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# Shift clk_core at 25 MHz
create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.22 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# Shift clk_reg at 25 MHz
create_clock -name clk_reg -period 40.0 [get_ports clk_reg]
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

# Hold scan on
# Shift mode runs with the scan enable high: every flop takes its scan input
# and the clock gates are open.
set_case_analysis 1 [get_ports scan_en]
# Test mode is high too, so the resets bypass their synchronisers.
set_case_analysis 1 [get_ports test_mode]

# Drive and load every port
set_load 0.010 [get_ports *]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_max_fanout 8 [current_design]

# Count budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set reg [at_mean_arrival clk_reg]

# Scan chains 0 to 7 on clk_core, south
set_input_delay {*}$core -max 16.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$core -max 16.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

# Scan chain 8 on clk_reg, south
set_input_delay {*}$reg -max 16.0 [get_ports {scan_in[8]}]
set_input_delay {*}$reg -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$reg -max 16.0 [get_ports {scan_out[8]}]
set_output_delay {*}$reg -min 0.0 [get_ports {scan_out[8]}]

# Functional ports keep their budgets
set_input_delay {*}$core -max 2.9 [get_ports beam_in*]
set_input_delay {*}$core -min 0.0 [get_ports beam_in*]
set_output_delay {*}$core -max 3.3 [get_ports beam_out*]
set_output_delay {*}$core -min 0.0 [get_ports beam_out*]
set_input_delay {*}$core -max 3.6 [get_ports {sum_i* sum_q*}]
set_input_delay {*}$core -min 0.0 [get_ports {sum_i* sum_q*}]
set_output_delay {*}$core -max 2.9 [get_ports chip_data*]
set_output_delay {*}$core -min 0.0 [get_ports chip_data*]
set_input_delay {*}$core -max 3.3 [get_ports corr_ready]
set_input_delay {*}$core -min 0.0 [get_ports corr_ready]
set_output_delay {*}$core -max 3.3 [get_ports {corr_valid corr_chain* corr_word* corr_data*}]
set_output_delay {*}$core -min 0.0 [get_ports {corr_valid corr_chain* corr_word* corr_data*}]
set_input_delay {*}$reg -max 7.0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$reg -min 0.0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_output_delay {*}$reg -max 7.0 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$reg -min 0.0 [get_ports {reg_ack reg_rdata*}]

# Asynchronous resets
# The tester holds both resets still while it shifts, and in this mode each
# reaches every flop's clear pin past its synchroniser, so it has no clock.
set_input_delay 0.0 [get_ports {rst_core_n rst_reg_n}]
# Bound the reset tree to half a shift period; the shift clock is the released
# levels' 25 MHz, so the bound stays.
set_max_delay -ignore_clock_latency 20.0 -from [get_ports {rst_core_n rst_reg_n}]
# Removal is not checked, because the resets do not move during a shift.
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# Register port crossings
# No chain crosses between the clocks: chain 8 holds only clk_reg flops. The
# functional crossings keep the bound that the handshake gives them in func mode,
# one core period of the grade (6.25 ns).
set_max_delay -ignore_clock_latency 6.25 -from [get_clocks clk_reg] -to [get_clocks clk_core]
# The handshake holds the request fields, so there is no hold race.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
# Read data and the acknowledge level are held until the request falls: one
# core period of the grade (6.25 ns), as in func mode.
set_max_delay -ignore_clock_latency 6.25 -from [get_clocks clk_core] -to [get_clocks clk_reg]
# The held read data give no hold race at the clk_reg registers.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
