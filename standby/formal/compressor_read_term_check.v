// Compressor read check
module compressor_read_term (
  input         clk,
  input         reset_n,
  input         drain_start,
  input         drain_bank,
  input         drain_raw,
  input  [15:0] drain_frame,
  input  [31:0] read_word,
  input  [4:0]  fifo_count
);

  wire uncovered;
  wire restart;
  wire [9:0] invariant_broken;

  compressor_read_term_unit u_unit (
    .clk              (clk),
    .reset_n          (reset_n),
    .drain_start      (drain_start),
    .drain_bank       (drain_bank),
    .drain_raw        (drain_raw),
    .drain_frame      (drain_frame),
    .read_word        (read_word),
    .fifo_count       (fifo_count),
    .uncovered        (uncovered),
    .restart          (restart),
    .invariant_broken (invariant_broken)
  );

  // Start from a reset, as the block does at power-on
  initial assume (!reset_n);

  // Start a drain only on an idle compressor, as the lane's own assertion requires
  // A restart keeps the slot flags of the drain it cuts short, so the coder
  // could run ahead of the reads and stop while they go on.
  always @* no_restart: assume (!restart);

  always @* compressor_read_covered: assert (!uncovered);

  // Check the strengthening invariants with it
  always @* compressor_invariants: assert (invariant_broken == 10'd0);

endmodule
