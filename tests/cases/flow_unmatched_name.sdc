# Input delay on a port that does not exist
# expect: FLW-0001

source constraints/hdma_func.sdc
set_input_delay -clock clk -max 1.0 [get_ports ev_bins]
