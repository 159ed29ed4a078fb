// Scan shift bench
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MOST_SHIFTS = 4096;
  localparam real PERIOD_NS = 40.0;

  logic clk = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  wire [31:0] link_data;
  wire link_valid;
  wire link_sop;
  wire link_eop;
  wire [31:0] apb_rdata;
  wire apb_ready;
  wire apb_slverr;

  // Shift mode: one tester clock for clk and pclk, resets held off by the pins
  hdma dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .ev_valid   (4'b0),
    .ev_zone    (8'b0),
    .ev_bin     (32'b0),
    .frame_sync (1'b0),
    .link_data  (link_data),
    .link_valid (link_valid),
    .link_sop   (link_sop),
    .link_eop   (link_eop),
    .link_credit(1'b0),
    .pclk       (clk),
    .presetn    (1'b1),
    .apb_addr   (8'b0),
    .apb_sel    (1'b0),
    .apb_enable (1'b0),
    .apb_write  (1'b0),
    .apb_wdata  (32'b0),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // Draw each chain's pattern from its own generator
  int unsigned state [CHAINS];

  function automatic logic next_bit(input int chain);
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 17;
    state[chain] ^= state[chain] << 5;
    return state[chain][0];
  endfunction

  function automatic string bit_text(input logic value);
    if (value === 1'b0) return "0";
    if (value === 1'b1) return "1";
    if (value === 1'bz) return "z";
    return "x";
  endfunction

  string sent [CHAINS];
  string seen [CHAINS];
  int shifts;

  // Sample scan_out and apply the next bit while the clock is low
  initial begin
    if (!$value$plusargs("shifts=%d", shifts)) shifts = 2048;
    if (shifts > MOST_SHIFTS) shifts = MOST_SHIFTS;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h2545_f491 + 32'(chain) * 32'h9e37_79b9;
      sent[chain] = "";
      seen[chain] = "";
    end
    $display("Scan: shifting %0d bits into %0d chains at %0.1f ns", shifts, CHAINS, PERIOD_NS);
    for (int shift = 0; shift < shifts; shift++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic value;
        seen[chain] = {seen[chain], bit_text(scan_out[chain])};
        value = next_bit(chain);
        scan_in[chain] = value;
        sent[chain] = {sent[chain], bit_text(value)};
      end
      if (shift % 512 == 511) $display("Scan: %0d shifts", shift + 1);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN_IN %0d %s", chain, sent[chain]);
      $display("SCAN_OUT %0d %s", chain, seen[chain]);
    end
    $display("SCAN_DONE %0d", shifts);
    $finish;
  end

endmodule
