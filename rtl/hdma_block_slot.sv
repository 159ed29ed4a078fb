// Compression block slot
module hdma_block_slot #(
  parameter int BLOCK_BINS = 16
) (
  input  logic                                clk,
  input  logic                                reset_n,
  input  logic                                scan_en,
  input  logic                                load_enable,
  input  logic [BLOCK_BINS/2-1:0]             load_select,
  input  logic                                load_last,
  input  logic [4:0]                          load_width,
  input  logic [31:0]                         load_word,
  output logic [BLOCK_BINS/2-1:0][31:0]       groups,
  output logic [4:0]                          width
);

  logic                          slot_clk;
  logic [BLOCK_BINS*16-1:0]      contents;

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

  // Keep the width of the loaded block
  always_ff @(posedge slot_clk or negedge reset_n) begin
    if (!reset_n) begin
      width <= '0;
    end else if (load_last) begin
      width <= load_width;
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
