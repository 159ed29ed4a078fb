# Functional mode

# A faster grade sets its own core period before it reads this file
if {![info exists clk_period]} { set clk_period 8.333 }
set pclk_period 20.0

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Scan off: shift enable and test mode are held low in functional use
set_case_analysis 0 [get_ports scan_en]
# Scan off: test mode low keeps the reset synchronizers in the reset path
set_case_analysis 0 [get_ports test_mode]

source constraints/hdma_common.sdc
source /opt/signoff/sdc.tcl

# Event lanes and frame sync
set event_ports [get_ports {ev_valid[*] ev_zone[*] ev_bin[*]}]
set_input_delay {*}[at_mean_arrival clk] -max 3.3 $event_ports
set_input_delay {*}[at_mean_arrival clk] -min 0.0 $event_ports
set_input_delay {*}[at_mean_arrival clk] -max 4.5 [get_ports frame_sync]
set_input_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports frame_sync]

# Link and credit return
set link_ports [get_ports {link_data[*] link_valid link_sop link_eop}]
set_output_delay {*}[at_mean_arrival clk] -max 4.2 $link_ports
set_output_delay {*}[at_mean_arrival clk] -min 0.0 $link_ports
set_input_delay {*}[at_mean_arrival clk] -max 4.2 [get_ports link_credit]
set_input_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports link_credit]

# APB
set apb_inputs [get_ports {apb_addr[*] apb_sel apb_enable apb_write apb_wdata[*]}]
set apb_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set_input_delay {*}[at_mean_arrival pclk] -max 8.0 $apb_inputs
set_input_delay {*}[at_mean_arrival pclk] -min 0.0 $apb_inputs
set_output_delay {*}[at_mean_arrival pclk] -max 8.0 $apb_outputs
set_output_delay {*}[at_mean_arrival pclk] -min 0.0 $apb_outputs

# Resets, half a period of their own clock
set_input_delay {*}[at_mean_arrival clk] -max [expr {0.5 * $clk_period}] [get_ports rst_n]
set_input_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports rst_n]
set_input_delay {*}[at_mean_arrival pclk] -max [expr {0.5 * $pclk_period}] [get_ports presetn]
set_input_delay {*}[at_mean_arrival pclk] -min 0.0 [get_ports presetn]

# Scan and test ports, half a period
# Chain 7 starts with the APB flops, so its input belongs to pclk.
set clk_scan_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}[at_mean_arrival clk] -max [expr {0.5 * $clk_period}] $clk_scan_inputs
set_input_delay {*}[at_mean_arrival clk] -min 0.0 $clk_scan_inputs
set_input_delay {*}[at_mean_arrival pclk] -max [expr {0.5 * $pclk_period}] [get_ports {scan_in[7]}]
set_input_delay {*}[at_mean_arrival pclk] -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}[at_mean_arrival clk] -max [expr {0.5 * $clk_period}] [get_ports {scan_out[*]}]
set_output_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports {scan_out[*]}]

# Crossings between clk and pclk
# clk and pclk are asynchronous: bound every crossing to one core period, without
# the trees, so that a synchronizer or a held bus sees its data within one clk cycle.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# The same bound from the APB side into the core.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Hold has no meaning between asynchronous clocks, so it is not checked from clk to pclk.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# Nor from pclk to clk.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
