// APB registers and handshakes
module hdma_apb_regs #(
  parameter int BLOCK_BINS = 16
) (
  input  logic        pclk,
  input  logic        preset_n,
  input  logic        core_reset_n,
  input  logic [7:0]  apb_addr,
  input  logic        apb_sel,
  input  logic        apb_write,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,
  output logic [3:0]  cfg_bus,
  output logic        cfg_req,
  input  logic        cfg_ack,
  output logic        snap_req,
  input  logic        snap_ack,
  input  logic [84:0] snapshot
);

  localparam logic [5:0] AddrMode = 6'h00;
  localparam logic [5:0] AddrStatus = 6'h01;
  localparam logic [5:0] AddrFrameCount = 6'h02;
  localparam logic [5:0] AddrDrainCount = 6'h03;
  localparam logic [5:0] AddrOverrunCount = 6'h04;
  localparam logic [5:0] AddrInfo = 6'h05;

  logic        core_running;
  logic        cfg_ack_sync;
  logic        snap_ack_sync;
  logic [1:0]  mode;
  logic [1:0]  clear_pending;
  logic        cfg_pending;
  logic        waiting;
  logic [1:0]  read_select;
  logic        start;
  logic [5:0]  word_addr;
  logic        hit_mode;
  logic        hit_status;
  logic        hit_counter;
  logic        hit_info;
  logic        hit_core;
  logic        mapped;
  logic        core_error;
  logic        snapshot_read;
  logic        mode_write;
  logic        status_write;
  logic        cfg_start;
  logic        snap_done;
  logic [31:0] snapshot_word;

  // Synchronize the core reset and both acknowledges
  // The acknowledge chains are not cleared while the core reset is seen. The core holds
  // both acknowledges at 0 in its reset, so the chains are 0 before the reset is seen to end.
  hdma_sync #(.WIDTH(1), .STAGES(2)) u_core_reset_sync (
    .clk     (pclk),
    .reset_n (preset_n),
    .d       (core_reset_n),
    .q       (core_running)
  );

  hdma_sync #(.WIDTH(1), .STAGES(3)) u_cfg_ack_sync (
    .clk     (pclk),
    .reset_n (preset_n),
    .d       (cfg_ack),
    .q       (cfg_ack_sync)
  );

  hdma_sync #(.WIDTH(1), .STAGES(3)) u_snap_ack_sync (
    .clk     (pclk),
    .reset_n (preset_n),
    .d       (snap_ack),
    .q       (snap_ack_sync)
  );

  // Decode the start cycle
  assign start = apb_sel & ~waiting & ~apb_ready;
  assign word_addr = apb_addr[7:2];
  assign hit_mode = word_addr == AddrMode;
  assign hit_status = word_addr == AddrStatus;
  assign hit_counter = (word_addr == AddrFrameCount) | (word_addr == AddrDrainCount) | (word_addr == AddrOverrunCount);
  assign hit_info = word_addr == AddrInfo;
  assign hit_core = hit_status | hit_counter;
  assign mapped = hit_mode | hit_core | hit_info;
  assign core_error = ~mapped | (hit_core & ~core_running);
  assign snapshot_read = start & hit_core & core_running & ~apb_write;
  assign mode_write = start & hit_mode & apb_write;
  assign status_write = start & hit_status & core_running & apb_write;

  // Finish a snapshot read
  assign snap_done = waiting & core_running & (snap_ack_sync == snap_req);

  always_comb begin
    snapshot_word = '0;
    case (read_select)
      2'd0: snapshot_word[4:0] = snapshot[4:0];
      2'd1: snapshot_word = snapshot[36:5];
      2'd2: snapshot_word = snapshot[68:37];
      default: snapshot_word[15:0] = snapshot[84:69];
    endcase
  end

  // Start a configuration transfer
  assign cfg_start = cfg_pending & core_running & (cfg_ack_sync == cfg_req);

  // Hold MODE and the pending transfer
  always_ff @(posedge pclk or negedge preset_n) begin
    if (!preset_n) begin
      mode <= '0;
      cfg_pending <= 1'b1;
      clear_pending <= '0;
    end else begin
      if (mode_write) begin
        mode <= apb_wdata[1:0];
      end
      if (mode_write || status_write || !core_running) begin
        cfg_pending <= 1'b1;
      end else if (cfg_start) begin
        cfg_pending <= 1'b0;
      end
      if (status_write) begin
        clear_pending <= apb_wdata[1:0] | (cfg_start ? 2'b00 : clear_pending);
      end else if (cfg_start) begin
        clear_pending <= '0;
      end
    end
  end

  // Load the configuration bus
  // The bus has no reset. An APB reset must not change it while the core may
  // be loading it, so it changes only when a transfer starts.
  always_ff @(posedge pclk) begin
    if (cfg_start) begin
      cfg_bus <= {clear_pending[1], clear_pending[0], mode[1], mode[0]};
    end
  end

  // Toggle both requests
  always_ff @(posedge pclk or negedge preset_n) begin
    if (!preset_n) begin
      cfg_req <= 1'b0;
      snap_req <= 1'b0;
    end else if (!core_running) begin
      cfg_req <= 1'b0;
      snap_req <= 1'b0;
    end else begin
      if (cfg_start) begin
        cfg_req <= ~cfg_req;
      end
      if (snapshot_read) begin
        snap_req <= ~snap_req;
      end
    end
  end

  // Sequence the transfer
  always_ff @(posedge pclk or negedge preset_n) begin
    if (!preset_n) begin
      waiting <= 1'b0;
      read_select <= '0;
    end else if (snapshot_read) begin
      waiting <= 1'b1;
      read_select <= word_addr[1:0] - 2'd1;
    end else if (waiting && (snap_done || !core_running)) begin
      waiting <= 1'b0;
    end
  end

  // Register the response
  always_ff @(posedge pclk or negedge preset_n) begin
    if (!preset_n) begin
      apb_ready <= 1'b0;
      apb_slverr <= 1'b0;
      apb_rdata <= '0;
    end else begin
      apb_ready <= (start & ~snapshot_read) | (waiting & (snap_done | ~core_running));
      apb_slverr <= (start & core_error) | (waiting & ~core_running);
      if (start && hit_mode && !apb_write) begin
        apb_rdata <= {30'd0, mode};
      end else if (start && hit_info && !apb_write) begin
        apb_rdata <= 32'(BLOCK_BINS);
      end else if (snap_done) begin
        apb_rdata <= snapshot_word;
      end else begin
        apb_rdata <= '0;
      end
    end
  end

endmodule
