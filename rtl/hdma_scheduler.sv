// Link scheduler
module hdma_scheduler (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic [3:0]   xfer_valid,
  input  logic [135:0] xfer_entry,
  output logic [3:0]   xfer_credit,
  input  logic         link_credit,
  output logic [31:0]  link_data,
  output logic         link_valid,
  output logic         link_sop,
  output logic         link_eop,
  output logic         set_done,
  output logic         status_credit_error,
  input  logic         clear_credit_error
);

  logic        gated_clk;
  logic        clock_enable;
  logic        credit_port;
  logic [3:0]  credit_count;
  logic [1:0]  lane;
  logic        in_packet;
  logic        word_sent;
  logic [3:0]  packet_count;
  logic [3:0]  head_valid;
  logic [33:0] head_entry [4];
  logic [3:0]  take;
  logic        turn_valid;
  logic [33:0] turn_entry;
  logic        turn_first;
  logic        turn_last;
  logic        credit_available;
  logic        grant;
  logic        credit_drop;

  // Register the credit port
  // The port register runs on the free clock because a pulse can arrive while the unit clock is off.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      credit_port <= 1'b0;
    end else begin
      credit_port <= link_credit;
    end
  end

  // Gate the unit clock while the link is idle
  assign clock_enable = credit_port | (|xfer_valid) | (|head_valid) | (|xfer_credit) | link_valid | set_done | clear_credit_error;

  hdma_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Prefetch buffers
  hdma_prefetch u_prefetch0 (
    .clk         (gated_clk),
    .reset_n     (reset_n),
    .xfer_valid  (xfer_valid[0]),
    .xfer_entry  (xfer_entry[33:0]),
    .take        (take[0]),
    .head_valid  (head_valid[0]),
    .head_entry  (head_entry[0]),
    .xfer_credit (xfer_credit[0])
  );

  hdma_prefetch u_prefetch1 (
    .clk         (gated_clk),
    .reset_n     (reset_n),
    .xfer_valid  (xfer_valid[1]),
    .xfer_entry  (xfer_entry[67:34]),
    .take        (take[1]),
    .head_valid  (head_valid[1]),
    .head_entry  (head_entry[1]),
    .xfer_credit (xfer_credit[1])
  );

  hdma_prefetch u_prefetch2 (
    .clk         (gated_clk),
    .reset_n     (reset_n),
    .xfer_valid  (xfer_valid[2]),
    .xfer_entry  (xfer_entry[101:68]),
    .take        (take[2]),
    .head_valid  (head_valid[2]),
    .head_entry  (head_entry[2]),
    .xfer_credit (xfer_credit[2])
  );

  hdma_prefetch u_prefetch3 (
    .clk         (gated_clk),
    .reset_n     (reset_n),
    .xfer_valid  (xfer_valid[3]),
    .xfer_entry  (xfer_entry[135:102]),
    .take        (take[3]),
    .head_valid  (head_valid[3]),
    .head_entry  (head_entry[3]),
    .xfer_credit (xfer_credit[3])
  );

  // Select the lane in turn
  // The lanes take turns in packet order, so the low bits of the packet count name the lane.
  assign lane = packet_count[1:0];
  assign turn_valid = head_valid[lane];
  assign turn_entry = head_entry[lane];
  assign turn_first = turn_entry[33];
  assign turn_last = turn_entry[32];

  // Grant from local state only
  assign credit_available = (credit_count != 4'd0) | credit_port;
  assign grant = credit_available & turn_valid & (in_packet | turn_first);
  assign credit_drop = credit_port & ~grant & (credit_count == 4'd8);

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      take[i] = grant && lane == 2'(i);
    end
  end

  // Count credits
  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      credit_count <= 4'd8;
    end else if (!credit_drop) begin
      credit_count <= credit_count + {3'b000, credit_port} - {3'b000, grant};
    end
  end

  // Advance the packet order
  // The set ends one cycle after its sixteenth end of packet is on the link.
  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      in_packet <= 1'b0;
      packet_count <= '0;
      set_done <= 1'b0;
    end else begin
      if (grant) begin
        in_packet <= ~turn_last;
      end
      if (grant && turn_last) begin
        packet_count <= packet_count + 4'd1;
      end
      set_done <= link_eop & (packet_count == 4'd0);
    end
  end

  // Flag credit errors after the first word
  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      word_sent <= 1'b0;
      status_credit_error <= 1'b0;
    end else begin
      if (grant) begin
        word_sent <= 1'b1;
      end
      if (credit_drop && word_sent) begin
        status_credit_error <= 1'b1;
      end else if (clear_credit_error) begin
        status_credit_error <= 1'b0;
      end
    end
  end

  // Drive the link registers
  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      link_valid <= 1'b0;
      link_sop <= 1'b0;
      link_eop <= 1'b0;
      link_data <= '0;
    end else begin
      link_valid <= grant;
      link_sop <= grant & turn_first;
      link_eop <= grant & turn_last;
      if (grant) begin
        link_data <= turn_entry[31:0];
      end else if (link_valid) begin
        link_data <= '0;
      end
    end
  end

  // Check the credit range
  credit_check : assert property (
    @(posedge clk) disable iff (!reset_n)
    credit_count <= 4'd8
  );

endmodule
