// Stream FIFO and transfer sender
module hdma_stream_fifo (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic [1:0]  push_count,
  input  logic [33:0] push_entry0,
  input  logic [33:0] push_entry1,
  output logic [4:0]  fifo_count,
  output logic        xfer_valid,
  output logic [33:0] xfer_entry,
  input  logic        xfer_credit
);

  localparam int BankDepth = 8;

  logic        gated_clk;
  logic        clock_enable;
  logic [33:0] even_bank [BankDepth];
  logic [33:0] odd_bank [BankDepth];
  logic [33:0] even_data;
  logic [33:0] odd_data;
  logic [BankDepth-1:0] even_write;
  logic [BankDepth-1:0] odd_write;
  logic [3:0]  write_pointer;
  logic [2:0]  write_row;
  logic [2:0]  next_row;
  logic [3:0]  read_pointer;
  logic [33:0] head_entry;
  logic [2:0]  credit_count;
  logic        credit_available;
  logic        send;
  logic        push_first;
  logic        push_second;

  // Decode the pushes
  assign push_first = push_count != 2'd0;
  assign push_second = push_count == 2'd2;

  // Send the head under a transfer credit
  assign credit_available = (credit_count != 3'd0) | xfer_credit;
  assign send = (fifo_count != 5'd0) & credit_available;

  // Gate the unit clock while nothing moves
  assign clock_enable = push_first | xfer_credit | send | xfer_valid;

  hdma_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Steer two pushes into the even and odd banks
  // Entry n sits in bank n[0] at row n[3:1], so the two entries of one cycle always fall
  // into different banks and each bank has a single write port.
  assign write_row = write_pointer[3:1];
  assign next_row = write_row + 3'd1;
  assign even_data = write_pointer[0] ? push_entry1 : push_entry0;
  assign odd_data = write_pointer[0] ? push_entry0 : push_entry1;

  always_comb begin
    for (int i = 0; i < BankDepth; i++) begin
      even_write[i] = write_pointer[0] ? (push_second && next_row == 3'(i)) : (push_first && write_row == 3'(i));
      odd_write[i] = write_pointer[0] ? (push_first && write_row == 3'(i)) : (push_second && write_row == 3'(i));
    end
  end

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int i = 0; i < BankDepth; i++) begin
        even_bank[i] <= '0;
        odd_bank[i] <= '0;
      end
    end else begin
      for (int i = 0; i < BankDepth; i++) begin
        if (even_write[i]) begin
          even_bank[i] <= even_data;
        end
        if (odd_write[i]) begin
          odd_bank[i] <= odd_data;
        end
      end
    end
  end

  // Read the head
  assign head_entry = read_pointer[0] ? odd_bank[read_pointer[3:1]] : even_bank[read_pointer[3:1]];

  // Track pointers, occupancy and transfer credits
  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
      credit_count <= 3'd4;
    end else begin
      write_pointer <= write_pointer + {2'b00, push_count};
      read_pointer <= read_pointer + {3'b000, send};
      fifo_count <= fifo_count + {3'b000, push_count} - {4'b0000, send};
      credit_count <= credit_count + {2'b00, xfer_credit} - {2'b00, send};
    end
  end

  // Register the sent word
  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      xfer_valid <= 1'b0;
      xfer_entry <= '0;
    end else begin
      xfer_valid <= send;
      if (send) begin
        xfer_entry <= head_entry;
      end
    end
  end

  // Check occupancy and credit limits
  overflow_check : assert property (
    @(posedge clk) disable iff (!reset_n)
    {1'b0, fifo_count} + {4'b0000, push_count} - {5'b00000, send} <= 6'd16
  );

  credit_check : assert property (
    @(posedge clk) disable iff (!reset_n)
    credit_count + {2'b00, xfer_credit} <= 3'd4
  );

endmodule
