// Core reset term implied by the zero-fill term
module reset_term_props (
  input logic reset_n,
  input logic status_ready
);

  // Check that a held reset always shows the frame controller not ready
  always @(*) begin
    if (!reset_n) reset_implies_fill: assert (!status_ready);
  end

endmodule

bind hdma_frame_ctrl reset_term_props u_reset_term_props (
  .reset_n      (reset_n),
  .status_ready (status_ready)
);
