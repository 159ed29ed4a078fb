# The grade's coder with one changed line
# file: hdma_coder.sv
# expect: hdma_coder.sv differs
s/assign run_zero = run_count == 4'd0;/assign run_zero = run_count == 4'd1;/
