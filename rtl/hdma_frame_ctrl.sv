// Frame controller
module hdma_frame_ctrl (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        frame_sync,
  input  logic        cfg_enable,
  input  logic        cfg_raw,
  input  logic        clear_overrun,
  input  logic        set_done,
  output logic        status_ready,
  output logic        status_open,
  output logic        status_busy,
  output logic        status_overrun,
  output logic [31:0] frame_count,
  output logic [31:0] drain_count,
  output logic [15:0] overrun_count,
  output logic        count_open,
  output logic        count_bank,
  output logic        fill_enable,
  output logic [8:0]  fill_addr,
  output logic        drain_start,
  output logic        drain_bank,
  output logic        drain_raw,
  output logic [15:0] drain_frame
);

  logic       port_sync;
  logic       handle_sync;
  logic       gated_clk;
  logic       clock_enable;
  logic       frame_open;
  logic       bank;
  logic       accept;
  logic       refuse;
  logic       swap;
  logic       open_frame;
  logic [1:0] start_delay;

  // Register the port and carry the sync to the decision
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      port_sync <= 1'b0;
      handle_sync <= 1'b0;
    end else begin
      port_sync <= frame_sync;
      handle_sync <= port_sync;
    end
  end

  // Decide on the frame sync
  assign accept = handle_sync & status_ready & ~status_busy;
  assign refuse = handle_sync & status_ready & status_busy;
  assign swap = accept & frame_open;
  assign open_frame = accept & cfg_enable;

  // Give the lanes the state of the next cycle
  assign count_open = accept ? cfg_enable : frame_open;
  assign count_bank = swap ? ~bank : bank;

  // Gate the unit clock between decisions
  assign clock_enable = ~status_ready | handle_sync | set_done | clear_overrun | (|start_delay) | drain_start;

  hdma_clock_gate u_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Zero-fill the banks after reset
  // The reset values already select address 0, so the fill writes in the first cycle out of reset.
  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      fill_addr <= '0;
      status_ready <= 1'b0;
    end else if (~status_ready) begin
      fill_addr <= fill_addr + 9'd1;
      status_ready <= &fill_addr;
    end
  end

  assign fill_enable = ~status_ready;

  // Update the frame state
  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      frame_open <= 1'b0;
      bank <= 1'b0;
    end else begin
      frame_open <= count_open;
      bank <= count_bank;
    end
  end

  assign status_open = frame_open;

  // Hold the drain busy until the set is sent
  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      status_busy <= 1'b0;
    end else begin
      status_busy <= swap | (status_busy & ~set_done);
    end
  end

  // Start the compressors three cycles after the swap
  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      start_delay <= '0;
      drain_start <= 1'b0;
    end else begin
      start_delay <= {start_delay[0], swap};
      drain_start <= start_delay[1];
    end
  end

  // Describe the drained frame
  // The drained frame is the last one opened, so its number is one below the frame count.
  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      drain_bank <= 1'b0;
      drain_raw <= 1'b0;
      drain_frame <= '0;
    end else if (swap) begin
      drain_bank <= bank;
      drain_raw <= cfg_raw;
      drain_frame <= frame_count[15:0] - 16'd1;
    end
  end

  // Count opened frames
  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      frame_count <= '0;
    end else if (open_frame) begin
      frame_count <= frame_count + 32'd1;
    end
  end

  // Count finished drains
  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      drain_count <= '0;
    end else if (set_done) begin
      drain_count <= drain_count + 32'd1;
    end
  end

  // Record refused frame syncs
  // A refusal in the cycle of a clear wins, so the sticky bit stays set.
  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      status_overrun <= 1'b0;
    end else begin
      status_overrun <= refuse | (status_overrun & ~clear_overrun);
    end
  end

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      overrun_count <= '0;
    end else if (refuse) begin
      overrun_count <= overrun_count + 16'd1;
    end
  end

endmodule
