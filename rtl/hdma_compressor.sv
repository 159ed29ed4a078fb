// Lane compressor
module hdma_compressor #(
  parameter int BLOCK_BINS = 16,
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        drain_start,
  input  logic        drain_bank,
  input  logic        drain_raw,
  input  logic [15:0] drain_frame,
  output logic        read_enable,
  output logic [8:0]  read_addr,
  input  logic [31:0] read_word,
  output logic        clear_enable,
  output logic [8:0]  clear_addr,
  input  logic [4:0]  fifo_count,
  output logic [1:0]  push_count,
  output logic [33:0] push_entry0,
  output logic [33:0] push_entry1,
  output logic        busy
);

  localparam int WORDS = BLOCK_BINS / 2;
  localparam int WORD_BITS = (BLOCK_BINS == 8) ? 2 : (BLOCK_BINS == 16) ? 3 : 4;
  localparam logic [1:0] BLOCK_SIZE = (BLOCK_BINS == 8) ? 2'd0 : (BLOCK_BINS == 16) ? 2'd1 : 2'd2;

  logic                            compressor_clk;
  logic                            reading;
  logic [2:0]                      read_slot;
  logic [WORD_BITS-1:0]            read_index;
  logic                            read_claim;
  logic [2:0]                      slot_busy;
  logic [2:0]                      slot_loaded;

  logic                            fetch_valid;
  logic [2:0]                      fetch_slot;
  logic [WORD_BITS-1:0]            fetch_index;
  logic                            land_valid;
  logic [2:0]                      land_slot;
  logic [WORD_BITS-1:0]            land_index;
  logic                            land_first;
  logic                            land_last;
  logic [WORDS-1:0]                land_select;
  logic [15:0]                     level;
  logic [15:0]                     level_next;
  logic [4:0]                      land_width;

  logic [2:0][WORDS-1:0][31:0]     slot_groups;
  logic [2:0][4:0]                 slot_width;

  logic                            pointer_high;
  logic                            drained_after;
  logic                            unit_step;
  logic                            unit_lead;
  logic                            flush_step;
  logic [36:0]                     unit;
  logic [5:0]                      unit_length;
  logic                            zone_final;
  logic [1:0]                      zone;
  logic [2:0]                      release_slot;
  logic                            coding;
  logic [31:0]                     header;

  // Clock the compressor only through a drain
  hdma_clock_gate u_gate (
    .clk         (clk),
    .enable      (drain_start | coding),
    .test_enable (scan_en),
    .gated_clk   (compressor_clk)
  );

  // Issue reads in address order
  // A block starts only on a free slot and then reads in consecutive cycles.
  assign read_index = read_addr[WORD_BITS-1:0];
  assign read_enable = reading & ((read_index != '0) | !(|(slot_busy & read_slot)));
  assign read_claim = read_enable & (read_index == '0);

  always_ff @(posedge compressor_clk or negedge reset_n) begin
    if (!reset_n) begin
      reading <= 1'b0;
      read_addr <= '0;
      read_slot <= 3'b001;
    end else if (drain_start) begin
      reading <= 1'b1;
      read_addr <= '0;
      read_slot <= 3'b001;
    end else if (read_enable) begin
      reading <= read_addr != 9'd511;
      read_addr <= read_addr + 9'd1;
      if (read_index == WORD_BITS'(WORDS - 1)) begin
        read_slot <= {read_slot[1:0], read_slot[2]};
      end
    end
  end

  // Track slot ownership
  always_ff @(posedge compressor_clk or negedge reset_n) begin
    if (!reset_n) begin
      slot_busy <= '0;
      slot_loaded <= '0;
    end else begin
      slot_busy <= slot_busy & ~release_slot | {3{read_claim}} & read_slot;
      slot_loaded <= slot_loaded & ~release_slot | {3{land_valid & land_last}} & land_slot;
    end
  end

  // Follow each read to its slot
  always_ff @(posedge compressor_clk or negedge reset_n) begin
    if (!reset_n) begin
      fetch_valid <= 1'b0;
      fetch_slot <= 3'b001;
      fetch_index <= '0;
      clear_addr <= '0;
      land_valid <= 1'b0;
      land_slot <= 3'b001;
      land_index <= '0;
    end else begin
      fetch_valid <= read_enable;
      land_valid <= fetch_valid;
      if (read_enable) begin
        fetch_slot <= read_slot;
        fetch_index <= read_index;
        clear_addr <= read_addr;
      end
      if (fetch_valid) begin
        land_slot <= fetch_slot;
        land_index <= fetch_index;
      end
    end
  end

  // Clear each word one cycle behind its read
  assign clear_enable = fetch_valid;

  // Decode the landing word
  assign land_first = land_index == '0;
  assign land_last = land_index == WORD_BITS'(WORDS - 1);

  always_comb begin
    for (int word = 0; word < WORDS; word++) begin
      land_select[word] = land_index == WORD_BITS'(word);
    end
  end

  // Accumulate the bits in use of the loading block
  // Blocks land one after another, so one running OR serves all three slots.
  assign level_next = (land_first ? 16'd0 : level) | read_word[15:0] | read_word[31:16];

  always_ff @(posedge compressor_clk or negedge reset_n) begin
    if (!reset_n) begin
      level <= '0;
    end else if (land_valid) begin
      level <= level_next;
    end
  end

  // Find the width of the landing block
  always_comb begin
    land_width = 5'd0;
    for (int position = 0; position < 16; position++) begin
      if (level_next[position]) begin
        land_width = 5'(position + 1);
      end
    end
    if (drain_raw) begin
      land_width = 5'd16;
    end
  end

  // Block slots
  for (genvar index = 0; index < 3; index++) begin : g_slot
    hdma_block_slot #(
      .BLOCK_BINS (BLOCK_BINS)
    ) u_slot (
      .clk         (compressor_clk),
      .reset_n     (reset_n),
      .scan_en     (scan_en),
      .load_enable (land_valid & land_slot[index]),
      .load_select (land_select),
      .load_last   (land_last),
      .load_width  (land_width),
      .load_word   (read_word),
      .groups      (slot_groups[index]),
      .width       (slot_width[index])
    );
  end

  // Coder
  hdma_coder #(
    .BLOCK_BINS (BLOCK_BINS)
  ) u_coder (
    .clk            (compressor_clk),
    .reset_n        (reset_n),
    .drain_start    (drain_start),
    .fifo_count     (fifo_count),
    .slot_groups    (slot_groups),
    .slot_width     (slot_width),
    .slot_loaded    (slot_loaded),
    .land_last      (land_valid & land_last),
    .land_slot      (land_slot),
    .land_word      (read_word),
    .land_width     (land_width),
    .pointer_high   (pointer_high),
    .drained_after  (drained_after),
    .unit_step      (unit_step),
    .unit_lead      (unit_lead),
    .flush_step     (flush_step),
    .unit           (unit),
    .unit_length    (unit_length),
    .zone_final     (zone_final),
    .zone           (zone),
    .release_slot   (release_slot),
    .coding         (coding)
  );

  // Packer
  assign header = {drain_frame, 9'b0, drain_raw, BLOCK_SIZE, 2'(LANE), zone};

  hdma_packer u_packer (
    .clk           (compressor_clk),
    .reset_n       (reset_n),
    .unit_step     (unit_step),
    .unit_lead     (unit_lead),
    .flush_step    (flush_step),
    .unit          (unit),
    .unit_length   (unit_length),
    .zone_final    (zone_final),
    .header        (header),
    .pointer_high  (pointer_high),
    .drained_after (drained_after),
    .push_count    (push_count),
    .push_entry0   (push_entry0),
    .push_entry1   (push_entry1)
  );

  assign busy = coding;

endmodule
