// Core side of the register crossings
module hdma_core_regs (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        apb_reset_n,
  input  logic [3:0]  cfg_bus,
  input  logic        cfg_req,
  output logic        cfg_ack,
  input  logic        snap_req,
  output logic        snap_ack,
  output logic [84:0] snapshot,
  input  logic        status_overrun,
  input  logic        status_credit_error,
  input  logic        status_ready,
  input  logic        status_open,
  input  logic        status_busy,
  input  logic [31:0] frame_count,
  input  logic [31:0] drain_count,
  input  logic [15:0] overrun_count,
  output logic        cfg_enable,
  output logic        cfg_raw,
  output logic        clear_overrun,
  output logic        clear_credit_error
);

  logic apb_running;
  logic cfg_req_sync;
  logic snap_req_sync;
  logic cfg_load;
  logic snap_load;

  // Synchronize the APB reset and both requests
  // The request chains are not cleared while the APB reset is seen. Both toggles are
  // held at 0 in that reset, and no request is served until it is seen to end.
  hdma_sync #(.WIDTH(1), .STAGES(2)) u_apb_reset_sync (
    .clk     (clk),
    .reset_n (reset_n),
    .d       (apb_reset_n),
    .q       (apb_running)
  );

  hdma_sync #(.WIDTH(1), .STAGES(2)) u_cfg_req_sync (
    .clk     (clk),
    .reset_n (reset_n),
    .d       (cfg_req),
    .q       (cfg_req_sync)
  );

  hdma_sync #(.WIDTH(1), .STAGES(2)) u_snap_req_sync (
    .clk     (clk),
    .reset_n (reset_n),
    .d       (snap_req),
    .q       (snap_req_sync)
  );

  // Detect a new request
  assign cfg_load = apb_running & (cfg_req_sync != cfg_ack);
  assign snap_load = apb_running & (snap_req_sync != snap_ack);

  // Clear sticky status with the transfer
  assign clear_overrun = cfg_load & cfg_bus[2];
  assign clear_credit_error = cfg_load & cfg_bus[3];

  // Acknowledge both requests
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      cfg_ack <= 1'b0;
      snap_ack <= 1'b0;
    end else if (!apb_running) begin
      cfg_ack <= 1'b0;
      snap_ack <= 1'b0;
    end else begin
      cfg_ack <= cfg_req_sync;
      snap_ack <= snap_req_sync;
    end
  end

  // Copy the configuration
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      cfg_enable <= 1'b0;
      cfg_raw <= 1'b0;
    end else if (cfg_load) begin
      cfg_enable <= cfg_bus[0];
      cfg_raw <= cfg_bus[1];
    end
  end

  // Take the snapshot
  // The snapshot has no reset. The APB side may be loading its read data from
  // it when the core reset asserts, so it changes only on a handshake.
  always_ff @(posedge clk) begin
    if (snap_load) begin
      snapshot[0] <= status_overrun;
      snapshot[1] <= status_credit_error;
      snapshot[2] <= status_ready;
      snapshot[3] <= status_open;
      snapshot[4] <= status_busy;
      snapshot[36:5] <= frame_count;
      snapshot[68:37] <= drain_count;
      snapshot[84:69] <= overrun_count;
    end
  end

endmodule
