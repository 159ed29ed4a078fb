# Compressor that starts reading at a drain start without coding
# file: hdma_coder.sv
# proof: compressor_read_term
# expect: compressor_invariants
/end else if (drain_start) begin/,/coding <= 1'b1;/ s/coding <= 1'b1;/coding <= 1'b0;/
