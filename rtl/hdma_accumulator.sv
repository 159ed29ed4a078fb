// Histogram accumulator
module hdma_accumulator (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        a1_valid,
  input  logic        a1_bank,
  input  logic [8:0]  a1_addr,
  input  logic        a1_half,
  output logic        read_enable,
  output logic        read_bank,
  output logic [8:0]  read_addr,
  input  logic [31:0] bank0_word,
  input  logic [31:0] bank1_word,
  output logic        write_enable,
  output logic        write_bank,
  output logic [8:0]  write_addr,
  output logic [31:0] write_data,
  output logic [31:0] write_mask,
  output logic        active
);

  logic        same_word_a3;
  logic        a2_valid;
  logic        a2_bank;
  logic [8:0]  a2_addr;
  logic        a2_half;
  logic        a2_forward_two;
  logic        same_word_a2;
  logic        a3_valid;
  logic        a3_bank;
  logic [8:0]  a3_addr;
  logic        a3_half;
  logic        a3_forward_one;
  logic        a3_forward_two;
  logic [31:0] held_word;
  logic [31:0] written_word;
  logic [31:0] read_word;
  logic [31:0] older_word;
  logic [31:0] base_word;
  logic [15:0] count;
  logic [15:0] next_count;
  logic [31:0] new_word;

  // A1: read the word unless A3 writes it at this edge
  assign same_word_a3 = a3_valid & (a3_bank == a1_bank) & (a3_addr == a1_addr);
  assign read_enable = a1_valid & ~same_word_a3;
  assign read_bank = a1_bank;
  assign read_addr = a1_addr;

  // Load the A2 stage
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      a2_valid <= 1'b0;
    end else begin
      a2_valid <= a1_valid;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      a2_bank <= 1'b0;
      a2_addr <= '0;
      a2_half <= 1'b0;
      a2_forward_two <= 1'b0;
    end else if (a1_valid) begin
      a2_bank <= a1_bank;
      a2_addr <= a1_addr;
      a2_half <= a1_half;
      a2_forward_two <= same_word_a3;
    end
  end

  // A2: match the write one event ahead
  assign same_word_a2 = a3_valid & (a3_bank == a2_bank) & (a3_addr == a2_addr);

  // Load the A3 stage
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      a3_valid <= 1'b0;
    end else begin
      a3_valid <= a2_valid;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      a3_bank <= 1'b0;
      a3_addr <= '0;
      a3_half <= 1'b0;
      a3_forward_one <= 1'b0;
      a3_forward_two <= 1'b0;
    end else if (a2_valid) begin
      a3_bank <= a2_bank;
      a3_addr <= a2_addr;
      a3_half <= a2_half;
      a3_forward_one <= same_word_a2;
      a3_forward_two <= a2_forward_two;
    end
  end

  // Hold the word written two events ahead
  // In A2 the written-word register still holds the write of the event two ahead, which landed at the edge of this event's read.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      held_word <= '0;
    end else if (a2_valid & a2_forward_two) begin
      held_word <= written_word;
    end
  end

  // A3: pick the newest copy of the word
  assign read_word = a3_bank ? bank1_word : bank0_word;
  assign older_word = a3_forward_two ? held_word : read_word;
  assign base_word = a3_forward_one ? written_word : older_word;

  // A3: increment one half with saturation
  assign count = a3_half ? base_word[31:16] : base_word[15:0];
  assign next_count = (&count) ? count : count + 16'd1;
  assign new_word = a3_half ? {next_count, base_word[15:0]} : {base_word[31:16], next_count};

  // A3: write the half through port B
  assign write_enable = a3_valid;
  assign write_bank = a3_bank;
  assign write_addr = a3_addr;
  assign write_data = new_word;
  assign write_mask = a3_half ? 32'hFFFF_0000 : 32'h0000_FFFF;

  // Keep the whole written word
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      written_word <= '0;
    end else if (a3_valid) begin
      written_word <= new_word;
    end
  end

  // Report pipeline activity
  assign active = a1_valid | a2_valid | a3_valid;

endmodule
