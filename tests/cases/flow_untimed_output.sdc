# Output left without a delay
# expect: FLW-0002

source constraints/hdma_func.sdc
unset_output_delay -clock clk [get_ports link_valid]
