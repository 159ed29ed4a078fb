// Histogram SRAM bank
module hdma_sram (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [8:0]  read_addr,
  output logic [31:0] read_word,
  input  logic        write_enable,
  input  logic [8:0]  write_addr,
  input  logic [31:0] write_data,
  input  logic [31:0] write_mask
);

  logic        bank_enable;
  logic        bank_clk;
  logic        read_clk;
  logic        write_clk;
  logic        capture_clk;
  logic        read_pending;
  logic [31:0] read_data;

  // Gate the bank's branch while neither port is used
  // The branch leaves the clock trunk far from the SRAMs and is lengthened to
  // reach them early, so this gate sits at the trunk and keeps that whole
  // branch still while the bank idles.
  assign bank_enable = read_enable | write_enable;

  hdma_clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (bank_enable),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  // Gate each port clock per access
  hdma_clock_gate u_read_gate (
    .clk         (bank_clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  hdma_clock_gate u_write_gate (
    .clk         (bank_clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  // Read through port A, write through port B
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (read_clk),
    .A_MEN       (read_enable),
    .A_WEN       (1'b0),
    .A_REN       (read_enable),
    .A_ADDR      (read_addr),
    .A_DIN       (32'b0),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        (32'b0),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'b0),
    .A_BIST_DIN  (32'b0),
    .A_BIST_BM   (32'b0),
    .B_CLK       (write_clk),
    .B_MEN       (write_enable),
    .B_WEN       (write_enable),
    .B_REN       (1'b0),
    .B_ADDR      (write_addr),
    .B_DIN       (write_data),
    .B_DLY       (1'b1),
    .B_DOUT      (),
    .B_BM        (write_mask),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'b0),
    .B_BIST_DIN  (32'b0),
    .B_BIST_BM   (32'b0)
  );

  // Track the read in flight
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_enable;
    end
  end

  // Capture the read word
  // The register loads through its own gate, only in the cycle after a read, so that DOUT reaches it with no logic in front.
  hdma_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge reset_n) begin
    if (!reset_n) begin
      read_word <= '0;
    end else begin
      read_word <= read_data;
    end
  end

  // Forbid a read and a write on one word at one edge
  assert property (@(posedge clk) disable iff (!reset_n) !(read_enable && write_enable && read_addr == write_addr));

endmodule
