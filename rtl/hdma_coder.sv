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
  input  logic [1:0]                          land_slot,
  input  logic [31:0]                         land_word,
  input  logic                                pointer_high,
  input  logic                                drained_after,
  output logic                                unit_step,
  output logic                                flush_step,
  output logic [36:0]                         unit,
  output logic [5:0]                          unit_length,
  output logic                                zone_final,
  output logic [1:0]                          zone,
  output logic                                release_enable,
  output logic [1:0]                          release_slot,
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

  logic [BLOCK_BITS-1:0] block;
  logic [1:0]            slot;
  logic [1:0]            phase;
  logic [3:0]            run_count;
  logic [GROUP_BITS-1:0] group;
  logic [31:0]           group_data;

  logic                  fifo_room;
  logic [4:0]            width;
  logic                  loaded;
  logic                  block_empty;
  logic [4:0]            width_less_one;
  logic [GROUP_BITS-1:0] group_final;
  logic [5:0]            final_length;
  logic                  at_final_group;
  logic [5:0]            group_length;
  logic                  final_block;
  logic                  in_block;
  logic                  in_data;
  logic                  in_run;
  logic                  in_flush;
  logic                  kind_empty;
  logic                  kind_run;
  logic                  kind_tag;
  logic                  kind_first;
  logic                  run_full;
  logic                  run_tag;
  logic                  step;
  logic                  block_done;
  logic                  run_open;
  logic                  zone_done;
  logic [1:0]            slot_after;

  logic [BLOCK_BITS-1:0] block_next;
  logic [1:0]            slot_next;
  logic [1:0]            phase_next;
  logic [3:0]            run_count_next;
  logic [GROUP_BITS-1:0] group_next;
  logic [1:0]            zone_next;
  logic                  coding_next;
  logic [31:0]           group_data_next;

  // Read the block under the cursor
  assign fifo_room = !(fifo_count[4] | (fifo_count[3:0] == 4'd15));
  assign width = slot_width[slot];
  assign loaded = slot_loaded[slot];
  assign block_empty = width == 5'd0;

  // Size the final group
  assign width_less_one = width - 5'd1;
  assign group_final = GROUP_BITS'(width_less_one >> PLANE_SHIFT);
  assign final_length = 6'((32'(width_less_one) % PLANES_PER_GROUP + 1) * BLOCK_BINS);
  assign at_final_group = group == group_final;
  assign group_length = at_final_group ? final_length : 6'd32;
  assign final_block = block == BLOCK_BITS'(256 / BLOCK_BINS - 1);

  // Decode the step kind
  assign in_block = phase == PHASE_BLOCK;
  assign in_data = phase == PHASE_DATA;
  assign in_run = phase == PHASE_RUN;
  assign in_flush = phase == PHASE_FLUSH;
  assign kind_empty = in_block & block_empty;
  assign kind_run = in_block & !block_empty & (run_count != 4'd0);
  assign kind_tag = in_block & !block_empty & (run_count == 4'd0) & pointer_high;
  assign kind_first = in_block & !block_empty & (run_count == 4'd0) & !pointer_high;
  assign run_full = run_count == 4'd14;
  assign run_tag = kind_run | in_run | kind_empty & run_full;

  // Decide the step
  assign step = coding & fifo_room & (loaded | in_run | in_flush);
  assign unit_step = step & (kind_first | kind_tag | in_data | run_tag);
  assign flush_step = step & in_flush;
  assign block_done = step & (kind_empty | (kind_first | in_data) & at_final_group);
  assign run_open = kind_empty & !run_full;
  assign zone_final = step & in_run | block_done & final_block & !run_open;
  assign zone_done = flush_step | zone_final & drained_after;
  assign release_enable = block_done;
  assign release_slot = slot;

  // Select the unit
  always_comb begin
    unit = '0;
    unit_length = '0;
    if (kind_first) begin
      unit = {group_data, width};
      unit_length = group_length + 6'd5;
    end else if (kind_tag) begin
      unit = 37'(width);
      unit_length = 6'd5;
    end else if (in_data) begin
      unit = 37'(group_data);
      unit_length = group_length;
    end else if (run_tag) begin
      unit = 37'({1'b1, kind_empty ? 4'd15 : run_count});
      unit_length = 6'd5;
    end
  end

  // Advance the cursor
  assign slot_after = (slot == 2'd2) ? 2'd0 : slot + 2'd1;

  always_comb begin
    block_next = block;
    slot_next = slot;
    phase_next = phase;
    run_count_next = run_count;
    group_next = group;
    zone_next = zone;
    coding_next = coding;
    if (step) begin
      if (kind_empty) begin
        run_count_next = run_full ? 4'd0 : run_count + 4'd1;
      end else begin
        run_count_next = 4'd0;
      end
      if (kind_tag) begin
        phase_next = PHASE_DATA;
      end
      if ((kind_first | in_data) & !at_final_group) begin
        phase_next = PHASE_DATA;
        group_next = group + GROUP_BITS'(1);
      end
      if (block_done) begin
        block_next = block + BLOCK_BITS'(1);
        slot_next = slot_after;
        phase_next = PHASE_BLOCK;
        group_next = '0;
      end
      if (block_done & final_block & run_open) begin
        phase_next = PHASE_RUN;
      end
      if (zone_final & !drained_after) begin
        phase_next = PHASE_FLUSH;
      end
      if (zone_done) begin
        phase_next = PHASE_BLOCK;
        zone_next = zone + 2'd1;
        coding_next = zone != 2'd3;
      end
    end
  end

  // Fetch the next group ahead of its step
  // The final word of a block lands in the same edge, so its bits of group 0 come
  // straight from the read word.
  always_comb begin
    group_data_next = slot_groups[slot_next][group_next];
    if (land_last & (land_slot == slot_next)) begin
      for (int plane = 0; plane < PLANES_PER_GROUP; plane++) begin
        group_data_next[plane * BLOCK_BINS + BLOCK_BINS - 2] = land_word[plane];
        group_data_next[plane * BLOCK_BINS + BLOCK_BINS - 1] = land_word[16 + plane];
      end
    end
  end

  // Hold the sequencer state
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      coding <= 1'b0;
      zone <= '0;
      block <= '0;
      slot <= '0;
      phase <= PHASE_BLOCK;
      run_count <= '0;
      group <= '0;
    end else if (drain_start) begin
      coding <= 1'b1;
      zone <= '0;
      block <= '0;
      slot <= '0;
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

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      group_data <= '0;
    end else if (coding) begin
      group_data <= group_data_next;
    end
  end

endmodule
