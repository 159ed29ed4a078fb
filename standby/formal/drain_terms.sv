// Block under proof for the drain terms of the standby enable
module drain_terms_block (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  ev_valid,
  input  logic [7:0]  ev_zone,
  input  logic [31:0] ev_bin,
  input  logic        frame_sync,
  input  logic        link_credit,
  input  logic        pclk,
  input  logic        presetn,
  input  logic [7:0]  apb_addr,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [31:0] apb_wdata,
  output logic [48:0] uncovered
);

  logic [31:0] link_data;
  logic        link_valid;
  logic        link_sop;
  logic        link_eop;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;
  logic [7:0]  scan_out;
  logic [48:0] terms;

  hdma u_block (
    .clk         (clk),
    .rst_n       (rst_n),
    .ev_valid    (ev_valid),
    .ev_zone     (ev_zone),
    .ev_bin      (ev_bin),
    .frame_sync  (frame_sync),
    .link_data   (link_data),
    .link_valid  (link_valid),
    .link_sop    (link_sop),
    .link_eop    (link_eop),
    .link_credit (link_credit),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_addr    (apb_addr),
    .apb_sel     (apb_sel),
    .apb_enable  (apb_enable),
    .apb_write   (apb_write),
    .apb_wdata   (apb_wdata),
    .apb_rdata   (apb_rdata),
    .apb_ready   (apb_ready),
    .apb_slverr  (apb_slverr),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  // Collect every leaf term of the standby enable
  assign terms[0] = ~u_block.reset_n;
  assign terms[1] = u_block.cfg_due;
  assign terms[2] = u_block.u_frame_ctrl.port_sync;
  assign terms[3] = u_block.u_frame_ctrl.handle_sync;
  assign terms[4] = ~u_block.u_frame_ctrl.status_ready;
  assign terms[5] = |u_block.u_frame_ctrl.start_delay;
  assign terms[6] = u_block.u_frame_ctrl.drain_start;
  assign terms[7] = u_block.u_frame_ctrl.status_busy;
  assign terms[8] = u_block.u_scheduler.credit_port;
  assign terms[9] = |u_block.u_scheduler.head_valid;
  assign terms[10] = |u_block.u_scheduler.xfer_credit;
  assign terms[11] = u_block.u_scheduler.link_valid;
  assign terms[12] = u_block.u_scheduler.set_done;
  assign terms[21:13] = lane_terms(u_block.u_lane0.u_intake.port_valid, u_block.u_lane0.u_intake.transport_valid,
                                   u_block.u_lane0.u_accumulator.a1_valid, u_block.u_lane0.u_accumulator.a2_valid,
                                   u_block.u_lane0.u_accumulator.a3_valid, u_block.u_lane0.compressor_busy,
                                   u_block.u_lane0.fifo_count, u_block.u_lane0.xfer_valid, u_block.u_lane0.read_pending);
  assign terms[30:22] = lane_terms(u_block.u_lane1.u_intake.port_valid, u_block.u_lane1.u_intake.transport_valid,
                                   u_block.u_lane1.u_accumulator.a1_valid, u_block.u_lane1.u_accumulator.a2_valid,
                                   u_block.u_lane1.u_accumulator.a3_valid, u_block.u_lane1.compressor_busy,
                                   u_block.u_lane1.fifo_count, u_block.u_lane1.xfer_valid, u_block.u_lane1.read_pending);
  assign terms[39:31] = lane_terms(u_block.u_lane2.u_intake.port_valid, u_block.u_lane2.u_intake.transport_valid,
                                   u_block.u_lane2.u_accumulator.a1_valid, u_block.u_lane2.u_accumulator.a2_valid,
                                   u_block.u_lane2.u_accumulator.a3_valid, u_block.u_lane2.compressor_busy,
                                   u_block.u_lane2.fifo_count, u_block.u_lane2.xfer_valid, u_block.u_lane2.read_pending);
  assign terms[48:40] = lane_terms(u_block.u_lane3.u_intake.port_valid, u_block.u_lane3.u_intake.transport_valid,
                                   u_block.u_lane3.u_accumulator.a1_valid, u_block.u_lane3.u_accumulator.a2_valid,
                                   u_block.u_lane3.u_accumulator.a3_valid, u_block.u_lane3.compressor_busy,
                                   u_block.u_lane3.fifo_count, u_block.u_lane3.xfer_valid, u_block.u_lane3.read_pending);

  function automatic logic [8:0] lane_terms(input logic port_valid, input logic transport_valid, input logic a1_valid,
                                            input logic a2_valid, input logic a3_valid, input logic compressor_busy,
                                            input logic [4:0] fifo_count, input logic xfer_valid, input logic [1:0] read_pending);
    return {|read_pending, xfer_valid, fifo_count != 5'd0, compressor_busy, a3_valid, a2_valid, a1_valid, transport_valid, port_valid};
  endfunction

  // Flag each term that is the only one asserted, so that the enable would fall without it
  always_comb begin
    for (int index = 0; index < 49; index++) begin
      uncovered[index] = terms[index] && (terms & ~(49'd1 << index)) == 49'd0;
    end
  end

endmodule
