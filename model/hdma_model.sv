// Queluz-HDMA reference model

module hdma_model #(
  parameter int BLOCK_BINS = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  ev_valid,
  input  logic [7:0]  ev_zone,
  input  logic [31:0] ev_bin,
  input  logic        frame_sync,
  output logic [31:0] link_data,
  output logic        link_valid,
  output logic        link_sop,
  output logic        link_eop,
  input  logic        link_credit,
  input  logic        pclk,
  input  logic        presetn,
  input  logic [7:0]  apb_addr,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int WORDS_PER_BLOCK = BLOCK_BINS / 2;
  localparam int BLOCKS_PER_ZONE = 256 / BLOCK_BINS;
  localparam int BLOCKS_PER_LANE = 4 * BLOCKS_PER_ZONE;
  localparam int BLOCK_BITS = 16 * BLOCK_BINS;
  localparam logic [1:0] SIZE_CODE = (BLOCK_BINS == 8) ? 2'd0 : (BLOCK_BINS == 16) ? 2'd1 : 2'd2;
  localparam int FILL_CYCLES = 512;
  localparam int LINK_CREDITS = 8;
  localparam int TRANSFER_CREDITS = 4;
  localparam int FIFO_DEPTH = 16;
  localparam int FIFO_STEP_LIMIT = 14;
  localparam int PREFETCH_DEPTH = 4;

  // APB register offsets, word index
  localparam logic [5:0] REG_MODE = 6'h00;
  localparam logic [5:0] REG_STATUS = 6'h01;
  localparam logic [5:0] REG_FRAME_COUNT = 6'h02;
  localparam logic [5:0] REG_DRAIN_COUNT = 6'h03;
  localparam logic [5:0] REG_OVERRUN_COUNT = 6'h04;
  localparam logic [5:0] REG_INFO = 6'h05;

  // Coder phases
  localparam logic [1:0] PHASE_BLOCK = 2'd0;
  localparam logic [1:0] PHASE_DATA = 2'd1;
  localparam logic [1:0] PHASE_ZONE_END = 2'd2;

  // Stream word: first, last, data
  localparam int WORD_FIRST = 33;
  localparam int WORD_LAST = 32;

  initial begin
    if (BLOCK_BINS != 8 && BLOCK_BINS != 16 && BLOCK_BINS != 32) begin
      $fatal(1, "BLOCK_BINS must be 8, 16 or 32, not %0d", BLOCK_BINS);
    end
  end

  assign scan_out = '0;

  // Width of the largest bin of a block
  function automatic int unsigned block_width(input logic [BLOCK_BITS-1:0] counts);
    logic [15:0] merged;
    merged = '0;
    for (int bin = 0; bin < BLOCK_BINS; bin++) begin
      merged = merged | counts[16*bin +: 16];
    end
    block_width = 0;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      if (merged[bit_index]) begin
        block_width = bit_index + 1;
      end
    end
  endfunction

  // Planes of a block, plane 0 first, bin 0 at bit 0
  function automatic logic [BLOCK_BITS-1:0] block_planes(input logic [BLOCK_BITS-1:0] counts);
    block_planes = '0;
    for (int plane = 0; plane < 16; plane++) begin
      for (int bin = 0; bin < BLOCK_BINS; bin++) begin
        block_planes[plane*BLOCK_BINS + bin] = counts[16*bin + plane];
      end
    end
  endfunction

  // Reset synchronizers

  logic [1:0] core_release;
  logic [1:0] apb_release;
  logic       core_rst_n;
  logic       apb_rst_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_release <= '0;
    end else begin
      core_release <= {core_release[0], 1'b1};
    end
  end

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      apb_release <= '0;
    end else begin
      apb_release <= {apb_release[0], 1'b1};
    end
  end

  assign core_rst_n = test_mode ? rst_n : core_release[1];
  assign apb_rst_n = test_mode ? presetn : apb_release[1];

  // Core cycle count and zero-fill

  longint unsigned core_cycle;
  logic            ready;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_cycle <= 0;
    end else begin
      core_cycle <= core_cycle + 1;
    end
  end

  assign ready = core_cycle >= FILL_CYCLES;

  // Frame controller

  logic [1:0]  sync_stage;
  logic        frame_open;
  logic        acc_bank;
  logic        drain_busy;
  logic        drain_bank;
  logic        drain_raw;
  logic [31:0] drain_frame;
  logic        drain_start;
  logic [31:0] open_frame;
  logic [31:0] frame_count;
  logic [31:0] drain_count;
  logic [15:0] overrun_count;
  logic        cfg_enable;
  logic        cfg_raw;
  logic        set_done;
  logic        sync_handled;
  logic        sync_refused;
  logic        sync_swaps;
  logic        sync_opens;

  assign sync_handled = sync_stage[1] && ready;

  // Decide a frame sync in cycle d
  always_comb begin
    sync_refused = 1'b0;
    sync_swaps = 1'b0;
    sync_opens = 1'b0;
    if (sync_handled) begin
      if (drain_busy) begin
        sync_refused = 1'b1;
      end else if (frame_open) begin
        sync_swaps = 1'b1;
        sync_opens = cfg_enable;
      end else begin
        sync_opens = cfg_enable;
      end
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sync_stage <= '0;
      frame_open <= 1'b0;
      acc_bank <= 1'b0;
      drain_busy <= 1'b0;
      drain_bank <= 1'b0;
      drain_raw <= 1'b0;
      drain_frame <= '0;
      drain_start <= 1'b0;
      open_frame <= '0;
      frame_count <= '0;
      drain_count <= '0;
      overrun_count <= '0;
    end else begin
      sync_stage <= {sync_stage[0], frame_sync};
      drain_start <= sync_swaps;

      // End of a set
      if (set_done) begin
        drain_busy <= 1'b0;
        drain_count <= drain_count + 1;
      end

      // Refused frame sync
      if (sync_refused) begin
        overrun_count <= overrun_count + 1;
      end

      // Swap and drain
      if (sync_swaps) begin
        acc_bank <= !acc_bank;
        drain_bank <= acc_bank;
        drain_raw <= cfg_raw;
        drain_frame <= open_frame;
        drain_busy <= 1'b1;
        frame_open <= 1'b0;
      end

      // Open a frame
      if (sync_opens) begin
        frame_open <= 1'b1;
        open_frame <= frame_count;
        frame_count <= frame_count + 1;
      end
    end
  end

  // Lanes: intake, accumulator, banks, compressor, stream FIFO

  logic [3:0]  lane_transfer_valid;
  logic [33:0] lane_transfer_word [4];
  logic [3:0]  transfer_return;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane

    // Intake: port register and two transport registers
    logic [2:0] event_valid;
    logic [1:0] event_zone [3];
    logic [7:0] event_bin [3];

    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        event_valid <= '0;
        for (int stage = 0; stage < 3; stage++) begin
          event_zone[stage] <= '0;
          event_bin[stage] <= '0;
        end
      end else begin
        event_valid <= {event_valid[1:0], ev_valid[lane]};
        event_zone[0] <= ev_zone[2*lane +: 2];
        event_bin[0] <= ev_bin[8*lane +: 8];
        for (int stage = 1; stage < 3; stage++) begin
          event_zone[stage] <= event_zone[stage-1];
          event_bin[stage] <= event_bin[stage-1];
        end
      end
    end

    // Banks 0 and 1
    logic [31:0] bank [2][512];
    logic        clear_valid;
    logic [8:0]  clear_address;
    logic        event_counts;
    logic [8:0]  event_address;

    assign event_counts = event_valid[2] && frame_open;
    assign event_address = {event_zone[2], event_bin[2][7:1]};

    // Zero-fill, count events and clear drained words
    always_ff @(posedge clk) begin
      if (core_rst_n) begin
        if (core_cycle < FILL_CYCLES) begin
          bank[0][core_cycle[8:0]] <= '0;
          bank[1][core_cycle[8:0]] <= '0;
        end

        if (event_counts) begin
          logic [31:0] word;
          logic [15:0] half;
          word = bank[acc_bank][event_address];
          half = event_bin[2][0] ? word[31:16] : word[15:0];
          if (half != 16'hFFFF) begin
            half = half + 1;
          end
          if (event_bin[2][0]) begin
            word[31:16] = half;
          end else begin
            word[15:0] = half;
          end
          bank[acc_bank][event_address] <= word;
        end

        if (clear_valid) begin
          bank[drain_bank][clear_address] <= '0;
          if (event_counts && acc_bank == drain_bank) begin
            $error("hdma_model: lane %0d clears the accumulating bank", lane);
          end
        end
      end
    end

    // Compressor state
    logic            read_active;
    logic [7:0]      read_block;
    logic [4:0]      read_word;
    longint unsigned read_from;
    logic [2:0]      slot_busy;
    logic [7:0]      slot_block [3];
    longint unsigned slot_loaded_from [3];
    logic [BLOCK_BITS-1:0] slot_bins [3];
    logic            code_active;
    logic [7:0]      code_block;
    logic [1:0]      code_phase;
    logic [5:0]      unit_index;
    logic            tag_alone;
    logic [4:0]      run_count;
    logic [6:0]      packer_count;
    logic [63:0]     packer_bits;
    logic [2:0]      code_zone;
    logic            header_due;
    logic [33:0]     fifo_word [FIFO_DEPTH];
    logic [3:0]      fifo_read;
    logic [3:0]      fifo_write;
    logic [4:0]      fifo_count;
    logic [2:0]      transfer_credit;
    logic            transfer_valid;
    logic [33:0]     transfer_word;

    assign lane_transfer_valid[lane] = transfer_valid;
    assign lane_transfer_word[lane] = transfer_word;

    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        read_active <= 1'b0;
        read_block <= '0;
        read_word <= '0;
        read_from <= 0;
        clear_valid <= 1'b0;
        clear_address <= '0;
        slot_busy <= '0;
        for (int slot = 0; slot < 3; slot++) begin
          slot_block[slot] <= '0;
          slot_loaded_from[slot] <= 0;
          slot_bins[slot] <= '0;
        end
        code_active <= 1'b0;
        code_block <= '0;
        code_phase <= PHASE_BLOCK;
        unit_index <= '0;
        tag_alone <= 1'b0;
        run_count <= '0;
        packer_count <= '0;
        packer_bits <= '0;
        code_zone <= '0;
        header_due <= 1'b0;
        for (int entry = 0; entry < FIFO_DEPTH; entry++) begin
          fifo_word[entry] <= '0;
        end
        fifo_read <= '0;
        fifo_write <= '0;
        fifo_count <= '0;
        transfer_credit <= 3'(TRANSFER_CREDITS);
        transfer_valid <= 1'b0;
        transfer_word <= '0;
      end else begin : compress
        logic [1:0]  read_slot;
        logic [1:0]  code_slot;
        logic [8:0]  address;
        logic [BLOCK_BITS-1:0] counts;
        logic [BLOCK_BITS-1:0] planes;
        int unsigned width;
        int unsigned groups;
        int unsigned units;
        int unsigned group;
        int unsigned group_size;
        logic        alone;
        logic        step;
        logic        free_slot;
        logic        next_block;
        logic        flush;
        logic [63:0] unit_bits;
        int unsigned unit_size;
        logic [63:0] window;
        int unsigned total;
        logic        emitted;
        logic [31:0] word;
        logic        remaining;
        logic [4:0]  runs;
        logic [6:0]  held;
        logic [63:0] held_bits;
        logic [1:0]  phase;
        logic [7:0]  block;
        logic [2:0]  zone;
        logic [4:0]  pushes;
        logic [3:0]  write_pointer;
        logic [3:0]  available;
        logic        send;

        // Start a drain at d+1, first read at d+4
        if (drain_start) begin
          read_active <= 1'b1;
          read_block <= '0;
          read_word <= '0;
          read_from <= core_cycle + 3;
          code_active <= 1'b1;
          code_block <= '0;
          code_phase <= PHASE_BLOCK;
          unit_index <= '0;
          run_count <= '0;
          packer_count <= '0;
          packer_bits <= '0;
          code_zone <= '0;
          header_due <= 1'b1;
          if (read_active || code_active || slot_busy != 0 || fifo_count != 0) begin
            $error("hdma_model: lane %0d starts a drain while busy", lane);
          end
        end

        // Read one word of the drained bank
        clear_valid <= 1'b0;
        read_slot = 2'(read_block % 3);
        if (read_active && !drain_start) begin
          if (read_word != 0 || (core_cycle >= read_from && !slot_busy[read_slot])) begin
            address = 9'(read_block * WORDS_PER_BLOCK + read_word);
            clear_valid <= 1'b1;
            clear_address <= address;
            slot_bins[read_slot][32*read_word +: 32] <= bank[drain_bank][address];
            if (read_word == 0) begin
              slot_busy[read_slot] <= 1'b1;
              slot_block[read_slot] <= read_block;
              slot_loaded_from[read_slot] <= 64'hFFFF_FFFF_FFFF_FFFF;
            end
            if (read_word == 5'(WORDS_PER_BLOCK - 1)) begin
              slot_loaded_from[read_slot] <= core_cycle + 3;
              read_word <= '0;
              read_block <= read_block + 1;
              if (read_block == 8'(BLOCKS_PER_LANE - 1)) begin
                read_active <= 1'b0;
              end
            end else begin
              read_word <= read_word + 1;
            end
          end
        end

        // Coder step
        code_slot = 2'(code_block % 3);
        step = code_active && !drain_start && fifo_count <= FIFO_STEP_LIMIT;
        if (code_phase != PHASE_ZONE_END) begin
          step = step && slot_busy[code_slot] && slot_block[code_slot] == code_block && core_cycle >= slot_loaded_from[code_slot];
        end
        pushes = '0;
        write_pointer = fifo_write;
        if (step) begin
          counts = slot_bins[code_slot];
          width = drain_raw ? 16 : block_width(counts);
          free_slot = 1'b0;
          next_block = 1'b0;
          flush = 1'b0;
          unit_bits = '0;
          unit_size = 0;
          runs = run_count;
          phase = code_phase;
          block = code_block;
          zone = code_zone;

          if (code_phase == PHASE_BLOCK && width == 0) begin
            // Empty block
            runs = runs + 1;
            if (runs == 15) begin
              unit_bits = 64'd31;
              unit_size = 5;
              runs = '0;
            end
            free_slot = 1'b1;
            next_block = 1'b1;
          end else if (code_phase == PHASE_BLOCK && runs != 0) begin
            // Run ahead of a coded block
            unit_bits = 64'(16 + runs);
            unit_size = 5;
            runs = '0;
            phase = PHASE_DATA;
            unit_index <= '0;
          end else if (code_phase != PHASE_ZONE_END) begin
            // Data unit
            alone = (unit_index == 0) ? (packer_count > 27) : tag_alone;
            groups = (width * BLOCK_BINS + 31) / 32;
            units = groups + (alone ? 1 : 0);
            planes = block_planes(counts);
            if (alone && unit_index == 0) begin
              unit_bits = 64'(width);
              unit_size = 5;
            end else begin
              group = alone ? unit_index - 1 : unit_index;
              group_size = width * BLOCK_BINS - 32 * group;
              if (group_size > 32) begin
                group_size = 32;
              end
              unit_bits = 64'(planes[32*group +: 32]);
              unit_size = group_size;
              if (!alone && unit_index == 0) begin
                unit_bits = (unit_bits << 5) | 64'(width);
                unit_size = unit_size + 5;
              end
            end
            tag_alone <= alone;
            if (unit_index == 6'(units - 1)) begin
              free_slot = 1'b1;
              next_block = 1'b1;
            end else begin
              phase = PHASE_DATA;
              unit_index <= unit_index + 1;
            end
          end else if (runs != 0) begin
            // Run at the end of the zone
            unit_bits = 64'(16 + runs);
            unit_size = 5;
            runs = '0;
          end else begin
            flush = 1'b1;
          end

          // Packer
          emitted = 1'b0;
          word = '0;
          if (flush) begin
            emitted = 1'b1;
            word = packer_bits[31:0];
            held = '0;
            held_bits = '0;
          end else begin
            total = packer_count + unit_size;
            if (total > 64) begin
              $error("hdma_model: lane %0d packer overflow", lane);
            end
            window = packer_bits | (unit_bits << packer_count);
            if (total >= 32) begin
              emitted = 1'b1;
              word = window[31:0];
              held_bits = window >> 32;
              held = 7'(total - 32);
            end else begin
              held_bits = window;
              held = 7'(total);
            end
          end

          // Next block or end of zone
          if (free_slot) begin
            slot_busy[code_slot] <= 1'b0;
          end
          if (next_block) begin
            block = block + 1;
            unit_index <= '0;
            if (32'(block) % BLOCKS_PER_ZONE == 0) begin
              phase = PHASE_ZONE_END;
            end else begin
              phase = PHASE_BLOCK;
            end
          end
          remaining = phase != PHASE_ZONE_END || runs != 0 || held != 0;

          // Header goes in with the first code word
          if (emitted) begin
            if (header_due) begin
              fifo_word[write_pointer] <= {1'b1, 1'b0, drain_frame[15:0], 9'b0, drain_raw, SIZE_CODE, 2'(lane), zone[1:0]};
              write_pointer = write_pointer + 1;
              pushes = pushes + 1;
            end
            fifo_word[write_pointer] <= {1'b0, !remaining, word};
            write_pointer = write_pointer + 1;
            pushes = pushes + 1;
          end
          header_due <= header_due && !emitted;

          // Zone done
          if (!remaining) begin
            zone = zone + 1;
            header_due <= 1'b1;
            phase = PHASE_BLOCK;
            if (zone == 4) begin
              code_active <= 1'b0;
            end
          end

          run_count <= runs;
          packer_count <= held;
          packer_bits <= held_bits;
          code_phase <= phase;
          code_block <= block;
          code_zone <= zone;
        end
        fifo_write <= write_pointer;

        // Transfer sender
        available = 4'(transfer_credit) + 4'(transfer_return[lane]);
        send = fifo_count != 0 && available != 0;
        if (send) begin
          transfer_word <= fifo_word[fifo_read];
          fifo_read <= fifo_read + 1;
          available = available - 1;
        end
        transfer_valid <= send;
        transfer_credit <= 3'(available);
        if (available > TRANSFER_CREDITS) begin
          $error("hdma_model: lane %0d transfer credits above %0d", lane, TRANSFER_CREDITS);
        end
        fifo_count <= fifo_count + pushes - (send ? 1 : 0);
        if (fifo_count + pushes > FIFO_DEPTH) begin
          $error("hdma_model: lane %0d stream FIFO overflow", lane);
        end
      end
    end

  end

  // Scheduler: prefetch buffers, credits, link registers

  logic        credit_port;
  logic [3:0]  credits;
  logic [1:0]  turn;
  logic        under_way;
  logic        first_word_sent;
  logic [4:0]  set_packets;
  logic        set_last_eop;
  logic [33:0] prefetch_word [4][PREFETCH_DEPTH];
  logic [2:0]  prefetch_count [4];
  logic [4:0]  credits_available;
  logic [33:0] turn_head;
  logic        grant;
  logic        credit_dropped;
  logic        credit_error_set;

  assign credits_available = 5'(credits) + 5'(credit_port);
  assign turn_head = prefetch_word[turn][0];

  // Grant rule
  always_comb begin
    grant = credits_available != 0 && prefetch_count[turn] != 0 && (under_way || turn_head[WORD_FIRST]);
    credit_dropped = credit_port && credits == 4'(LINK_CREDITS) && !grant;
    credit_error_set = credit_dropped && first_word_sent;
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      credit_port <= 1'b0;
      credits <= 4'(LINK_CREDITS);
      turn <= '0;
      under_way <= 1'b0;
      first_word_sent <= 1'b0;
      set_packets <= '0;
      set_last_eop <= 1'b0;
      set_done <= 1'b0;
      for (int lane = 0; lane < 4; lane++) begin
        for (int entry = 0; entry < PREFETCH_DEPTH; entry++) begin
          prefetch_word[lane][entry] <= '0;
        end
        prefetch_count[lane] <= '0;
      end
      transfer_return <= '0;
      link_data <= '0;
      link_valid <= 1'b0;
      link_sop <= 1'b0;
      link_eop <= 1'b0;
    end else begin : schedule
      logic [33:0] queue [PREFETCH_DEPTH];
      int unsigned count;

      credit_port <= link_credit;

      // Link registers
      if (grant) begin
        link_data <= turn_head[31:0];
        link_valid <= 1'b1;
        link_sop <= turn_head[WORD_FIRST];
        link_eop <= turn_head[WORD_LAST];
        credits <= 4'(credits_available - 1);
        first_word_sent <= 1'b1;
        under_way <= !turn_head[WORD_LAST];
      end else begin
        link_data <= '0;
        link_valid <= 1'b0;
        link_sop <= 1'b0;
        link_eop <= 1'b0;
        credits <= (credits_available > LINK_CREDITS) ? 4'(LINK_CREDITS) : 4'(credits_available);
      end

      // Next lane after an end of packet
      set_last_eop <= 1'b0;
      if (grant && turn_head[WORD_LAST]) begin
        turn <= turn + 1;
        if (set_packets == 15) begin
          set_packets <= '0;
          set_last_eop <= 1'b1;
        end else begin
          set_packets <= set_packets + 1;
        end
      end
      set_done <= set_last_eop;

      // Prefetch buffers and transfer credit returns
      for (int lane = 0; lane < 4; lane++) begin
        for (int entry = 0; entry < PREFETCH_DEPTH; entry++) begin
          queue[entry] = prefetch_word[lane][entry];
        end
        count = prefetch_count[lane];
        if (grant && turn == 2'(lane)) begin
          for (int entry = 0; entry < PREFETCH_DEPTH - 1; entry++) begin
            queue[entry] = queue[entry+1];
          end
          count = count - 1;
        end
        if (lane_transfer_valid[lane]) begin
          if (count == PREFETCH_DEPTH) begin
            $error("hdma_model: prefetch buffer %0d overflow", lane);
          end else begin
            queue[count] = lane_transfer_word[lane];
            count = count + 1;
          end
        end
        for (int entry = 0; entry < PREFETCH_DEPTH; entry++) begin
          prefetch_word[lane][entry] <= queue[entry];
        end
        prefetch_count[lane] <= 3'(count);
        transfer_return[lane] <= grant && turn == 2'(lane);
      end
    end
  end

  // Core side of the crossings, STATUS and snapshot

  logic [3:0]  cfg_bus = '0;
  logic        cfg_req;
  logic [1:0]  cfg_req_sync;
  logic        cfg_ack;
  logic [2:0]  cfg_ack_sync;
  logic        snap_req;
  logic [1:0]  snap_req_sync;
  logic        snap_ack;
  logic [2:0]  snap_ack_sync;
  logic [1:0]  core_reset_sync;
  logic [1:0]  apb_reset_sync;
  logic        status_overrun;
  logic        status_credit_error;
  logic [4:0]  status;
  logic [4:0]  snapshot_status;
  logic [31:0] snapshot_frame_count;
  logic [31:0] snapshot_drain_count;
  logic [15:0] snapshot_overrun_count;

  assign status = {drain_busy, frame_open, ready, status_credit_error, status_overrun};

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      apb_reset_sync <= '0;
      cfg_req_sync <= '0;
      cfg_ack <= 1'b0;
      snap_req_sync <= '0;
      snap_ack <= 1'b0;
      cfg_enable <= 1'b0;
      cfg_raw <= 1'b0;
      status_overrun <= 1'b0;
      status_credit_error <= 1'b0;
    end else begin : core_registers
      logic clear_overrun;
      logic clear_credit_error;

      clear_overrun = 1'b0;
      clear_credit_error = 1'b0;
      apb_reset_sync <= {apb_reset_sync[0], apb_rst_n};

      // Hold the handshakes while the APB side is in reset
      if (!apb_reset_sync[1]) begin
        cfg_req_sync <= '0;
        cfg_ack <= 1'b0;
        snap_req_sync <= '0;
        snap_ack <= 1'b0;
      end else begin
        cfg_req_sync <= {cfg_req_sync[0], cfg_req};
        snap_req_sync <= {snap_req_sync[0], snap_req};

        // Configuration transfer
        if (cfg_req_sync[1] != cfg_ack) begin
          cfg_enable <= cfg_bus[0];
          cfg_raw <= cfg_bus[1];
          clear_overrun = cfg_bus[2];
          clear_credit_error = cfg_bus[3];
          cfg_ack <= cfg_req_sync[1];
        end

        // Snapshot
        if (snap_req_sync[1] != snap_ack) begin
          snap_ack <= snap_req_sync[1];
        end
      end

      // Sticky bits, a set wins over a clear
      status_overrun <= (status_overrun && !clear_overrun) || sync_refused;
      status_credit_error <= (status_credit_error && !clear_credit_error) || credit_error_set;
    end
  end

  // Load the snapshot on its handshake alone
  // It has no reset, so a core reset leaves the last snapshot for a read that
  // completes before the APB side sees the reset.
  always_ff @(posedge clk) begin
    if (core_rst_n && apb_reset_sync[1] && snap_req_sync[1] != snap_ack) begin
      snapshot_status <= status;
      snapshot_frame_count <= frame_count;
      snapshot_drain_count <= drain_count;
      snapshot_overrun_count <= overrun_count;
    end
  end

  // APB registers and handshakes

  typedef enum logic [1:0] {
    APB_IDLE,
    APB_WAIT,
    APB_DONE
  } apb_state_t;

  apb_state_t  apb_state;
  logic [1:0]  mode;
  logic        cfg_pending;
  logic [1:0]  clear_pending;
  logic [5:0]  read_register;
  logic        core_up;
  logic        cfg_start;

  assign core_up = core_reset_sync[1];
  assign cfg_start = apb_rst_n && cfg_pending && core_up && cfg_ack_sync[2] == cfg_req;

  // Held configuration, changed only by a transfer
  always_ff @(posedge pclk) begin
    if (cfg_start) begin
      cfg_bus <= {clear_pending, mode};
    end
  end

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_state <= APB_IDLE;
      mode <= '0;
      cfg_req <= 1'b0;
      cfg_pending <= 1'b1;
      clear_pending <= '0;
      cfg_ack_sync <= '0;
      snap_req <= 1'b0;
      snap_ack_sync <= '0;
      core_reset_sync <= '0;
      read_register <= '0;
      apb_ready <= 1'b0;
      apb_slverr <= 1'b0;
      apb_rdata <= '0;
    end else begin : apb_registers
      logic [5:0] offset;
      logic       core_register;
      logic       pending;
      logic [1:0] clears;

      core_reset_sync <= {core_reset_sync[0], core_rst_n};
      apb_ready <= 1'b0;
      apb_slverr <= 1'b0;
      apb_rdata <= '0;
      pending = cfg_pending;
      clears = clear_pending;

      // Configuration transfer
      if (cfg_start) begin
        cfg_req <= !cfg_req;
        pending = 1'b0;
        clears = '0;
      end

      // APB transfer
      offset = apb_addr[7:2];
      core_register = offset == REG_STATUS || offset == REG_FRAME_COUNT || offset == REG_DRAIN_COUNT || offset == REG_OVERRUN_COUNT;
      case (apb_state)
        APB_IDLE: begin
          if (apb_sel) begin
            apb_state <= APB_DONE;
            apb_ready <= 1'b1;
            if (offset == REG_MODE) begin
              if (apb_write) begin
                mode <= apb_wdata[1:0];
                pending = 1'b1;
              end else begin
                apb_rdata <= {30'b0, mode};
              end
            end else if (offset == REG_INFO) begin
              if (!apb_write) begin
                apb_rdata <= 32'(BLOCK_BINS);
              end
            end else if (core_register) begin
              if (!core_up) begin
                apb_slverr <= 1'b1;
              end else if (apb_write) begin
                if (offset == REG_STATUS) begin
                  clears = clears | apb_wdata[1:0];
                  pending = 1'b1;
                end
              end else begin
                snap_req <= !snap_req;
                read_register <= offset;
                apb_state <= APB_WAIT;
                apb_ready <= 1'b0;
              end
            end else begin
              apb_slverr <= 1'b1;
            end
          end
        end
        APB_WAIT: begin
          if (!core_up) begin
            apb_state <= APB_DONE;
            apb_ready <= 1'b1;
            apb_slverr <= 1'b1;
          end else if (snap_ack_sync[2] == snap_req) begin
            apb_state <= APB_DONE;
            apb_ready <= 1'b1;
            case (read_register)
              REG_STATUS: apb_rdata <= {27'b0, snapshot_status};
              REG_FRAME_COUNT: apb_rdata <= snapshot_frame_count;
              REG_DRAIN_COUNT: apb_rdata <= snapshot_drain_count;
              default: apb_rdata <= {16'b0, snapshot_overrun_count};
            endcase
          end
        end
        default: begin
          apb_state <= APB_IDLE;
        end
      endcase

      // Hold the handshakes while the core is in reset
      if (!core_up) begin
        cfg_req <= 1'b0;
        snap_req <= 1'b0;
        cfg_ack_sync <= '0;
        snap_ack_sync <= '0;
        pending = 1'b1;
      end else begin
        cfg_ack_sync <= {cfg_ack_sync[1:0], cfg_ack};
        snap_ack_sync <= {snap_ack_sync[1:0], snap_ack};
      end

      cfg_pending <= pending;
      clear_pending <= clears;
    end
  end

  // Measurements for testbenches

  logic            credit_held;
  logic            credit_held_previous;
  logic            link_packet_open;
  logic            set_active;
  logic            set_first_sop_seen;
  longint unsigned set_sync_cycle;
  int unsigned     set_drain_run;
  int unsigned     set_idle_run;
  int unsigned     drain_cycles_last;
  int unsigned     drain_latency_last;
  int unsigned     first_sop_latency_last;
  int unsigned     idle_in_packet_last;
  int unsigned     idle_in_packet_cycles;
  int unsigned     idle_in_packet_starved;
  int unsigned     sets_measured;
  int unsigned     words_on_link;

  assign credit_held = credits_available != 0;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      credit_held_previous <= 1'b0;
      link_packet_open <= 1'b0;
      set_active <= 1'b0;
      set_first_sop_seen <= 1'b0;
      set_sync_cycle <= 0;
      set_drain_run <= 0;
      set_idle_run <= 0;
      drain_cycles_last <= 0;
      drain_latency_last <= 0;
      first_sop_latency_last <= 0;
      idle_in_packet_last <= 0;
      idle_in_packet_cycles <= 0;
      idle_in_packet_starved <= 0;
      sets_measured <= 0;
      words_on_link <= 0;
    end else begin
      credit_held_previous <= credit_held;

      // Idle link cycles inside a packet, with or without a credit in the grant cycle
      if (link_valid) begin
        words_on_link <= words_on_link + 1;
        link_packet_open <= !link_eop;
      end else if (link_packet_open) begin
        if (credit_held_previous) begin
          idle_in_packet_cycles <= idle_in_packet_cycles + 1;
        end else begin
          idle_in_packet_starved <= idle_in_packet_starved + 1;
        end
      end

      // Drain cycles: cycles f+1 to e with a credit available, f the frame sync, e the last end of packet
      if (sync_swaps) begin
        set_active <= 1'b1;
        set_first_sop_seen <= 1'b0;
        set_sync_cycle <= core_cycle - 2;
        set_drain_run <= 32'(credit_held_previous) + 32'(credit_held);
        set_idle_run <= 0;
      end else if (set_active) begin
        set_drain_run <= set_drain_run + 32'(credit_held);
        if (!link_valid && link_packet_open && credit_held_previous) begin
          set_idle_run <= set_idle_run + 1;
        end
        if (link_sop && !set_first_sop_seen) begin
          set_first_sop_seen <= 1'b1;
          first_sop_latency_last <= 32'(core_cycle - set_sync_cycle);
        end
        if (set_last_eop) begin
          set_active <= 1'b0;
          drain_cycles_last <= set_drain_run + 32'(credit_held);
          drain_latency_last <= 32'(core_cycle - set_sync_cycle);
          idle_in_packet_last <= set_idle_run;
          sets_measured <= sets_measured + 1;
        end
      end
    end
  end

endmodule
