# Accumulator that also reads the bank for the event in A3
# file: hdma_accumulator.sv
# proof: read_pending_term
# expect: read_pending_covered
s/^  assign read_enable = a1_valid & ~same_word_a3;$/  assign read_enable = (a1_valid | a3_valid) \& ~same_word_a3;/
