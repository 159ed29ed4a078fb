// Compressor of lane 1 beside its mutant
module pair_compressor (
  input logic        clk,
  input logic        reset_n,
  input logic [2:0]  reset_edges,
  input logic [55:0] free,
  output logic         outputs_match,
  output logic         state_match,
  output logic         mutation_seen
);

  logic        drain_start;
  logic        drain_bank;
  logic        drain_raw;
  logic [15:0] drain_frame;
  logic [31:0] read_word;
  logic [4:0]  fifo_count;
  logic [90:0] ref_out;
  logic [90:0] mut_out;

  // Drive the inputs from registers on clk, as ports sampled at its edges (Terms)
  always_ff @(posedge clk) begin
    {drain_start, drain_bank, drain_raw, drain_frame, read_word, fifo_count} <= free;
  end

  // Hold scan_en at 0 in functional mode (Power and test)
  hdma_compressor #(.BLOCK_BINS(32), .LANE(1)) u_ref (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (1'b0),
    .drain_start  (drain_start),
    .drain_bank   (drain_bank),
    .drain_raw    (drain_raw),
    .drain_frame  (drain_frame),
    .read_enable  (ref_out[0]),
    .read_addr    (ref_out[9:1]),
    .read_word    (read_word),
    .clear_enable (ref_out[10]),
    .clear_addr   (ref_out[19:11]),
    .fifo_count   (fifo_count),
    .push_count   (ref_out[21:20]),
    .push_entry0  (ref_out[55:22]),
    .push_entry1  (ref_out[89:56]),
    .busy         (ref_out[90])
  );

  hdma_compressor_mut #(.BLOCK_BINS(32), .LANE(1)) u_mut (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (1'b0),
    .drain_start  (drain_start),
    .drain_bank   (drain_bank),
    .drain_raw    (drain_raw),
    .drain_frame  (drain_frame),
    .read_enable  (mut_out[0]),
    .read_addr    (mut_out[9:1]),
    .read_word    (read_word),
    .clear_enable (mut_out[10]),
    .clear_addr   (mut_out[19:11]),
    .fifo_count   (fifo_count),
    .push_count   (mut_out[21:20]),
    .push_entry0  (mut_out[55:22]),
    .push_entry1  (mut_out[89:56]),
    .busy         (mut_out[90])
  );

  // Compare every output at every step
  assign outputs_match = ref_out == mut_out;

  // Strengthen the induction
  // A block is read in consecutive cycles, so a word that is not the first of its
  // block follows its neighbour through the read, fetch and landing registers. The
  // running OR matches whenever such a word lands, and every other register matches.
  always_comb begin
    state_match = 1'b1;
    if (u_ref.read_index != '0) begin
      state_match &= (u_ref.reading && u_ref.fetch_valid && u_ref.fetch_index == u_ref.read_index - 4'd1);
    end
    if (u_ref.fetch_valid && u_ref.fetch_index != '0) begin
      state_match &= (u_ref.land_valid && u_ref.land_index == u_ref.fetch_index - 4'd1);
    end
    if (u_ref.land_valid && !u_ref.land_first) begin
      state_match &= (u_ref.level == u_mut.level);
    end
    state_match &= (
      u_ref.reading == u_mut.reading && u_ref.read_addr == u_mut.read_addr && u_ref.read_slot == u_mut.read_slot
      && u_ref.slot_busy == u_mut.slot_busy && u_ref.slot_loaded == u_mut.slot_loaded
      && u_ref.fetch_valid == u_mut.fetch_valid && u_ref.fetch_slot == u_mut.fetch_slot
      && u_ref.fetch_index == u_mut.fetch_index && u_ref.clear_addr == u_mut.clear_addr
      && u_ref.land_valid == u_mut.land_valid && u_ref.land_slot == u_mut.land_slot
      && u_ref.land_index == u_mut.land_index);
    state_match &= (
      u_ref.g_slot[0].u_slot.contents == u_mut.g_slot[0].u_slot.contents
      && u_ref.g_slot[1].u_slot.contents == u_mut.g_slot[1].u_slot.contents
      && u_ref.g_slot[2].u_slot.contents == u_mut.g_slot[2].u_slot.contents
      && u_ref.g_slot[0].u_slot.width == u_mut.g_slot[0].u_slot.width
      && u_ref.g_slot[1].u_slot.width == u_mut.g_slot[1].u_slot.width
      && u_ref.g_slot[2].u_slot.width == u_mut.g_slot[2].u_slot.width);
    state_match &= (
      u_ref.u_coder.coding == u_mut.u_coder.coding && u_ref.u_coder.zone == u_mut.u_coder.zone
      && u_ref.u_coder.block == u_mut.u_coder.block && u_ref.u_coder.slot == u_mut.u_coder.slot
      && u_ref.u_coder.phase == u_mut.u_coder.phase && u_ref.u_coder.run_count == u_mut.u_coder.run_count
      && u_ref.u_coder.group == u_mut.u_coder.group && u_ref.u_coder.group_data == u_mut.u_coder.group_data
      && u_ref.u_coder.cursor_width == u_mut.u_coder.cursor_width
      && u_ref.u_coder.cursor_empty == u_mut.u_coder.cursor_empty
      && u_ref.u_coder.cursor_final == u_mut.u_coder.cursor_final
      && u_ref.u_coder.cursor_eighths == u_mut.u_coder.cursor_eighths
      && u_ref.u_coder.lead_ahead == u_mut.u_coder.lead_ahead
      && u_ref.u_coder.length_ahead == u_mut.u_coder.length_ahead);
    state_match &= (
      u_ref.u_gate.u_cell.enable_latch == u_mut.u_gate.u_cell.enable_latch
      && u_ref.g_slot[0].u_slot.u_gate.u_cell.enable_latch == u_mut.g_slot[0].u_slot.u_gate.u_cell.enable_latch
      && u_ref.g_slot[1].u_slot.u_gate.u_cell.enable_latch == u_mut.g_slot[1].u_slot.u_gate.u_cell.enable_latch
      && u_ref.g_slot[2].u_slot.u_gate.u_cell.enable_latch == u_mut.g_slot[2].u_slot.u_gate.u_cell.enable_latch);
    state_match &= (
      u_ref.u_packer.pointer == u_mut.u_packer.pointer && u_ref.u_packer.pointer_high == u_mut.u_packer.pointer_high
      && u_ref.u_packer.hold == u_mut.u_packer.hold && u_ref.u_packer.header_pending == u_mut.u_packer.header_pending);
  end

  // Show that the running OR can part from the reference
  assign mutation_seen = u_ref.level != u_mut.level;

endmodule
