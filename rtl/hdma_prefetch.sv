// Prefetch buffer
module hdma_prefetch (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        xfer_valid,
  input  logic [33:0] xfer_entry,
  input  logic        take,
  output logic        head_valid,
  output logic [33:0] head_entry,
  output logic        xfer_credit
);

  localparam int Depth = 4;

  logic [33:0] storage [Depth];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [3:0]  fill;

  // Show the head
  assign head_valid = fill[0];
  assign head_entry = storage[read_pointer];

  // Capture the transferred word
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int i = 0; i < Depth; i++) begin
        storage[i] <= '0;
      end
    end else begin
      for (int i = 0; i < Depth; i++) begin
        if (xfer_valid && write_pointer == 2'(i)) begin
          storage[i] <= xfer_entry;
        end
      end
    end
  end

  // Track pointers and occupancy
  // The occupancy is kept as a fill level (bit k set while more than k words are held),
  // so a take shortens the grant loop by a single multiplexer level.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
    end else begin
      write_pointer <= write_pointer + {1'b0, xfer_valid};
      read_pointer <= read_pointer + {1'b0, take};
      if (xfer_valid && !take) begin
        fill <= {fill[2:0], 1'b1};
      end else if (take && !xfer_valid) begin
        fill <= {1'b0, fill[3:1]};
      end
    end
  end

  // Return a transfer credit for each word taken
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      xfer_credit <= 1'b0;
    end else begin
      xfer_credit <= take;
    end
  end

  // Check the credit bound and the take rule
  overflow_check : assert property (
    @(posedge clk) disable iff (!reset_n)
    !(fill[3] && xfer_valid && !take)
  );

  take_check : assert property (
    @(posedge clk) disable iff (!reset_n)
    take |-> head_valid
  );

endmodule
