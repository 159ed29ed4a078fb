# The accumulator's activity of A1 and A2 stuck at 1 in every lane, where the mutant check's draw makes it so in lane 3
# file: hdma_accumulator.sv
# fail: event0 status_read
# expect: gate not closed within
s/assign active = a1_valid | a2_valid | a3_valid;/assign active = 1'b1 | a3_valid;/
