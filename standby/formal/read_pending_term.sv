// Lane under proof for the pending read term
module read_pending_term_lane (
  input  logic        clk,
  input  logic        free_clk,
  input  logic        reset_n,
  input  logic        ev_valid,
  input  logic [1:0]  ev_zone,
  input  logic [7:0]  ev_bin,
  input  logic        count_open,
  input  logic        count_bank,
  input  logic        fill_enable,
  input  logic [8:0]  fill_addr,
  input  logic        drain_start,
  input  logic        drain_bank,
  input  logic        drain_raw,
  input  logic [15:0] drain_frame,
  input  logic        xfer_credit,
  output logic        uncovered,
  output logic        compressor_uncovered,
  output logic        restart
);

  logic        xfer_valid;
  logic [33:0] xfer_entry;
  logic        active;
  logic        compressor_read_before;

  // Build the lane as the block does, with 32 bins a block
  hdma_lane #(.BLOCK_BINS(32), .LANE(0)) u_lane (
    .clk         (clk),
    .free_clk    (free_clk),
    .reset_n     (reset_n),
    .scan_en     (1'b0),
    .ev_valid    (ev_valid),
    .ev_zone     (ev_zone),
    .ev_bin      (ev_bin),
    .count_open  (count_open),
    .count_bank  (count_bank),
    .fill_enable (fill_enable),
    .fill_addr   (fill_addr),
    .drain_start (drain_start),
    .drain_bank  (drain_bank),
    .drain_raw   (drain_raw),
    .drain_frame (drain_frame),
    .xfer_valid  (xfer_valid),
    .xfer_entry  (xfer_entry),
    .xfer_credit (xfer_credit),
    .active      (active)
  );

  // Follow each compressor read into the next cycle, as the compressor proof does
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      compressor_read_before <= 1'b0;
    end else begin
      compressor_read_before <= u_lane.compressor_read_enable;
    end
  end

  assign compressor_uncovered = reset_n && compressor_read_before && !u_lane.compressor_busy;

  assign restart = drain_start && u_lane.compressor_busy;

  // Flag a bank read in flight that belongs neither to A2 nor to a drain
  assign uncovered = reset_n && (|u_lane.read_pending) && !(u_lane.u_accumulator.a2_valid || u_lane.u_compressor.coding);

endmodule
