// Compressor under proof for its reads in flight
module compressor_read_term_unit (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        drain_start,
  input  logic        drain_bank,
  input  logic        drain_raw,
  input  logic [15:0] drain_frame,
  input  logic [31:0] read_word,
  input  logic [4:0]  fifo_count,
  output logic        uncovered,
  output logic        restart,
  output logic [9:0]  invariant_broken
);

  localparam logic [1:0] PHASE_RUN = 2'd2;
  localparam logic [1:0] PHASE_FLUSH = 2'd3;

  logic        read_enable;
  logic [8:0]  read_addr;
  logic        clear_enable;
  logic [8:0]  clear_addr;
  logic [1:0]  push_count;
  logic [33:0] push_entry0;
  logic [33:0] push_entry1;
  logic        busy;
  logic        read_before;
  logic        zone_done;
  logic [5:0]  ended;
  logic [9:0]  words;
  logic [5:0]  claimed;
  logic [9:0]  settled;
  logic [5:0]  landed;
  logic [9:0]  fetched_word;
  logic [9:0]  landing_word;

  // Build the compressor as the block does, with 32 bins a block
  hdma_compressor #(.BLOCK_BINS(32), .LANE(0)) u_compressor (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (1'b0),
    .drain_start  (drain_start),
    .drain_bank   (drain_bank),
    .drain_raw    (drain_raw),
    .drain_frame  (drain_frame),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_word    (read_word),
    .clear_enable (clear_enable),
    .clear_addr   (clear_addr),
    .fifo_count   (fifo_count),
    .push_count   (push_count),
    .push_entry0  (push_entry0),
    .push_entry1  (push_entry1),
    .busy         (busy)
  );

  // Follow each read into the next cycle, as the bank's pending flag does
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_before <= 1'b0;
    end else begin
      read_before <= read_enable;
    end
  end

  // Flag a read of the last cycle with the compressor no longer busy
  assign uncovered = reset_n && read_before && !busy;

  // Flag a drain started on a busy compressor
  assign restart = drain_start && busy;

  // Slot of a block, and the slots of the blocks from first up to last
  function automatic logic [2:0] slot_of(input logic [5:0] block);
    return 3'b001 << (block % 3);
  endfunction

  function automatic logic [2:0] slots_between(input logic [5:0] first, input logic [5:0] last);
    logic [2:0] slots = '0;
    for (int offset = 0; offset < 3; offset++) begin
      if (first + 6'(offset) < last) slots |= slot_of(first + 6'(offset));
    end
    return slots;
  endfunction

  // Count the blocks the coder has ended
  // After the last block of a zone the block count is back at 0 while the
  // coder sends a run tag or flushes, so those phases count as eight more.
  assign zone_done = u_compressor.u_coder.phase == PHASE_RUN || u_compressor.u_coder.phase == PHASE_FLUSH;
  assign ended = {1'b0, u_compressor.u_coder.zone, u_compressor.u_coder.block} + (zone_done ? 6'd8 : 6'd0);

  // Count the words and blocks read, and the words whose landing is recorded
  assign words = u_compressor.reading ? {1'b0, read_addr} : 10'd512;
  assign claimed = u_compressor.reading ? {1'b0, read_addr[8:4]} + {5'd0, read_addr[3:0] != 4'd0} : 6'd32;
  assign settled = words - {9'd0, u_compressor.fetch_valid} - {9'd0, u_compressor.land_valid};
  assign landed = settled[9:4];
  assign fetched_word = words - 10'd1;
  assign landing_word = words - 10'd1 - {9'd0, u_compressor.fetch_valid};

  // Strengthen the property so that it holds by induction
  // Outside a drain nothing is read or held. Inside one, the coder never
  // passes the last block landed, the reads run at most three blocks ahead,
  // each slot flag belongs to exactly those blocks, and the fetch and land
  // stages hold the last two words read.
  assign invariant_broken[0] = reset_n && !busy && (u_compressor.reading || u_compressor.fetch_valid
                                                    || u_compressor.land_valid || u_compressor.slot_busy != 3'd0
                                                    || u_compressor.slot_loaded != 3'd0);
  assign invariant_broken[1] = reset_n && busy && !(ended <= landed && landed <= claimed && claimed <= ended + 6'd3);
  assign invariant_broken[2] = reset_n && busy && u_compressor.slot_busy != slots_between(ended, claimed);
  assign invariant_broken[3] = reset_n && busy && u_compressor.slot_loaded != slots_between(ended, landed);
  assign invariant_broken[4] = reset_n && busy && u_compressor.u_coder.slot != slot_of(ended);
  assign invariant_broken[5] = reset_n && busy && u_compressor.read_slot != slot_of(words[9:4]);
  assign invariant_broken[6] = reset_n && busy && u_compressor.fetch_valid
                               && (u_compressor.fetch_index != fetched_word[3:0]
                                   || u_compressor.fetch_slot != slot_of(fetched_word[9:4]));
  assign invariant_broken[7] = reset_n && busy && u_compressor.land_valid
                               && (u_compressor.land_index != landing_word[3:0]
                                   || u_compressor.land_slot != slot_of(landing_word[9:4]));
  assign invariant_broken[8] = reset_n && busy && zone_done && u_compressor.u_coder.block != 3'd0;
  assign invariant_broken[9] = reset_n && busy && !u_compressor.reading && read_addr != 9'd0;

endmodule
