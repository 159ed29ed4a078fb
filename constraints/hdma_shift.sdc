# Scan shift mode

# The tester drives clk and pclk from one 25 MHz source in phase, so both clocks
# share the period and waveform and every path between them is timed as synchronous.
set shift_period 40.0

# Clocks
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name pclk -period $shift_period [get_ports pclk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Shift: scan enable high selects the chains and opens every clock gate
set_case_analysis 1 [get_ports scan_en]
# Shift: test mode high bypasses the reset synchronizers
set_case_analysis 1 [get_ports test_mode]

source constraints/hdma_common.sdc
source /opt/signoff/sdc.tcl

# Tester budget, a quarter of the period
set tester_delay [expr {0.25 * $shift_period}]

# Core-side inputs and outputs
set clk_inputs [get_ports {ev_valid[*] ev_zone[*] ev_bin[*] frame_sync link_credit rst_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_outputs [get_ports {link_data[*] link_valid link_sop link_eop scan_out[*]}]
set_input_delay {*}[at_mean_arrival clk] -max $tester_delay $clk_inputs
set_input_delay {*}[at_mean_arrival clk] -min 0.0 $clk_inputs
set_output_delay {*}[at_mean_arrival clk] -max $tester_delay $clk_outputs
set_output_delay {*}[at_mean_arrival clk] -min 0.0 $clk_outputs

# APB-side inputs and outputs
set pclk_inputs [get_ports {apb_addr[*] apb_sel apb_enable apb_write apb_wdata[*] presetn scan_in[7]}]
set pclk_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set_input_delay {*}[at_mean_arrival pclk] -max $tester_delay $pclk_inputs
set_input_delay {*}[at_mean_arrival pclk] -min 0.0 $pclk_inputs
set_output_delay {*}[at_mean_arrival pclk] -max $tester_delay $pclk_outputs
set_output_delay {*}[at_mean_arrival pclk] -min 0.0 $pclk_outputs
