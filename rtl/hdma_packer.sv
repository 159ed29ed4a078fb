// Code word packer
module hdma_packer (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        unit_step,
  input  logic        unit_lead,
  input  logic        flush_step,
  input  logic [36:0] unit,
  input  logic [5:0]  unit_length,
  input  logic        zone_final,
  input  logic [31:0] header,
  output logic        pointer_high,
  output logic        drained_after,
  output logic [1:0]  push_count,
  output logic [33:0] push_entry0,
  output logic [33:0] push_entry1
);

  logic [5:0]  pointer;
  logic [31:0] hold;
  logic        header_pending;
  logic        tag_alone;
  logic [6:0]  total;
  logic [6:0]  total_lead;
  logic [6:0]  total_tag;
  logic [63:0] placed;
  logic [63:0] tag_mask;
  logic        word_full;
  logic [63:0] window;
  logic        word_valid;
  logic        word_last;
  logic [5:0]  pointer_next;
  logic [33:0] word_entry;

  // Place the unit above the held bits
  // A lead unit is placed whole and its tag is cut out by a mask placed beside it,
  // so the decision on the pointer stays out of the shifter.
  assign tag_alone = unit_lead & pointer_high;
  assign total_lead = {1'b0, pointer} + {1'b0, unit_length};
  assign total_tag = {1'b0, pointer} + 7'd5;
  assign total = tag_alone ? total_tag : total_lead;
  assign word_full = total[6] | total[5];
  assign placed = {27'b0, unit} << pointer;
  assign tag_mask = 64'h1f << pointer;
  assign window = {32'b0, hold} | (tag_alone ? placed & tag_mask : placed);
  assign pointer_next = word_full ? 6'(total - 7'd32) : total[5:0];
  assign drained_after = total == 7'd32;

  // Send a full word or the flushed bits
  assign word_valid = unit_step & word_full | flush_step;
  assign word_last = flush_step | zone_final & drained_after;
  assign word_entry = {1'b0, word_last, window[31:0]};

  // Put the header ahead of the first word of a zone
  assign push_count = word_valid ? (header_pending ? 2'd2 : 2'd1) : 2'd0;
  assign push_entry0 = header_pending ? {2'b10, header} : word_entry;
  assign push_entry1 = word_entry;

  // Keep the bits that did not leave
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pointer <= '0;
      pointer_high <= 1'b0;
      hold <= '0;
      header_pending <= 1'b1;
    end else if (flush_step) begin
      pointer <= '0;
      pointer_high <= 1'b0;
      hold <= '0;
      header_pending <= 1'b1;
    end else if (unit_step) begin
      pointer <= pointer_next;
      pointer_high <= pointer_next > 6'd27;
      hold <= word_full ? window[63:32] : window[31:0];
      if (word_full) begin
        header_pending <= word_last;
      end
    end
  end

  // Keep every unit inside the window
  assert property (@(posedge clk) disable iff (!reset_n) unit_step |-> total <= 7'd64);

endmodule
