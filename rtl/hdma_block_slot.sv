// Compression block slot
module hdma_block_slot #(
  parameter int BLOCK_BINS = 16
) (
  input  logic                                clk,
  input  logic                                reset_n,
  input  logic                                scan_en,
  input  logic                                load_enable,
  input  logic [BLOCK_BINS/2-1:0]             load_select,
  input  logic                                load_first,
  input  logic                                load_last,
  input  logic                                raw,
  input  logic [31:0]                         load_word,
  output logic [BLOCK_BINS/2-1:0][31:0]       groups,
  output logic [4:0]                          width
);

  logic                          slot_clk;
  logic [BLOCK_BINS*16-1:0]      contents;
  logic [15:0]                   level;
  logic [15:0]                   word_level;
  logic [15:0]                   level_next;
  logic [4:0]                    width_next;

  // Clock the slot only while a word lands
  hdma_clock_gate u_gate (
    .clk         (clk),
    .enable      (load_enable),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  // Store the landing word
  always_ff @(posedge slot_clk or negedge reset_n) begin
    if (!reset_n) begin
      contents <= '0;
    end else begin
      for (int word = 0; word < BLOCK_BINS / 2; word++) begin
        if (load_select[word]) begin
          contents[32 * word +: 32] <= load_word;
        end
      end
    end
  end

  // Accumulate the bits in use
  assign word_level = load_word[15:0] | load_word[31:16];
  assign level_next = load_first ? word_level : level | word_level;

  // Find the block width
  always_comb begin
    width_next = 5'd0;
    for (int position = 0; position < 16; position++) begin
      if (level_next[position]) begin
        width_next = 5'(position + 1);
      end
    end
    if (raw) begin
      width_next = 5'd16;
    end
  end

  always_ff @(posedge slot_clk or negedge reset_n) begin
    if (!reset_n) begin
      level <= '0;
      width <= '0;
    end else begin
      level <= level_next;
      if (load_last) begin
        width <= width_next;
      end
    end
  end

  // Present the contents plane by plane
  // Plane p of bin b sits at bit p * BLOCK_BINS + b, so group g is bits 32g to 32g + 31.
  always_comb begin
    for (int plane = 0; plane < 16; plane++) begin
      for (int bin = 0; bin < BLOCK_BINS; bin++) begin
        groups[(plane * BLOCK_BINS + bin) / 32][(plane * BLOCK_BINS + bin) % 32] = contents[16 * bin + plane];
      end
    end
  end

endmodule
