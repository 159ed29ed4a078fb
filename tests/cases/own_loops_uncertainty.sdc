# Setup uncertainty of clk raised to 5 ns
# expect: negative slack

source constraints/hdma_func.sdc
set_clock_uncertainty -setup 5.0 [get_clocks clk]
