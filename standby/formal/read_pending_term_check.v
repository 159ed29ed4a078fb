// Pending read term check
module read_pending_term (
  input         clk,
  input         free_clk,
  input         reset_n,
  input         ev_valid,
  input  [1:0]  ev_zone,
  input  [7:0]  ev_bin,
  input         count_open,
  input         count_bank,
  input         fill_enable,
  input  [8:0]  fill_addr,
  input         drain_start,
  input         drain_bank,
  input         drain_raw,
  input  [15:0] drain_frame,
  input         xfer_credit
);

  wire uncovered;
  wire compressor_uncovered;
  wire restart;

  read_pending_term_lane u_lane (
    .clk                  (clk),
    .free_clk             (free_clk),
    .reset_n              (reset_n),
    .ev_valid             (ev_valid),
    .ev_zone              (ev_zone),
    .ev_bin               (ev_bin),
    .count_open           (count_open),
    .count_bank           (count_bank),
    .fill_enable          (fill_enable),
    .fill_addr            (fill_addr),
    .drain_start          (drain_start),
    .drain_bank           (drain_bank),
    .drain_raw            (drain_raw),
    .drain_frame          (drain_frame),
    .xfer_credit          (xfer_credit),
    .uncovered            (uncovered),
    .compressor_uncovered (compressor_uncovered),
    .restart              (restart)
  );

  // Start from a reset, as the block does at power-on
  initial assume (!reset_n);

  // Start a drain only on an idle compressor, as the lane's own assertion requires
  always @* no_restart: assume (!restart);

  // Assume the compressor's read property, which compressor_read_term proves on its own
  always @* compressor_read_lemma: assume (!compressor_uncovered);

  always @* read_pending_covered: assert (!uncovered);

endmodule
