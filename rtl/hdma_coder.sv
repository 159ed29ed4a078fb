// Block coder step sequencer
module hdma_coder #(
  parameter int BLOCK_BINS = 16
) (
  input  logic                                clk,
  input  logic                                reset_n,
  input  logic                                drain_start,
  input  logic [4:0]                          fifo_count,
  input  logic [2:0][BLOCK_BINS/2-1:0][31:0]  slot_groups,
  input  logic [2:0][4:0]                     slot_width,
  input  logic [2:0]                          slot_loaded,
  input  logic                                land_last,
  input  logic [2:0]                          land_slot,
  input  logic [31:0]                         land_word,
  input  logic [4:0]                          land_width,
  input  logic                                pointer_high,
  input  logic                                drained_after,
  output logic                                unit_step,
  output logic                                unit_lead,
  output logic                                flush_step,
  output logic [36:0]                         unit,
  output logic [5:0]                          unit_length,
  output logic                                zone_final,
  output logic [1:0]                          zone,
  output logic [2:0]                          release_slot,
  output logic                                coding
);

  localparam int BLOCK_BITS = (BLOCK_BINS == 8) ? 5 : (BLOCK_BINS == 16) ? 4 : 3;
  localparam int GROUP_BITS = (BLOCK_BINS == 8) ? 2 : (BLOCK_BINS == 16) ? 3 : 4;
  localparam int PLANE_SHIFT = (BLOCK_BINS == 8) ? 2 : (BLOCK_BINS == 16) ? 1 : 0;
  localparam int PLANES_PER_GROUP = 32 / BLOCK_BINS;

  localparam logic [1:0] PHASE_BLOCK = 2'd0;
  localparam logic [1:0] PHASE_DATA = 2'd1;
  localparam logic [1:0] PHASE_RUN = 2'd2;
  localparam logic [1:0] PHASE_FLUSH = 2'd3;

  typedef struct packed {
    logic [4:0] width;
    logic       empty;
    logic       last_group;
    logic [2:0] eighths;
  } group_size_t;

  logic [BLOCK_BITS-1:0] block;
  logic [2:0]            slot;
  logic [1:0]            phase;
  logic [3:0]            run_count;
  logic [GROUP_BITS-1:0] group;
  logic [31:0]           group_data;
  logic [4:0]            cursor_width;
  logic                  cursor_empty;
  logic                  cursor_final;
  logic [2:0]            cursor_eighths;
  logic                  lead_ahead;
  logic [5:0]            length_ahead;

  logic                  fifo_room;
  logic                  loaded;
  logic                  final_block;
  logic                  in_block;
  logic                  in_data;
  logic                  in_run;
  logic                  in_flush;
  logic                  run_zero;
  logic                  kind_empty;
  logic                  kind_run;
  logic                  kind_lead;
  logic                  kind_tag;
  logic                  kind_first;
  logic                  run_full;
  logic                  run_tag;
  logic                  step;
  logic                  block_ends;
  logic                  run_open;
  logic                  zone_ends;
  logic                  flush_ends;

  logic [BLOCK_BITS-1:0] block_after;
  logic [2:0]            slot_after;
  logic [1:0]            phase_after;
  logic [3:0]            run_count_after;
  logic [GROUP_BITS-1:0] group_after;
  logic [1:0]            zone_after;
  logic                  coding_after;

  logic [BLOCK_BITS-1:0] block_next;
  logic [2:0]            slot_next;
  logic [1:0]            phase_next;
  logic [3:0]            run_count_next;
  logic [GROUP_BITS-1:0] group_next;
  logic [1:0]            zone_next;
  logic                  coding_next;
  logic [31:0]           group_data_next;
  group_size_t           stay_size;
  group_size_t           step_size;
  group_size_t           size_next;

  // Width, final flag and length of a group
  function automatic group_size_t group_size(
    input logic [2:0]            slot_select,
    input logic [GROUP_BITS-1:0] group_index,
    input logic [2:0][4:0]       widths,
    input logic                  landing,
    input logic [4:0]            landing_width
  );
    group_size_t size;
    logic [4:0]  less_one;
    size.width = '0;
    for (int index = 0; index < 3; index++) begin
      size.width = size.width | {5{slot_select[index]}} & widths[index];
    end
    if (landing) begin
      size.width = landing_width;
    end
    less_one = size.width - 5'd1;
    size.empty = size.width == 5'd0;
    size.last_group = group_index == GROUP_BITS'(less_one >> PLANE_SHIFT);
    size.eighths = size.last_group ? 3'((32'(less_one) % PLANES_PER_GROUP + 1) * BLOCK_BINS / 8) : 3'd4;
    return size;
  endfunction

  // Length of the unit that a state sends, and whether it leads a block
  function automatic logic [6:0] unit_size(
    input logic [1:0] state_phase,
    input logic       state_empty,
    input logic [3:0] state_run_count,
    input logic [2:0] state_eighths
  );
    logic lead;
    logic [5:0] length;
    lead = (state_phase == PHASE_BLOCK) & !state_empty & (state_run_count == 4'd0);
    length = 6'd0;
    if (lead) begin
      length = {state_eighths, 3'b101};
    end else if (state_phase == PHASE_DATA) begin
      length = {state_eighths, 3'b000};
    end else if (state_phase == PHASE_RUN) begin
      length = 6'd5;
    end else if (state_phase == PHASE_BLOCK & (!state_empty | state_run_count == 4'd14)) begin
      length = 6'd5;
    end
    return {lead, length};
  endfunction

  // Decode the step kind
  assign fifo_room = !(fifo_count[4] | (fifo_count[3:0] == 4'd15));
  assign loaded = |(slot_loaded & slot);
  assign final_block = block == BLOCK_BITS'(256 / BLOCK_BINS - 1);
  assign in_block = phase == PHASE_BLOCK;
  assign in_data = phase == PHASE_DATA;
  assign in_run = phase == PHASE_RUN;
  assign in_flush = phase == PHASE_FLUSH;
  assign run_zero = run_count == 4'd0;
  assign kind_empty = in_block & cursor_empty;
  assign kind_run = in_block & !cursor_empty & !run_zero;
  assign kind_lead = in_block & !cursor_empty & run_zero;
  assign kind_tag = kind_lead & pointer_high;
  assign kind_first = kind_lead & !pointer_high;
  assign run_full = run_count == 4'd14;
  assign run_tag = kind_run | in_run | kind_empty & run_full;

  // Decide the step
  assign step = coding & fifo_room & (loaded | in_run | in_flush);
  assign flush_step = step & in_flush;

  // Pass every other step to the packer
  // An empty block without a run tag is a unit of no bits, so a packer that
  // holds 32 bits still sends its word in that step.
  assign unit_step = step & !in_flush;
  assign unit_lead = lead_ahead;
  assign unit_length = length_ahead;

  // Find the end of a block and of a zone
  assign block_ends = kind_empty | (kind_first | in_data) & cursor_final;
  assign run_open = kind_empty & !run_full;
  assign zone_ends = in_run | block_ends & final_block & !run_open;
  assign flush_ends = in_flush;
  assign zone_final = step & zone_ends;
  assign release_slot = {3{step & block_ends}} & slot;

  // Select the unit
  // A lead unit is the tag and group 0 together, and the packer cuts it to the
  // tag alone when its pointer is above 27.
  always_comb begin
    unit = '0;
    if (kind_lead) begin
      unit = {group_data, cursor_width};
    end else if (in_data) begin
      unit = 37'(group_data);
    end else if (run_tag) begin
      unit = 37'({1'b1, kind_empty ? 4'd15 : run_count});
    end
  end

  // Advance the cursor as if the step were taken
  always_comb begin
    block_after = block;
    slot_after = slot;
    phase_after = phase;
    run_count_after = run_count;
    group_after = group;
    zone_after = zone;
    coding_after = coding;
    if (kind_empty) begin
      run_count_after = run_full ? 4'd0 : run_count + 4'd1;
    end else begin
      run_count_after = 4'd0;
    end
    if (kind_tag) begin
      phase_after = PHASE_DATA;
    end
    if ((kind_first | in_data) & !cursor_final) begin
      phase_after = PHASE_DATA;
      group_after = group + GROUP_BITS'(1);
    end
    if (block_ends) begin
      block_after = block + BLOCK_BITS'(1);
      slot_after = {slot[1:0], slot[2]};
      phase_after = PHASE_BLOCK;
      group_after = '0;
    end
    if (block_ends & final_block & run_open) begin
      phase_after = PHASE_RUN;
    end
    if (zone_ends & !drained_after) begin
      phase_after = PHASE_FLUSH;
    end
    if (flush_ends | zone_ends & drained_after) begin
      phase_after = PHASE_BLOCK;
      zone_after = zone + 2'd1;
      coding_after = zone != 2'd3;
    end
  end

  // Take the step when it is allowed
  assign block_next = step ? block_after : block;
  assign slot_next = step ? slot_after : slot;
  assign phase_next = step ? phase_after : phase;
  assign run_count_next = step ? run_count_after : run_count;
  assign group_next = step ? group_after : group;
  assign zone_next = step ? zone_after : zone;
  assign coding_next = step ? coding_after : coding;

  // Fetch the next group ahead of its step
  // The final word of a block lands at the same edge, so its bits of group 0 and
  // the block width come straight from the landing word.
  always_comb begin
    group_data_next = '0;
    for (int index = 0; index < 3; index++) begin
      group_data_next = group_data_next | {32{slot_next[index]}} & slot_groups[index][group_next];
    end
    if (land_last & |(land_slot & slot_next)) begin
      for (int plane = 0; plane < PLANES_PER_GROUP; plane++) begin
        group_data_next[plane * BLOCK_BINS + BLOCK_BINS - 2] = land_word[plane];
        group_data_next[plane * BLOCK_BINS + BLOCK_BINS - 1] = land_word[16 + plane];
      end
    end
  end

  // Size the next group for both outcomes of the step
  // Both are built from registers so that the step decision, which waits for the
  // FIFO count, only selects between them.
  assign stay_size = group_size(slot, group, slot_width, land_last & |(land_slot & slot), land_width);
  assign step_size = group_size(slot_after, group_after, slot_width, land_last & |(land_slot & slot_after), land_width);
  assign size_next = step ? step_size : stay_size;

  // Hold the sequencer state
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      coding <= 1'b0;
      zone <= '0;
      block <= '0;
      slot <= 3'b001;
      phase <= PHASE_BLOCK;
      run_count <= '0;
      group <= '0;
    end else if (drain_start) begin
      coding <= 1'b1;
      zone <= '0;
      block <= '0;
      slot <= 3'b001;
      phase <= PHASE_BLOCK;
      run_count <= '0;
      group <= '0;
    end else begin
      coding <= coding_next;
      zone <= zone_next;
      block <= block_next;
      slot <= slot_next;
      phase <= phase_next;
      run_count <= run_count_next;
      group <= group_next;
    end
  end

  // Hold the group under the cursor
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      group_data <= '0;
      cursor_width <= '0;
      cursor_empty <= 1'b1;
      cursor_final <= 1'b0;
      cursor_eighths <= '0;
      lead_ahead <= 1'b0;
      length_ahead <= '0;
    end else if (coding) begin
      group_data <= group_data_next;
      cursor_width <= size_next.width;
      cursor_empty <= size_next.empty;
      cursor_final <= size_next.last_group;
      cursor_eighths <= size_next.eighths;
      {lead_ahead, length_ahead} <= unit_size(phase_next, size_next.empty, run_count_next, size_next.eighths);
    end
  end

  // Keep the length register equal to the state it was built from
  assert property (@(posedge clk) disable iff (!reset_n) step |-> {lead_ahead, length_ahead} == unit_size(phase, cursor_empty, run_count, cursor_eighths));

endmodule
