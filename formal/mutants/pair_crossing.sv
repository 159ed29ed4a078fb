// Register crossings beside their mutant
`ifdef SECOND_REVISION
`define BUS_BITS 7
`define OBSERVED_BITS 42
`define START_CREDITS_PORT .cfg_start_credits (cfg_start_credits),
`define START_CREDITS_OBSERVED cfg_start_credits,
`else
`define BUS_BITS 4
`define OBSERVED_BITS 39
`define START_CREDITS_PORT
`define START_CREDITS_OBSERVED
`endif

module pair_crossing (
  input logic         clk,
  input logic         pclk,
  input logic         rst_n,
  input logic         presetn,
  input logic [126:0] free,
  output logic         outputs_match,
  output logic         mutation_seen
);

  logic [7:0]  apb_addr;
  logic        apb_sel;
  logic        apb_write;
  logic [31:0] apb_wdata;
  logic        status_overrun;
  logic        status_credit_error;
  logic        status_ready;
  logic        status_open;
  logic        status_busy;
  logic [31:0] frame_count;
  logic [31:0] drain_count;
  logic [15:0] overrun_count;
  logic [`OBSERVED_BITS-1:0] ref_out;
  logic [`OBSERVED_BITS-1:0] mut_out;

  // Drive each domain's inputs from registers on its clock (Terms, and the ports' clocks)
  always_ff @(posedge pclk) begin
    {apb_addr, apb_sel, apb_write, apb_wdata} <= free[41:0];
  end

  always_ff @(posedge clk) begin
    {status_overrun, status_credit_error, status_ready, status_open, status_busy, frame_count, drain_count,
     overrun_count} <= free[126:42];
  end

  crossing_ref u_ref (
    .clk                 (clk),
    .pclk                (pclk),
    .rst_n               (rst_n),
    .presetn             (presetn),
    .apb_addr            (apb_addr),
    .apb_sel             (apb_sel),
    .apb_write           (apb_write),
    .apb_wdata           (apb_wdata),
    .status_overrun      (status_overrun),
    .status_credit_error (status_credit_error),
    .status_ready        (status_ready),
    .status_open         (status_open),
    .status_busy         (status_busy),
    .frame_count         (frame_count),
    .drain_count         (drain_count),
    .overrun_count       (overrun_count),
    .observed            (ref_out)
  );

  crossing_mut u_mut (
    .clk                 (clk),
    .pclk                (pclk),
    .rst_n               (rst_n),
    .presetn             (presetn),
    .apb_addr            (apb_addr),
    .apb_sel             (apb_sel),
    .apb_write           (apb_write),
    .apb_wdata           (apb_wdata),
    .status_overrun      (status_overrun),
    .status_credit_error (status_credit_error),
    .status_ready        (status_ready),
    .status_open         (status_open),
    .status_busy         (status_busy),
    .frame_count         (frame_count),
    .drain_count         (drain_count),
    .overrun_count       (overrun_count),
    .observed            (mut_out)
  );

  // Compare every output at every step
  assign outputs_match = ref_out == mut_out;

  // Show that the acknowledge synchronizer can part from the reference
  assign mutation_seen = u_ref.u_apb_regs.u_cfg_ack_sync.stage != u_mut.u_apb_regs.u_cfg_ack_sync.stage;

endmodule

// Reset synchronizers and both sides of the crossings wired as at the top
// Hold test_mode at 0 in functional mode (Power and test)
`define CROSSING(NAME, RESET_SYNC, CORE_REGS, APB_REGS) \
module NAME ( \
  input  logic        clk, \
  input  logic        pclk, \
  input  logic        rst_n, \
  input  logic        presetn, \
  input  logic [7:0]  apb_addr, \
  input  logic        apb_sel, \
  input  logic        apb_write, \
  input  logic [31:0] apb_wdata, \
  input  logic        status_overrun, \
  input  logic        status_credit_error, \
  input  logic        status_ready, \
  input  logic        status_open, \
  input  logic        status_busy, \
  input  logic [31:0] frame_count, \
  input  logic [31:0] drain_count, \
  input  logic [15:0] overrun_count, \
  output logic [`OBSERVED_BITS-1:0] observed \
); \
  logic        reset_n; \
  logic        preset_n; \
  logic [`BUS_BITS-1:0] cfg_bus; \
  logic [2:0]  cfg_start_credits; \
  logic        cfg_req; \
  logic        cfg_ack; \
  logic        snap_req; \
  logic        snap_ack; \
  logic [84:0] snapshot; \
  logic        cfg_enable; \
  logic        cfg_raw; \
  logic        clear_overrun; \
  logic        clear_credit_error; \
  logic [31:0] apb_rdata; \
  logic        apb_ready; \
  logic        apb_slverr; \
  RESET_SYNC u_core_reset (.clk (clk), .async_reset_n (rst_n), .test_mode (1'b0), .reset_n (reset_n)); \
  RESET_SYNC u_apb_reset (.clk (pclk), .async_reset_n (presetn), .test_mode (1'b0), .reset_n (preset_n)); \
  CORE_REGS u_core_regs ( \
    .clk (clk), .reset_n (reset_n), .apb_reset_n (preset_n), .cfg_bus (cfg_bus), .cfg_req (cfg_req), \
    .cfg_ack (cfg_ack), .snap_req (snap_req), .snap_ack (snap_ack), .snapshot (snapshot), \
    .status_overrun (status_overrun), .status_credit_error (status_credit_error), \
    .status_ready (status_ready), .status_open (status_open), .status_busy (status_busy), \
    .frame_count (frame_count), .drain_count (drain_count), .overrun_count (overrun_count), \
    .cfg_enable (cfg_enable), .cfg_raw (cfg_raw), `START_CREDITS_PORT .clear_overrun (clear_overrun), \
    .clear_credit_error (clear_credit_error)); \
  APB_REGS #(.BLOCK_BINS(32)) u_apb_regs ( \
    .pclk (pclk), .preset_n (preset_n), .core_reset_n (reset_n), .apb_addr (apb_addr), \
    .apb_sel (apb_sel), .apb_write (apb_write), .apb_wdata (apb_wdata), .apb_rdata (apb_rdata), \
    .apb_ready (apb_ready), .apb_slverr (apb_slverr), .cfg_bus (cfg_bus), .cfg_req (cfg_req), \
    .cfg_ack (cfg_ack), .snap_req (snap_req), .snap_ack (snap_ack), .snapshot (snapshot)); \
  assign observed = {`START_CREDITS_OBSERVED clear_credit_error, clear_overrun, cfg_raw, cfg_enable, apb_slverr, \
                     apb_ready, apb_rdata}; \
endmodule

`CROSSING(crossing_ref, hdma_reset_sync, hdma_core_regs, hdma_apb_regs)
`CROSSING(crossing_mut, hdma_reset_sync_mut, hdma_core_regs_mut, hdma_apb_regs_mut)
