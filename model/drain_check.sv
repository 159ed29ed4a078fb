// Drain bound and code format check

module drain_check #(
  parameter int BLOCK_BINS = 16
);

  localparam int BLOCKS_PER_ZONE = 256 / BLOCK_BINS;
  localparam logic [1:0] SIZE_CODE = (BLOCK_BINS == 8) ? 2'd0 : (BLOCK_BINS == 16) ? 2'd1 : 2'd2;
  localparam int CASES = 7;
  localparam int MAX_FRAMES = CASES + 1;
  localparam int MAX_SEGMENTS = 8192;
  localparam int MAX_PACKET = 160;
  localparam int FRAME_CYCLES = 2600;
  localparam int CLK_HALF = 4167;
  localparam int PCLK_HALF = 10000;
  localparam int PCLK_OFFSET = 3100;

  localparam logic [7:0] ADDR_MODE = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h04;
  localparam logic [7:0] ADDR_FRAME_COUNT = 8'h08;
  localparam logic [7:0] ADDR_DRAIN_COUNT = 8'h0C;
  localparam logic [7:0] ADDR_INFO = 8'h14;

  // Ports of the model
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [3:0]  ev_valid = '0;
  logic [7:0]  ev_zone = '0;
  logic [31:0] ev_bin = '0;
  logic        frame_sync = 1'b0;
  logic [31:0] link_data;
  logic        link_valid;
  logic        link_sop;
  logic        link_eop;
  logic        link_credit = 1'b0;
  logic        pclk = 1'b0;
  logic        presetn = 1'b0;
  logic [7:0]  apb_addr = '0;
  logic        apb_sel = 1'b0;
  logic        apb_enable = 1'b0;
  logic        apb_write = 1'b0;
  logic [31:0] apb_wdata = '0;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  hdma_model #(
    .BLOCK_BINS(BLOCK_BINS)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .ev_valid(ev_valid),
    .ev_zone(ev_zone),
    .ev_bin(ev_bin),
    .frame_sync(frame_sync),
    .link_data(link_data),
    .link_valid(link_valid),
    .link_sop(link_sop),
    .link_eop(link_eop),
    .link_credit(link_credit),
    .pclk(pclk),
    .presetn(presetn),
    .apb_addr(apb_addr),
    .apb_sel(apb_sel),
    .apb_enable(apb_enable),
    .apb_write(apb_write),
    .apb_wdata(apb_wdata),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks
  always #CLK_HALF clk = !clk;

  initial begin
    #PCLK_OFFSET;
    forever #PCLK_HALF pclk = !pclk;
  end

  // Run settings
  int unsigned drain_bound = 2200;
  int unsigned random_state = 32'h1234_5678;
  int          passed = 0;
  int          failed = 0;

  function automatic int unsigned next_random();
    random_state = random_state * 32'd1664525 + 32'd1013904223;
    return random_state >> 8;
  endfunction

  function automatic int unsigned pick(input int unsigned limit);
    return next_random() % limit;
  endfunction

  // Event plans, one per lane, as segments of events on one {zone, bin}
  logic [9:0]  plan [4][MAX_SEGMENTS];
  int unsigned plan_repeat [4][MAX_SEGMENTS];
  int unsigned plan_length [4];
  int unsigned plan_events [4];
  int unsigned plan_position [4];
  int unsigned plan_left [4];
  bit          plan_armed = 1'b0;
  bit          plan_playing = 1'b0;
  bit          noise_enable = 1'b0;

  // Expected histograms by frame, before saturation
  int unsigned expected [MAX_FRAMES][16][256];

  // Decoded histograms of the set under way
  int unsigned decoded [16][256];
  bit          zone_seen [16];
  int          set_errors = 0;
  int          tags_late = 0;

  // Driver and link state
  longint unsigned cycle = 0;
  bit          sync_requested = 1'b0;
  longint unsigned sync_cycle = 0;
  int          current_frame = -1;
  int          frames_opened = 0;
  bit          boundary_noise = 1'b0;
  longint unsigned boundary_until = 0;
  bit          mode_enable = 1'b0;
  bit          mode_raw = 1'b0;
  int unsigned valid_total = 0;
  int unsigned credit_total_lagged = 0;
  bit          credit_previous = 1'b0;
  logic [31:0] credit_shift = '0;
  int unsigned credit_delay = 2;
  int          credits_held = 8;
  int          held_previous = 8;
  int          credit_mismatches = 0;
  int          link_errors = 0;
  bit          in_packet = 1'b0;
  logic [31:0] packet [MAX_PACKET];
  int unsigned packet_length = 0;
  int unsigned set_packets = 0;
  int          set_frame = -1;
  bit          set_raw = 1'b0;
  bit          set_active = 1'b0;
  longint unsigned set_sync_cycle = 0;
  int unsigned set_drain_cycles = 0;
  int unsigned set_idle_cycles = 0;
  int unsigned set_first_sop = 0;
  bit          set_first_sop_seen = 1'b0;
  int          sets_done = 0;
  int unsigned result_drain_cycles = 0;
  int unsigned result_latency = 0;
  int unsigned result_idle_cycles = 0;
  int unsigned result_first_sop = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Decode one packet into the set histograms
  task automatic decode_packet();
    int unsigned header;
    int unsigned zone;
    int unsigned expected_zone;
    int unsigned position;
    int unsigned available;
    int unsigned block;
    int unsigned tag;
    int unsigned width;
    int unsigned counts [32];
    int unsigned merged;
    bit          short_run;
    int unsigned words_needed;

    header = packet[0];
    zone = header[3:0];
    expected_zone = 4 * (set_packets % 4) + set_packets / 4;
    if (zone != expected_zone) begin
      $display("  error: packet %0d carries zone %0d, expected %0d", set_packets, zone, expected_zone);
      set_errors++;
    end
    if (header[5:4] != SIZE_CODE || header[6] != set_raw || header[15:7] != 0) begin
      $display("  error: zone %0d header %08h has wrong size, RAW or zero field", zone, header);
      set_errors++;
    end
    if (header[31:16] != set_frame[15:0]) begin
      $display("  error: zone %0d header frame %0d, expected %0d", zone, header[31:16], set_frame);
      set_errors++;
    end
    if (zone_seen[zone]) begin
      $display("  error: zone %0d sent twice in one set", zone);
      set_errors++;
    end
    zone_seen[zone] = 1'b1;

    position = 0;
    available = 32 * (packet_length - 1);
    block = 0;
    short_run = 1'b0;
    while (block < BLOCKS_PER_ZONE) begin
      if (position + 5 > available) begin
        $display("  error: zone %0d code ends inside block %0d", zone, block);
        set_errors++;
        break;
      end
      tag = 0;
      for (int bit_index = 0; bit_index < 5; bit_index++) begin
        tag = tag | (packet[1 + (position + bit_index) / 32][(position + bit_index) % 32] << bit_index);
      end
      position = position + 5;
      if (tag == 0) begin
        $display("  error: zone %0d block %0d has tag 0", zone, block);
        set_errors++;
        break;
      end else if (tag <= 16) begin
        width = tag;
        short_run = 1'b0;
        if ((position - 5) % 32 > 27) begin
          tags_late++;
        end
        if (set_raw && width != 16) begin
          $display("  error: zone %0d block %0d width %0d in RAW mode", zone, block, width);
          set_errors++;
        end
        if (position + width * BLOCK_BINS > available) begin
          $display("  error: zone %0d code ends inside the planes of block %0d", zone, block);
          set_errors++;
          break;
        end
        for (int bin = 0; bin < BLOCK_BINS; bin++) begin
          counts[bin] = 0;
        end
        for (int plane = 0; plane < width; plane++) begin
          for (int bin = 0; bin < BLOCK_BINS; bin++) begin
            counts[bin] = counts[bin] | (packet[1 + position / 32][position % 32] << plane);
            position = position + 1;
          end
        end
        merged = 0;
        for (int bin = 0; bin < BLOCK_BINS; bin++) begin
          merged = merged | counts[bin];
          decoded[zone][block * BLOCK_BINS + bin] = counts[bin];
        end
        if (!set_raw && (merged >> (width - 1)) != 1) begin
          $display("  error: zone %0d block %0d tag %0d does not match its largest bin %0d", zone, block, width, merged);
          set_errors++;
        end
        block = block + 1;
      end else begin
        if (set_raw) begin
          $display("  error: zone %0d block %0d run tag in RAW mode", zone, block);
          set_errors++;
        end
        if (short_run) begin
          $display("  error: zone %0d block %0d run follows a short run", zone, block);
          set_errors++;
        end
        short_run = (tag - 16) < 15;
        for (int run = 0; run < tag - 16; run++) begin
          if (block < BLOCKS_PER_ZONE) begin
            for (int bin = 0; bin < BLOCK_BINS; bin++) begin
              decoded[zone][block * BLOCK_BINS + bin] = 0;
            end
          end
          block = block + 1;
        end
        if (block > BLOCKS_PER_ZONE) begin
          $display("  error: zone %0d run passes the end of the zone", zone);
          set_errors++;
        end
      end
    end

    words_needed = (position + 31) / 32;
    if (packet_length - 1 != words_needed) begin
      $display("  error: zone %0d has %0d code words, the code needs %0d", zone, packet_length - 1, words_needed);
      set_errors++;
    end else if (position % 32 != 0 && (packet[packet_length - 1] >> (position % 32)) != 0) begin
      $display("  error: zone %0d padding is not zero", zone);
      set_errors++;
    end
  endtask

  // Drive events, frame syncs and credits, watch the link
  always @(negedge clk) begin
    int count;
    int held;

    // Link word of this cycle
    if (!link_valid && (link_data != 0 || link_sop || link_eop)) begin
      $display("  error: cycle %0d link outputs not zero without link_valid", cycle);
      link_errors++;
    end
    if (link_valid) begin
      valid_total++;
      if (link_sop) begin
        if (in_packet) begin
          $display("  error: cycle %0d start of packet inside a packet", cycle);
          link_errors++;
        end
        in_packet = 1'b1;
        packet_length = 0;
        if (set_active && !set_first_sop_seen) begin
          set_first_sop_seen = 1'b1;
          set_first_sop = 32'(cycle - set_sync_cycle);
        end
      end else if (!in_packet) begin
        $display("  error: cycle %0d word outside a packet", cycle);
        link_errors++;
      end
      if (in_packet) begin
        if (packet_length < MAX_PACKET) begin
          packet[packet_length] = link_data;
          packet_length++;
        end else begin
          $display("  error: cycle %0d packet longer than %0d words", cycle, MAX_PACKET);
          link_errors++;
        end
      end
      if (link_eop && in_packet) begin
        in_packet = 1'b0;
        if (link_sop || packet_length < 2) begin
          $display("  error: cycle %0d packet without code words", cycle);
          link_errors++;
        end else begin
          decode_packet();
        end
        set_packets++;
      end
    end

    // Credit count of the model, and credits available with the one returned in this cycle
    count = 8 - int'(valid_total) + int'(credit_total_lagged);
    if (count < 0) begin
      $display("  error: cycle %0d word sent without a credit", cycle);
      link_errors++;
    end
    if (count != int'(dut.credits)) begin
      credit_mismatches++;
    end
    credit_total_lagged = credit_total_lagged + credit_previous;
    held = 8 - int'(valid_total) + int'(credit_total_lagged);
    held_previous = credits_held;
    credits_held = held;

    // Drain cycles of the set under way
    if (set_active) begin
      if (held > 0) begin
        set_drain_cycles++;
      end
      if (in_packet && !link_valid && held_previous > 0) begin
        set_idle_cycles++;
      end
      if (set_packets == 16) begin
        set_active = 1'b0;
        result_drain_cycles = set_drain_cycles;
        result_latency = 32'(cycle - set_sync_cycle);
        result_idle_cycles = set_idle_cycles;
        result_first_sop = set_first_sop;
        sets_done++;
      end
    end

    // Return each credit a fixed number of cycles after its word
    link_credit = credit_shift[credit_delay - 1];
    credit_previous = link_credit;
    credit_shift = {credit_shift[30:0], link_valid};

    // Frame sync
    frame_sync = 1'b0;
    if (sync_requested) begin
      sync_requested = 1'b0;
      frame_sync = 1'b1;
      sync_cycle = cycle;
      boundary_until = cycle + 2;
      if (current_frame >= 0) begin
        set_frame = current_frame;
        set_raw = mode_raw;
        set_active = 1'b1;
        set_sync_cycle = cycle;
        set_drain_cycles = 0;
        set_idle_cycles = 0;
        set_first_sop_seen = 1'b0;
        set_packets = 0;
        set_errors = 0;
        for (int zone = 0; zone < 16; zone++) begin
          zone_seen[zone] = 1'b0;
          for (int bin = 0; bin < 256; bin++) begin
            decoded[zone][bin] = 0;
          end
        end
      end
      if (mode_enable) begin
        current_frame = frames_opened;
        frames_opened++;
      end else begin
        current_frame = -1;
      end
      if (plan_armed) begin
        plan_armed = 1'b0;
        plan_playing = 1'b1;
      end
    end

    // Events, counted in the frame open from this cycle
    ev_valid = '0;
    ev_zone = '0;
    ev_bin = '0;
    for (int lane = 0; lane < 4; lane++) begin
      logic [9:0] event_code;
      bit         drive;
      drive = 1'b0;
      if (plan_playing && plan_position[lane] < plan_length[lane]) begin
        event_code = plan[lane][plan_position[lane]];
        if (plan_left[lane] == 0) begin
          plan_left[lane] = plan_repeat[lane][plan_position[lane]];
        end
        plan_left[lane]--;
        if (plan_left[lane] == 0) begin
          plan_position[lane]++;
        end
        drive = 1'b1;
      end else if (noise_enable || boundary_noise) begin
        event_code = 10'(pick(1024));
        drive = pick(2) == 1;
      end
      if (drive) begin
        ev_valid[lane] = 1'b1;
        ev_zone[2*lane +: 2] = event_code[9:8];
        ev_bin[8*lane +: 8] = event_code[7:0];
        if (current_frame >= 0) begin
          expected[current_frame][4*lane + event_code[9:8]][event_code[7:0]]++;
        end
      end
    end
    if (boundary_noise && !sync_requested && boundary_until != 0 && cycle >= boundary_until) begin
      boundary_noise = 1'b0;
      boundary_until = 0;
    end
    if (plan_playing && plan_position[0] >= plan_length[0] && plan_position[1] >= plan_length[1]
        && plan_position[2] >= plan_length[2] && plan_position[3] >= plan_length[3]) begin
      plan_playing = 1'b0;
    end
  end

  // APB transfer, latency in pclk cycles from the start cycle
  task automatic apb_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error, output int latency);
    @(negedge pclk);
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = data;
    latency = 0;
    @(negedge pclk);
    apb_enable = 1'b1;
    latency = 1;
    while (!apb_ready) begin
      @(negedge pclk);
      latency++;
      if (latency > 100) begin
        $display("  error: APB transfer to %02h never completes", address);
        failed++;
        $finish;
      end
    end
    read_data = apb_rdata;
    error = apb_slverr;
    @(negedge pclk);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
  endtask

  task automatic apb_write_register(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    bit          error;
    int          latency;
    apb_access(1'b1, address, data, read_data, error, latency);
    if (error || latency != 1) begin
      $display("  error: write to %02h gave error %0d after %0d cycles", address, error, latency);
      failed++;
    end
  endtask

  task automatic apb_read_register(input logic [7:0] address, output logic [31:0] data, output int latency);
    bit error;
    apb_access(1'b0, address, 32'b0, data, error, latency);
    if (error) begin
      $display("  error: read of %02h gave an error", address);
      failed++;
    end
  endtask

  // Plans for the cases
  task automatic plan_clear();
    for (int lane = 0; lane < 4; lane++) begin
      plan_length[lane] = 0;
      plan_events[lane] = 0;
      plan_position[lane] = 0;
      plan_left[lane] = 0;
    end
  endtask

  task automatic plan_segment(input int unsigned lane, input int unsigned zone, input int unsigned bin, input int unsigned count);
    if (count == 0) begin
      return;
    end
    if (plan_length[lane] == MAX_SEGMENTS) begin
      $display("  error: plan of lane %0d is full", lane);
      failed++;
      return;
    end
    plan[lane][plan_length[lane]] = {2'(zone), 8'(bin)};
    plan_repeat[lane][plan_length[lane]] = count;
    plan_length[lane]++;
    plan_events[lane] = plan_events[lane] + count;
  endtask

  // Single events that a shuffle can spread out
  task automatic plan_add(input int unsigned lane, input int unsigned zone, input int unsigned bin, input int unsigned count);
    for (int unsigned index = 0; index < count; index++) begin
      plan_segment(lane, zone, bin, 1);
    end
  endtask

  // Shuffle a lane plan so that events of one bin spread out
  task automatic plan_shuffle(input int unsigned lane);
    for (int unsigned index = plan_length[lane]; index > 1; index--) begin
      int unsigned other;
      logic [9:0]  swap;
      int unsigned swap_repeat;
      other = pick(index);
      swap = plan[lane][index - 1];
      swap_repeat = plan_repeat[lane][index - 1];
      plan[lane][index - 1] = plan[lane][other];
      plan_repeat[lane][index - 1] = plan_repeat[lane][other];
      plan[lane][other] = swap;
      plan_repeat[lane][other] = swap_repeat;
    end
  endtask

  // RAW data: random events, with runs on one bin and on both bins of a word
  task automatic plan_random(input int unsigned events);
    for (int lane = 0; lane < 4; lane++) begin
      while (plan_events[lane] < events) begin
        int unsigned zone;
        int unsigned bin;
        zone = pick(4);
        bin = pick(256);
        case (pick(4))
          0: plan_add(lane, zone, bin, 1 + pick(4));
          1: begin
            plan_add(lane, zone, bin & 8'hFE, 1);
            plan_add(lane, zone, bin | 8'h01, 1);
          end
          default: plan_add(lane, zone, bin, 1);
        endcase
      end
    end
  endtask

  // Mixed zones: empty blocks, long runs, sparse, full and peaked blocks
  task automatic plan_mixed(input int unsigned budget);
    for (int lane = 0; lane < 4; lane++) begin
      for (int zone = 0; zone < 4; zone++) begin
        for (int block = 0; block < BLOCKS_PER_ZONE; block++) begin
          int unsigned kind;
          int unsigned base;
          base = block * BLOCK_BINS;
          kind = pick(10);
          if (zone == 3 && block < BLOCKS_PER_ZONE - 1) begin
            kind = 0;
          end
          if (zone == 2 && block >= BLOCKS_PER_ZONE / 2) begin
            kind = 0;
          end
          if (plan_events[lane] > budget) begin
            kind = 0;
          end
          case (kind)
            0, 1, 2, 3: begin
            end
            4: plan_add(lane, zone, base + pick(BLOCK_BINS), 1);
            5: begin
              for (int bin = 0; bin < BLOCK_BINS; bin++) begin
                plan_add(lane, zone, base + bin, 1);
              end
            end
            6, 7: begin
              for (int bin = 0; bin < BLOCK_BINS; bin++) begin
                plan_add(lane, zone, base + bin, pick(4));
              end
            end
            default: begin
              int unsigned width;
              width = 2 + pick(7);
              plan_segment(lane, zone, base + pick(BLOCK_BINS), (1 << (width - 1)) + pick(1 << (width - 1)));
              plan_add(lane, zone, base + pick(BLOCK_BINS), pick(8));
            end
          endcase
        end
      end
      plan_shuffle(lane);
    end
  endtask

  // Wide zones: full-width and saturated blocks between empty ones
  task automatic plan_wide();
    plan_segment(0, 0, 5, 66000);
    plan_segment(0, 1, 0, 30);
    plan_segment(1, 0, 0, 32768);
    plan_segment(1, 0, 3 * BLOCK_BINS - 1, 32767);
    plan_segment(1, 2, 255, 1);
    plan_segment(2, 3, BLOCK_BINS, 65535);
    plan_segment(2, 1, 17, 200);
    plan_segment(3, 0, 0, 50000);
    plan_segment(3, 3, 255, 16000);
  endtask

  // Full-width blocks, one bin at 32768 or more, between empty blocks
  task automatic plan_full();
    for (int lane = 0; lane < 4; lane++) begin
      for (int zone = 0; zone < 4; zone++) begin
        for (int block = 0; block < BLOCKS_PER_ZONE; block++) begin
          int unsigned base;
          base = block * BLOCK_BINS;
          if ((block + zone + lane) % 4 != 1 && !(zone == 1 && lane == 2 && block < BLOCKS_PER_ZONE / 2)) begin
            plan_segment(lane, zone, base + pick(BLOCK_BINS), 32768 + pick(1000));
            for (int bin = 0; bin < BLOCK_BINS; bin++) begin
              plan_segment(lane, zone, base + bin, pick(4) == 0 ? pick(2000) : pick(3));
            end
          end
        end
      end
    end
  endtask

  task automatic request_sync();
    boundary_noise = 1'b1;
    repeat (2) @(posedge clk);
    sync_requested = 1'b1;
    while (sync_requested) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_cycles(input longint unsigned last_cycle);
    while (cycle < last_cycle) begin
      @(posedge clk);
    end
  endtask

  // Check one drained set against the events sent
  task automatic check_set(input string name, input int frame);
    int          errors;
    int          mismatches;
    int          latency;
    logic [31:0] data;

    // Let the set end settle in the model
    @(negedge clk);
    errors = set_errors + link_errors;
    mismatches = 0;
    for (int zone = 0; zone < 16; zone++) begin
      if (!zone_seen[zone]) begin
        $display("  error: zone %0d missing", zone);
        errors++;
      end
      for (int bin = 0; bin < 256; bin++) begin
        int unsigned want;
        want = expected[frame][zone][bin] > 65535 ? 65535 : expected[frame][zone][bin];
        if (decoded[zone][bin] != want) begin
          if (mismatches < 5) begin
            $display("  error: zone %0d bin %0d decoded %0d, sent %0d", zone, bin, decoded[zone][bin], want);
          end
          mismatches++;
        end
      end
    end
    errors = errors + mismatches;

    // Bound and model figures
    if (result_drain_cycles > drain_bound) begin
      $display("  error: drain takes %0d cycles, bound %0d", result_drain_cycles, drain_bound);
      errors++;
    end
    if (result_drain_cycles != dut.drain_cycles_last || result_first_sop != dut.first_sop_latency_last
        || result_idle_cycles != dut.idle_in_packet_last) begin
      $display("  error: model measures %0d drain, %0d first sop, %0d idle", dut.drain_cycles_last,
               dut.first_sop_latency_last, dut.idle_in_packet_last);
      errors++;
    end
    if (credit_mismatches != 0) begin
      $display("  error: credits held differ from the port count in %0d cycles", credit_mismatches);
      errors++;
    end

    // Counters and status over APB
    apb_read_register(ADDR_DRAIN_COUNT, data, latency);
    if (data != sets_done) begin
      $display("  error: DRAIN_COUNT %0d after %0d sets", data, sets_done);
      errors++;
    end
    apb_read_register(ADDR_STATUS, data, latency);
    if (data[1:0] != 0 || data[4] != 0) begin
      $display("  error: STATUS %02h after the drain", data);
      errors++;
    end

    $display("case %-6s B=%0d frame %0d RAW %0d: drain %0d cycles (bound %0d, e-f %0d), first sop %0d, idle in packets %0d, tags at pointer 28-31 %0d, credit delay %0d, STATUS read ready after %0d pclk: %s",
             name, BLOCK_BINS, frame, set_raw, result_drain_cycles, drain_bound, result_latency,
             result_first_sop, result_idle_cycles, tags_late, credit_delay, latency, errors == 0 ? "pass" : "FAIL");
    if (errors == 0) begin
      passed++;
    end else begin
      failed++;
    end
    tags_late = 0;
    link_errors = 0;
    credit_mismatches = 0;
  endtask

  string       case_names [CASES] = '{"raw", "mixed", "wide", "full", "dense", "starve", "empty"};
  bit          case_raw [CASES] = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0};
  int unsigned case_credit_delay [CASES] = '{2, 2, 2, 2, 2, 12, 2};

  initial begin
    logic [31:0] data;
    int          latency;
    longint unsigned frame_start;

    void'($value$plusargs("drain_bound=%d", drain_bound));
    for (int frame = 0; frame < MAX_FRAMES; frame++) begin
      for (int zone = 0; zone < 16; zone++) begin
        for (int bin = 0; bin < 256; bin++) begin
          expected[frame][zone][bin] = 0;
        end
      end
    end
    plan_clear();
    $display("drain check at BLOCK_BINS %0d, bound %0d cycles", BLOCK_BINS, drain_bound);

    // Reset and zero-fill
    repeat (6) @(negedge pclk);
    rst_n = 1'b1;
    presetn = 1'b1;
    noise_enable = 1'b1;
    apb_read_register(ADDR_INFO, data, latency);
    if (data != BLOCK_BINS) begin
      $display("  error: INFO reads %0d", data);
      failed++;
    end
    do begin
      apb_read_register(ADDR_STATUS, data, latency);
    end while (!data[2] && cycle < 2000);
    $display("ready at cycle %0d, STATUS read ready after %0d pclk", cycle, latency);

    // First frame
    apb_write_register(ADDR_MODE, 32'h1);
    mode_enable = 1'b1;
    repeat (20) @(negedge pclk);
    plan_random(FRAME_CYCLES - 200);
    plan_armed = 1'b1;
    noise_enable = 1'b0;
    request_sync();

    for (int index = 0; index < CASES; index++) begin
      frame_start = sync_cycle;

      // Mode for the drain of this frame
      apb_write_register(ADDR_MODE, {30'b0, case_raw[index], index < CASES - 1 ? 1'b1 : 1'b0});
      mode_raw = case_raw[index];
      mode_enable = index < CASES - 1;

      // Drain of the previous frame
      if (index > 0) begin
        while (sets_done < index && cycle < frame_start + 20000) begin
          @(posedge clk);
        end
        if (sets_done < index) begin
          $display("  error: set of frame %0d never ends", index - 1);
          failed++;
          break;
        end
        check_set(case_names[index - 1], index - 1);
      end

      // Credit return delay for the drain of this frame, set while the link is quiet
      while (credits_held != 8) begin
        @(posedge clk);
      end
      credit_delay = case_credit_delay[index];

      // Plan for the next frame
      while (plan_playing) begin
        @(posedge clk);
      end
      if (index < CASES - 1) begin
        plan_clear();
        case (index + 1)
          1: plan_mixed(FRAME_CYCLES - 300);
          2: plan_wide();
          3: plan_full();
          4, 5: plan_random(FRAME_CYCLES - 100);
          default: begin
          end
        endcase
      end
      wait_cycles(frame_start + FRAME_CYCLES);
      plan_armed = index < CASES - 1;
      request_sync();
    end

    // Last drain, no frame open after it
    while (sets_done < CASES && cycle < sync_cycle + 20000) begin
      @(posedge clk);
    end
    if (sets_done < CASES) begin
      $display("  error: last set never ends");
      failed++;
    end else begin
      check_set(case_names[CASES - 1], CASES - 1);
    end
    apb_read_register(ADDR_FRAME_COUNT, data, latency);
    if (data != CASES) begin
      $display("  error: FRAME_COUNT %0d, expected %0d", data, CASES);
      failed++;
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "drain check failed");
    end
    $finish;
  end

endmodule
