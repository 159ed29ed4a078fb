// Coder beside its mutant
module pair_coder (
  input logic          clk,
  input logic          reset_n,
  input logic [1602:0] free,
  output logic         outputs_match,
  output logic         mutation_seen
);

  logic                drain_start;
  logic [4:0]          fifo_count;
  logic [2:0][15:0][31:0] slot_groups;
  logic [2:0][4:0]     slot_width;
  logic [2:0]          slot_loaded;
  logic                land_last;
  logic [2:0]          land_slot;
  logic [31:0]         land_word;
  logic [4:0]          land_width;
  logic                pointer_high;
  logic                drained_after;
  logic [52:0]         ref_out;
  logic [52:0]         mut_out;

  assign {drain_start, fifo_count, slot_groups, slot_width, slot_loaded, land_last, land_slot, land_word,
          land_width, pointer_high, drained_after} = free;

  hdma_coder #(.BLOCK_BINS(32)) u_ref (
    .clk           (clk),
    .reset_n       (reset_n),
    .drain_start   (drain_start),
    .fifo_count    (fifo_count),
    .slot_groups   (slot_groups),
    .slot_width    (slot_width),
    .slot_loaded   (slot_loaded),
    .land_last     (land_last),
    .land_slot     (land_slot),
    .land_word     (land_word),
    .land_width    (land_width),
    .pointer_high  (pointer_high),
    .drained_after (drained_after),
    .unit_step     (ref_out[0]),
    .unit_lead     (ref_out[1]),
    .flush_step    (ref_out[2]),
    .unit          (ref_out[39:3]),
    .unit_length   (ref_out[45:40]),
    .zone_final    (ref_out[46]),
    .zone          (ref_out[48:47]),
    .release_slot  (ref_out[51:49]),
    .coding        (ref_out[52])
  );

  hdma_coder_mut #(.BLOCK_BINS(32)) u_mut (
    .clk           (clk),
    .reset_n       (reset_n),
    .drain_start   (drain_start),
    .fifo_count    (fifo_count),
    .slot_groups   (slot_groups),
    .slot_width    (slot_width),
    .slot_loaded   (slot_loaded),
    .land_last     (land_last),
    .land_slot     (land_slot),
    .land_word     (land_word),
    .land_width    (land_width),
    .pointer_high  (pointer_high),
    .drained_after (drained_after),
    .unit_step     (mut_out[0]),
    .unit_lead     (mut_out[1]),
    .flush_step    (mut_out[2]),
    .unit          (mut_out[39:3]),
    .unit_length   (mut_out[45:40]),
    .zone_final    (mut_out[46]),
    .zone          (mut_out[48:47]),
    .release_slot  (mut_out[51:49]),
    .coding        (mut_out[52])
  );

  // Compare every output in every cycle
  assign outputs_match = ref_out == mut_out;

  // Show that the mutated register can part from the reference
  assign mutation_seen = u_ref.cursor_width != u_mut.cursor_width || u_ref.block != u_mut.block;

endmodule
