# Frame controller reporting ready while its reset is held
# file: hdma_frame_ctrl.sv
# proof: reset_term
# expect: reset_implies_fill
s/^      status_ready <= 1'b0;$/      status_ready <= 1'b1;/
