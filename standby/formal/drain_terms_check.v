// Drain terms check
module drain_terms (
  input         clk,
  input         rst_n,
  input  [3:0]  ev_valid,
  input  [7:0]  ev_zone,
  input  [31:0] ev_bin,
  input         frame_sync,
  input         link_credit,
  input         pclk,
  input         presetn,
  input  [7:0]  apb_addr,
  input         apb_sel,
  input         apb_enable,
  input         apb_write,
  input  [31:0] apb_wdata
);

  wire [48:0] uncovered;

  drain_terms_block u_block (
    .clk         (clk),
    .rst_n       (rst_n),
    .ev_valid    (ev_valid),
    .ev_zone     (ev_zone),
    .ev_bin      (ev_bin),
    .frame_sync  (frame_sync),
    .link_credit (link_credit),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_addr    (apb_addr),
    .apb_sel     (apb_sel),
    .apb_enable  (apb_enable),
    .apb_write   (apb_write),
    .apb_wdata   (apb_wdata),
    .uncovered   (uncovered)
  );

  // Start from both resets, as the block does at power-on
  initial assume (!rst_n && !presetn);

  // Check the frame controller's drain terms
  always @* begin
    start_delay_covered: assert (!uncovered[5]);
    drain_start_covered: assert (!uncovered[6]);
    status_busy_covered: assert (!uncovered[7]);
  end

  // Check the scheduler's drain terms
  always @* begin
    head_valid_covered: assert (!uncovered[9]);
    xfer_credit_covered: assert (!uncovered[10]);
    link_valid_covered: assert (!uncovered[11]);
    set_done_covered: assert (!uncovered[12]);
  end

  // Check each lane's drain terms
  always @* begin
    lane0_compressor_covered: assert (!uncovered[18]);
    lane0_fifo_covered: assert (!uncovered[19]);
    lane0_xfer_covered: assert (!uncovered[20]);
    lane1_compressor_covered: assert (!uncovered[27]);
    lane1_fifo_covered: assert (!uncovered[28]);
    lane1_xfer_covered: assert (!uncovered[29]);
    lane2_compressor_covered: assert (!uncovered[36]);
    lane2_fifo_covered: assert (!uncovered[37]);
    lane2_xfer_covered: assert (!uncovered[38]);
    lane3_compressor_covered: assert (!uncovered[45]);
    lane3_fifo_covered: assert (!uncovered[46]);
    lane3_xfer_covered: assert (!uncovered[47]);
  end

endmodule
