# Functional mode, 130 MHz grade

# The grade's one setting of the core period, read by synthesis, the layout flow and sign-off
set clk_period 7.692
source constraints/hdma_func.sdc
