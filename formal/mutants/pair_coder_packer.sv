// Coder and packer beside their mutant
module pair_coder_packer (
  input logic          clk,
  input logic          reset_n,
  input logic [1617:0] free,
  output logic         outputs_match,
  output logic         inputs_allowed,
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
  logic [15:0]         drain_frame;
  logic                drain_raw;
  logic [73:0]         ref_out;
  logic [73:0]         mut_out;

  assign {drain_start, fifo_count, slot_groups, slot_width, slot_loaded, land_last, land_slot, land_word,
          land_width, drain_frame, drain_raw} = free;

  // Start a drain only on an idle compressor (Frame control)
  // A frame sync while a drain is busy is refused, and the drain stays busy
  // past the compressor's last step.
  assign inputs_allowed = !drain_start || !ref_out[73];

  coder_packer_ref u_ref (
    .clk         (clk),
    .reset_n     (reset_n),
    .drain_start (drain_start),
    .fifo_count  (fifo_count),
    .slot_groups (slot_groups),
    .slot_width  (slot_width),
    .slot_loaded (slot_loaded),
    .land_last   (land_last),
    .land_slot   (land_slot),
    .land_word   (land_word),
    .land_width  (land_width),
    .drain_frame (drain_frame),
    .drain_raw   (drain_raw),
    .observed    (ref_out)
  );

  coder_packer_mut u_mut (
    .clk         (clk),
    .reset_n     (reset_n),
    .drain_start (drain_start),
    .fifo_count  (fifo_count),
    .slot_groups (slot_groups),
    .slot_width  (slot_width),
    .slot_loaded (slot_loaded),
    .land_last   (land_last),
    .land_slot   (land_slot),
    .land_word   (land_word),
    .land_width  (land_width),
    .drain_frame (drain_frame),
    .drain_raw   (drain_raw),
    .observed    (mut_out)
  );

  // Compare every output in every cycle
  assign outputs_match = ref_out == mut_out;

  // Show that the reference ends a zone where the mutant holds zone_final at 0
  assign mutation_seen = u_ref.u_coder.zone_final;

endmodule

// Coder and packer wired as in the compressor of lane 3
`define CODER_PACKER(NAME, CODER, PACKER) \
module NAME ( \
  input  logic                   clk, \
  input  logic                   reset_n, \
  input  logic                   drain_start, \
  input  logic [4:0]             fifo_count, \
  input  logic [2:0][15:0][31:0] slot_groups, \
  input  logic [2:0][4:0]        slot_width, \
  input  logic [2:0]             slot_loaded, \
  input  logic                   land_last, \
  input  logic [2:0]             land_slot, \
  input  logic [31:0]            land_word, \
  input  logic [4:0]             land_width, \
  input  logic [15:0]            drain_frame, \
  input  logic                   drain_raw, \
  output logic [73:0]            observed \
); \
  logic        pointer_high; \
  logic        drained_after; \
  logic        unit_step; \
  logic        unit_lead; \
  logic        flush_step; \
  logic [36:0] unit; \
  logic [5:0]  unit_length; \
  logic        zone_final; \
  logic [1:0]  zone; \
  logic [2:0]  release_slot; \
  logic        coding; \
  logic [1:0]  push_count; \
  logic [33:0] push_entry0; \
  logic [33:0] push_entry1; \
  CODER #(.BLOCK_BINS(32)) u_coder ( \
    .clk (clk), .reset_n (reset_n), .drain_start (drain_start), .fifo_count (fifo_count), \
    .slot_groups (slot_groups), .slot_width (slot_width), .slot_loaded (slot_loaded), \
    .land_last (land_last), .land_slot (land_slot), .land_word (land_word), .land_width (land_width), \
    .pointer_high (pointer_high), .drained_after (drained_after), .unit_step (unit_step), \
    .unit_lead (unit_lead), .flush_step (flush_step), .unit (unit), .unit_length (unit_length), \
    .zone_final (zone_final), .zone (zone), .release_slot (release_slot), .coding (coding)); \
  PACKER u_packer ( \
    .clk (clk), .reset_n (reset_n), .unit_step (unit_step), .unit_lead (unit_lead), \
    .flush_step (flush_step), .unit (unit), .unit_length (unit_length), .zone_final (zone_final), \
    .header ({drain_frame, 9'b0, drain_raw, 2'd2, 2'd3, zone}), .pointer_high (pointer_high), \
    .drained_after (drained_after), .push_count (push_count), .push_entry0 (push_entry0), \
    .push_entry1 (push_entry1)); \
  assign observed = {coding, release_slot, push_count, push_entry1, push_entry0}; \
endmodule

`CODER_PACKER(coder_packer_ref, hdma_coder, hdma_packer)
`CODER_PACKER(coder_packer_mut, hdma_coder_mut, hdma_packer_mut)
