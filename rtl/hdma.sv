// Histogram readout scheduler and DMA
module hdma #(
  parameter int BLOCK_BINS = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  ev_valid,
  input  logic [7:0]  ev_zone,
  input  logic [31:0] ev_bin,
  input  logic        frame_sync,
  output logic [31:0] link_data,
  output logic        link_valid,
  output logic        link_sop,
  output logic        link_eop,
  input  logic        link_credit,
  input  logic        pclk,
  input  logic        presetn,
  input  logic [7:0]  apb_addr,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic         reset_n;
  logic         preset_n;
  logic         count_open;
  logic         count_bank;
  logic         fill_enable;
  logic [8:0]   fill_addr;
  logic         drain_start;
  logic         drain_bank;
  logic         drain_raw;
  logic [15:0]  drain_frame;
  logic [3:0]   xfer_valid;
  logic [135:0] xfer_entry;
  logic [3:0]   xfer_credit;
  logic         cfg_enable;
  logic         cfg_raw;
  logic         clear_overrun;
  logic         clear_credit_error;
  logic         set_done;
  logic         status_ready;
  logic         status_open;
  logic         status_busy;
  logic         status_overrun;
  logic         status_credit_error;
  logic [31:0]  frame_count;
  logic [31:0]  drain_count;
  logic [15:0]  overrun_count;
  logic [3:0]   cfg_bus;
  logic         cfg_req;
  logic         cfg_ack;
  logic         snap_req;
  logic         snap_ack;
  logic [84:0]  snapshot;

  // Scan chains are stitched in layout
  assign scan_out = 8'd0;

  // Reset synchronizers
  hdma_reset_sync u_core_reset (
    .clk           (clk),
    .async_reset_n (rst_n),
    .test_mode     (test_mode),
    .reset_n       (reset_n)
  );

  hdma_reset_sync u_apb_reset (
    .clk           (pclk),
    .async_reset_n (presetn),
    .test_mode     (test_mode),
    .reset_n       (preset_n)
  );

  // Event lanes
  hdma_lane #(.BLOCK_BINS(BLOCK_BINS), .LANE(0)) u_lane0 (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .ev_valid    (ev_valid[0]),
    .ev_zone     (ev_zone[1:0]),
    .ev_bin      (ev_bin[7:0]),
    .count_open  (count_open),
    .count_bank  (count_bank),
    .fill_enable (fill_enable),
    .fill_addr   (fill_addr),
    .drain_start (drain_start),
    .drain_bank  (drain_bank),
    .drain_raw   (drain_raw),
    .drain_frame (drain_frame),
    .xfer_valid  (xfer_valid[0]),
    .xfer_entry  (xfer_entry[33:0]),
    .xfer_credit (xfer_credit[0])
  );

  hdma_lane #(.BLOCK_BINS(BLOCK_BINS), .LANE(1)) u_lane1 (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .ev_valid    (ev_valid[1]),
    .ev_zone     (ev_zone[3:2]),
    .ev_bin      (ev_bin[15:8]),
    .count_open  (count_open),
    .count_bank  (count_bank),
    .fill_enable (fill_enable),
    .fill_addr   (fill_addr),
    .drain_start (drain_start),
    .drain_bank  (drain_bank),
    .drain_raw   (drain_raw),
    .drain_frame (drain_frame),
    .xfer_valid  (xfer_valid[1]),
    .xfer_entry  (xfer_entry[67:34]),
    .xfer_credit (xfer_credit[1])
  );

  hdma_lane #(.BLOCK_BINS(BLOCK_BINS), .LANE(2)) u_lane2 (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .ev_valid    (ev_valid[2]),
    .ev_zone     (ev_zone[5:4]),
    .ev_bin      (ev_bin[23:16]),
    .count_open  (count_open),
    .count_bank  (count_bank),
    .fill_enable (fill_enable),
    .fill_addr   (fill_addr),
    .drain_start (drain_start),
    .drain_bank  (drain_bank),
    .drain_raw   (drain_raw),
    .drain_frame (drain_frame),
    .xfer_valid  (xfer_valid[2]),
    .xfer_entry  (xfer_entry[101:68]),
    .xfer_credit (xfer_credit[2])
  );

  hdma_lane #(.BLOCK_BINS(BLOCK_BINS), .LANE(3)) u_lane3 (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .ev_valid    (ev_valid[3]),
    .ev_zone     (ev_zone[7:6]),
    .ev_bin      (ev_bin[31:24]),
    .count_open  (count_open),
    .count_bank  (count_bank),
    .fill_enable (fill_enable),
    .fill_addr   (fill_addr),
    .drain_start (drain_start),
    .drain_bank  (drain_bank),
    .drain_raw   (drain_raw),
    .drain_frame (drain_frame),
    .xfer_valid  (xfer_valid[3]),
    .xfer_entry  (xfer_entry[135:102]),
    .xfer_credit (xfer_credit[3])
  );

  // Frame controller
  hdma_frame_ctrl u_frame_ctrl (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .frame_sync     (frame_sync),
    .cfg_enable     (cfg_enable),
    .cfg_raw        (cfg_raw),
    .clear_overrun  (clear_overrun),
    .set_done       (set_done),
    .status_ready   (status_ready),
    .status_open    (status_open),
    .status_busy    (status_busy),
    .status_overrun (status_overrun),
    .frame_count    (frame_count),
    .drain_count    (drain_count),
    .overrun_count  (overrun_count),
    .count_open     (count_open),
    .count_bank     (count_bank),
    .fill_enable    (fill_enable),
    .fill_addr      (fill_addr),
    .drain_start    (drain_start),
    .drain_bank     (drain_bank),
    .drain_raw      (drain_raw),
    .drain_frame    (drain_frame)
  );

  // Link scheduler
  hdma_scheduler u_scheduler (
    .clk                 (clk),
    .reset_n             (reset_n),
    .scan_en             (scan_en),
    .xfer_valid          (xfer_valid),
    .xfer_entry          (xfer_entry),
    .xfer_credit         (xfer_credit),
    .link_credit         (link_credit),
    .link_data           (link_data),
    .link_valid          (link_valid),
    .link_sop            (link_sop),
    .link_eop            (link_eop),
    .set_done            (set_done),
    .status_credit_error (status_credit_error),
    .clear_credit_error  (clear_credit_error)
  );

  // Register crossings
  hdma_core_regs u_core_regs (
    .clk                 (clk),
    .reset_n             (reset_n),
    .apb_reset_n         (preset_n),
    .cfg_bus             (cfg_bus),
    .cfg_req             (cfg_req),
    .cfg_ack             (cfg_ack),
    .snap_req            (snap_req),
    .snap_ack            (snap_ack),
    .snapshot            (snapshot),
    .status_overrun      (status_overrun),
    .status_credit_error (status_credit_error),
    .status_ready        (status_ready),
    .status_open         (status_open),
    .status_busy         (status_busy),
    .frame_count         (frame_count),
    .drain_count         (drain_count),
    .overrun_count       (overrun_count),
    .cfg_enable          (cfg_enable),
    .cfg_raw             (cfg_raw),
    .clear_overrun       (clear_overrun),
    .clear_credit_error  (clear_credit_error)
  );

  hdma_apb_regs #(.BLOCK_BINS(BLOCK_BINS)) u_apb_regs (
    .pclk         (pclk),
    .preset_n     (preset_n),
    .core_reset_n (reset_n),
    .apb_addr     (apb_addr),
    .apb_sel      (apb_sel),
    .apb_write    (apb_write),
    .apb_wdata    (apb_wdata),
    .apb_rdata    (apb_rdata),
    .apb_ready    (apb_ready),
    .apb_slverr   (apb_slverr),
    .cfg_bus      (cfg_bus),
    .cfg_req      (cfg_req),
    .cfg_ack      (cfg_ack),
    .snap_req     (snap_req),
    .snap_ack     (snap_ack),
    .snapshot     (snapshot)
  );

endmodule
