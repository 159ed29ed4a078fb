// Queluz-HDMA top-level testbench
`timescale 1ns/1ps

module hdma_tb;
  import hdma_tb_pkg::*;

  localparam int NEVER = 32'h3fff_ffff;
  localparam int HISTORY = 256;

  localparam logic [7:0] ADDR_MODE = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h04;
  localparam logic [7:0] ADDR_FRAME_COUNT = 8'h08;
  localparam logic [7:0] ADDR_DRAIN_COUNT = 8'h0c;
  localparam logic [7:0] ADDR_OVERRUN_COUNT = 8'h10;
  localparam logic [7:0] ADDR_INFO = 8'h14;

  localparam int EVENTS_OFF = 0;
  localparam int EVENTS_RANDOM = 1;
  localparam int EVENTS_QUEUE = 2;
  localparam int EVENTS_FORWARD = 3;

  localparam int CREDITS_DELAY = 0;
  localparam int CREDITS_RANDOM = 1;
  localparam int CREDITS_HOLD = 2;

  // Ports
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic [3:0] ev_valid = '0;
  logic [7:0] ev_zone = '0;
  logic [31:0] ev_bin = '0;
  logic frame_sync = 1'b0;
  logic link_credit = 1'b0;
  logic [7:0] apb_addr = '0;
  logic apb_sel = 1'b0;
  logic apb_enable = 1'b0;
  logic apb_write = 1'b0;
  logic [31:0] apb_wdata = '0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;

  wire [31:0] link_data;
  wire link_valid;
  wire link_sop;
  wire link_eop;
  wire [31:0] apb_rdata;
  wire apb_ready;
  wire apb_slverr;
  wire [7:0] scan_out;

  wire [31:0] model_link_data;
  wire model_link_valid;
  wire model_link_sop;
  wire model_link_eop;
  wire [31:0] model_apb_rdata;
  wire model_apb_ready;
  wire model_apb_slverr;
  wire [7:0] model_scan_out;

  hdma dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .ev_valid   (ev_valid),
    .ev_zone    (ev_zone),
    .ev_bin     (ev_bin),
    .frame_sync (frame_sync),
    .link_data  (link_data),
    .link_valid (link_valid),
    .link_sop   (link_sop),
    .link_eop   (link_eop),
    .link_credit(link_credit),
    .pclk       (pclk),
    .presetn    (presetn),
    .apb_addr   (apb_addr),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_wdata  (apb_wdata),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  hdma_model model (
    .clk        (clk),
    .rst_n      (rst_n),
    .ev_valid   (ev_valid),
    .ev_zone    (ev_zone),
    .ev_bin     (ev_bin),
    .frame_sync (frame_sync),
    .link_data  (model_link_data),
    .link_valid (model_link_valid),
    .link_sop   (model_link_sop),
    .link_eop   (model_link_eop),
    .link_credit(link_credit),
    .pclk       (pclk),
    .presetn    (presetn),
    .apb_addr   (apb_addr),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_wdata  (apb_wdata),
    .apb_rdata  (model_apb_rdata),
    .apb_ready  (model_apb_ready),
    .apb_slverr (model_apb_slverr),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (model_scan_out)
  );

  // Run options
  string test_name = "workload";
  int unsigned seed = 1;
  real period_ns = 8.333;
  real pclk_phase_ns = 3.217;
  bit compare_enabled = 1'b1;
  bit compare_on = 1'b0;
  bit apb_log = 1'b0;
  int watchdog_cycles = 400000;

  // Assert both resets before the first clock edge, with an edge that reaches every register
  initial begin
    #0.5;
    rst_n = 1'b0;
    presetn = 1'b0;
  end

  // Clocks
  initial begin
    if ($value$plusargs("test=%s", test_name)) begin end
    if ($value$plusargs("seed=%d", seed)) begin end
    if ($value$plusargs("compare=%d", compare_enabled)) begin end
    if ($value$plusargs("apb_log=%d", apb_log)) begin end
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.333;
    pclk_phase_ns = 1.0 + real'(seed % 97) * 0.1913;
  end

  always begin
    #(period_ns / 2.0) clk = 1'b1;
    #(period_ns / 2.0) clk = 1'b0;
  end

  initial begin
    #(pclk_phase_ns);
    forever #(10.0) pclk = ~pclk;
  end

  // Draw random numbers from the bench's own generator, so that a run repeats on every simulator
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    if (limit <= 1) return 0;
    return int'(random32() % limit);
  endfunction

  // Report a failure and stop
  function automatic void fail(input string message);
    $display("BENCH FAIL: test %s cycle %0d time %0.3f ns: %s", test_name, cycle, $realtime, message);
    $fatal(1, "bench failure");
  endfunction

  // Find edges of both clocks, in picoseconds from time 0
  function automatic bit near_clock_edge(input real time_ns);
    longint time_ps = longint'(time_ns * 1000.0);
    longint clk_half_ps = longint'(period_ns * 500.0 + 0.5);
    longint pclk_start_ps = longint'(pclk_phase_ns * 1000.0 + 0.5);
    longint clk_offset = time_ps % clk_half_ps;
    longint pclk_offset = (time_ps - pclk_start_ps) % 10000;
    if (clk_offset < 60 || clk_offset > clk_half_ps - 60) return 1'b1;
    if (pclk_offset < 0) pclk_offset += 10000;
    if (pclk_offset < 60 || pclk_offset > 9940) return 1'b1;
    return 1'b0;
  endfunction

  task automatic step_off_edges();
    while (near_clock_edge($realtime)) #0.137;
  endtask

  // Cycle count and the core's reset
  int cycle = 0;
  int pcycle = 0;
  int core_zero = NEVER;
  bit rst_n_sampled = 1'b0;
  bit core_reset_seen = 1'b0;
  event cycle_begin;
  event pcycle_begin;

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (rst_n && !rst_n_sampled) core_zero = cycle + 1;
    rst_n_sampled = rst_n;
    if (cycle > watchdog_cycles) fail($sformatf("watchdog: the run passed %0d cycles", watchdog_cycles));
    -> cycle_begin;
  end

  always @(negedge rst_n) begin
    core_zero = NEVER;
    core_reset_seen = 1'b1;
  end

  always @(posedge pclk) begin
    pcycle = pcycle + 1;
    -> pcycle_begin;
  end

  // Stimulus state
  int event_mode = EVENTS_OFF;
  logic [10:0] lane_queue [LANES][$];
  logic [10:0] forward_last [LANES][2];
  int forward_idle_percent = 0;
  bit sync_request = 1'b0;
  int credit_mode = CREDITS_DELAY;
  int credit_delay = 2;
  int credit_percent = 50;
  bit extra_credit_request = 1'b0;
  bit early_credit_request = 1'b0;
  int early_credits = 0;
  int owed_words [$];

  // Inputs of the last four cycles
  logic [3:0] past_valid [4];
  logic [7:0] past_zone [4];
  logic [31:0] past_bin [4];
  bit past_sync [4];
  bit past_credit [4];

  // Frame controller as the bench sees it
  bit frame_open = 1'b0;
  bit frame_unknown = 1'b0;
  int open_frame = 0;
  int open_slot = 0;
  int frame_count = 0;
  int drain_count = 0;
  int overrun_count = 0;
  bit drain_busy = 1'b0;
  int drain_end_link_cycle = NEVER;
  int info_bins = 0;

  int unsigned expected [4][ZONES][BINS];
  int unsigned limbo [ZONES][BINS];
  int slot_frame [4];
  int slot_open_cycle [4];
  longint events_sent = 0;
  int same_bin_next = 0;
  int same_word_next = 0;
  int same_word_after_one = 0;
  longint events_counted = 0;

  // Configuration copy, settled and in flight
  logic [1:0] mode_register = 2'b00;
  logic [1:0] copy_settled = 2'b00;
  logic [1:0] copy_pending_value [$];
  real copy_pending_earliest [$];
  real copy_pending_deadline [$];

  // Sticky bits and their clears
  bit sticky [2];
  bit sticky_unknown [2];
  bit clear_pending [2];
  bit set_during_clear [2];
  real clear_deadline [2];

  // Drained set under way
  bit set_pending = 1'b0;
  int set_frame = 0;
  int set_slot = 0;
  bit [1:0] set_raw_allowed = 2'b00;
  int set_sync_cycle = 0;
  int set_zero_credit_start = 0;
  int set_packets = 0;
  bit set_raw = 1'b0;
  int set_idle = 0;
  int set_words = 0;
  int set_open_cycles = 0;
  longint set_decoded = 0;
  int measure_sync_cycle = NEVER;
  int measure_end_cycle = NEVER;
  int measure_zero_start = 0;
  bit measure_raw = 1'b0;
  int measure_frame = 0;
  int measure_idle = 0;
  int measure_words = 0;
  int sets_done = 0;
  int raw_sets_done = 0;
  int max_raw_drain = 0;
  bit report_drain_figure = 1'b0;
  longint decoded_total = 0;
  longint open_cycles_total = 0;
  int idle_total = 0;

  // Packet under way
  bit in_packet = 1'b0;
  logic [31:0] packet_header = '0;
  logic [31:0] packet_words [$];
  int packet_zone = 0;
  int pointer_seen [33];

  // Credits held by the block
  int credits = 8;
  bit first_word_seen = 1'b0;
  int zero_credit_cycles = 0;
  int zero_credit_history [HISTORY];
  int credits_dropped = 0;
  int returns_in_full_grant = 0;
  int first_sop_after_sync = NEVER;

  // Core values per cycle for snapshot checks
  logic [31:0] status_history [HISTORY];
  logic [31:0] status_unknown_history [HISTORY];
  int frame_count_history [HISTORY];
  bit frame_count_unknown_history [HISTORY];
  int drain_count_history [HISTORY];
  int overrun_count_history [HISTORY];

  function automatic int slot_of(input int frame);
    return frame % 4;
  endfunction

  // Reset the bench's view of the core
  function automatic void core_reset_view();
    if (set_pending && set_packets > 0)
      $display("[%0d] core reset drops the set of frame %0d after %0d packets", cycle, set_frame, set_packets);
    frame_open = 1'b0;
    frame_unknown = 1'b0;
    frame_count = 0;
    drain_count = 0;
    overrun_count = 0;
    drain_busy = 1'b0;
    drain_end_link_cycle = NEVER;
    set_pending = 1'b0;
    set_packets = 0;
    measure_sync_cycle = NEVER;
    measure_end_cycle = NEVER;
    in_packet = 1'b0;
    packet_words = {};
    credits = 8;
    first_word_seen = 1'b0;
    first_sop_after_sync = NEVER;
    for (int i = 0; i < 2; i++) begin
      sticky[i] = 1'b0;
      sticky_unknown[i] = 1'b0;
      clear_pending[i] = 1'b0;
    end
    for (int i = 0; i < 4; i++) begin
      past_valid[i] = '0;
      past_sync[i] = 1'b0;
      past_credit[i] = 1'b0;
    end
    copy_settled = mode_register;
    copy_pending_value = {};
    copy_pending_earliest = {};
    copy_pending_deadline = {};
  endfunction

  // List values the configuration copy can hold now
  function automatic void copy_candidates(output bit enable_allowed[2], output bit [1:0] raw_allowed);
    enable_allowed[0] = 1'b0;
    enable_allowed[1] = 1'b0;
    raw_allowed = 2'b00;
    enable_allowed[copy_settled[0]] = 1'b1;
    raw_allowed[copy_settled[1]] = 1'b1;
    foreach (copy_pending_value[i])
      if (copy_pending_earliest[i] <= $realtime) begin
        enable_allowed[copy_pending_value[i][0]] = 1'b1;
        raw_allowed[copy_pending_value[i][1]] = 1'b1;
      end
  endfunction

  function automatic void settle_copy();
    while (copy_pending_value.size() > 0 && copy_pending_deadline[0] <= $realtime) begin
      copy_settled = copy_pending_value.pop_front();
      void'(copy_pending_earliest.pop_front());
      void'(copy_pending_deadline.pop_front());
    end
  endfunction

  // Set a sticky bit as the core does
  function automatic void set_sticky(input int index);
    if (clear_pending[index]) set_during_clear[index] = 1'b1;
    sticky[index] = 1'b1;
    sticky_unknown[index] = 1'b0;
  endfunction

  function automatic void settle_clears();
    for (int i = 0; i < 2; i++)
      if (clear_pending[i] && clear_deadline[i] <= $realtime) begin
        clear_pending[i] = 1'b0;
        if (set_during_clear[i]) begin
          sticky_unknown[i] = 1'b1;
        end else begin
          sticky[i] = 1'b0;
          sticky_unknown[i] = 1'b0;
        end
      end
  endfunction

  // Open a frame in the bench's view
  function automatic void open_new_frame(input int n);
    open_frame = frame_count;
    open_slot = slot_of(open_frame);
    frame_count++;
    frame_open = 1'b1;
    slot_frame[open_slot] = open_frame;
    slot_open_cycle[open_slot] = n;
    for (int z = 0; z < ZONES; z++)
      for (int b = 0; b < BINS; b++) expected[open_slot][z][b] = 0;
  endfunction

  // Handle the frame sync of cycle n - 3
  function automatic void handle_frame_sync(input int n);
    int handled = n - 1;
    bit enable_allowed[2];
    bit [1:0] raw_allowed;
    bit enable;

    if (handled < core_zero + 512) return;
    if (drain_busy) begin
      set_sticky(0);
      overrun_count++;
      $display("[%0d] frame sync of cycle %0d refused, drain busy", n, n - 3);
      return;
    end

    copy_candidates(enable_allowed, raw_allowed);
    if (frame_unknown) fail("frame sync while the bench cannot tell whether a frame is open");
    if (enable_allowed[0] && enable_allowed[1]) begin
      frame_unknown = 1'b1;
      for (int z = 0; z < ZONES; z++)
        for (int b = 0; b < BINS; b++) limbo[z][b] = 0;
      $display("[%0d] frame sync raced an ENABLE change; the state is read back later", n);
    end
    enable = enable_allowed[1];

    if (frame_open) begin
      set_pending = 1'b1;
      set_frame = open_frame;
      set_slot = open_slot;
      set_raw_allowed = raw_allowed;
      set_sync_cycle = n - 3;
      set_packets = 0;
      set_idle = 0;
      set_words = 0;
      set_decoded = 0;
      set_open_cycles = n - slot_open_cycle[open_slot];
      set_zero_credit_start = zero_credit_history[(n - 3) % HISTORY];
      drain_busy = 1'b1;
      drain_end_link_cycle = NEVER;
      first_sop_after_sync = NEVER;
      frame_open = 1'b0;
      $display("[%0d] frame %0d closed after %0d cycles, drain starts (RAW %s)", n, set_frame, set_open_cycles,
               (raw_allowed == 2'b11) ? "either way" : raw_allowed[1] ? "set" : "clear");
    end
    if (frame_unknown) begin
      frame_open = 1'b0;
    end else if (enable) begin
      open_new_frame(n);
      $display("[%0d] frame %0d opens", n, open_frame);
    end
  endfunction

  // Count the events of cycle n - 3 in the frame open in cycle n
  function automatic void count_events(input int n);
    int index = (n - 3) % 4;
    for (int lane = 0; lane < LANES; lane++) begin
      if (!past_valid[index][lane]) continue;
      begin
        int zone = 4 * lane + int'(past_zone[index][2 * lane +: 2]);
        int bin = int'(past_bin[index][8 * lane +: 8]);
        if (frame_unknown) begin
          if (limbo[zone][bin] != 65535) limbo[zone][bin]++;
        end else if (frame_open) begin
          if (expected[open_slot][zone][bin] != 65535) expected[open_slot][zone][bin]++;
          events_counted++;
        end
      end
    end
  endfunction

  // Compare one decoded zone with the expected histogram
  function automatic void check_zone(input int zone, input bit raw, input int block_bins);
    int unsigned decoded [BINS];
    int unsigned wanted [BINS];
    logic [31:0] code [$];
    logic [31:0] canonical [$];
    int pointers [$];
    int widths [$];
    string message;
    int mismatches = 0;

    for (int i = 1; i < packet_words.size(); i++) code.push_back(packet_words[i]);
    message = decode_zone(block_bins, raw, code, decoded);
    if (message != "") fail($sformatf("frame %0d zone %0d: %s", set_frame, zone, message));

    for (int b = 0; b < BINS; b++) begin
      wanted[b] = expected[set_slot][zone][b];
      set_decoded += longint'(decoded[b]);
      if (decoded[b] != wanted[b]) begin
        if (mismatches < 8)
          $display("  frame %0d zone %0d bin %0d: received %0d, sent %0d", set_frame, zone, b, decoded[b], wanted[b]);
        mismatches++;
      end
    end
    if (mismatches != 0) fail($sformatf("frame %0d zone %0d: %0d bins differ from the events sent", set_frame, zone, mismatches));

    encode_zone(block_bins, raw, wanted, canonical, pointers, widths);
    if (canonical.size() != code.size())
      fail($sformatf("frame %0d zone %0d: %0d code words, the block code gives %0d", set_frame, zone, code.size(), canonical.size()));
    foreach (canonical[i])
      if (canonical[i] !== code[i])
        fail($sformatf("frame %0d zone %0d: code word %0d is %08h, the block code gives %08h", set_frame, zone, i, code[i], canonical[i]));
    foreach (pointers[i]) pointer_seen[pointers[i]]++;
  endfunction

  // Check and decode the link word of cycle n
  function automatic void monitor_link(input int n);
    if (!link_valid) begin
      if (link_sop || link_eop || link_data != 0)
        fail($sformatf("link_sop %0d, link_eop %0d, link_data %08h without link_valid", link_sop, link_eop, link_data));
      if (in_packet) begin
        set_idle++;
        idle_total++;
      end
      return;
    end

    owed_words.push_back(n);
    if (link_sop) begin
      int zone = int'(link_data[3:0]);
      int size = int'(link_data[5:4]);
      bit raw = link_data[6];
      int block_bins = 8 << size;
      if (in_packet) fail("start of packet inside a packet");
      if (link_eop) fail("header with end of packet");
      if (!set_pending) fail($sformatf("packet header %08h while no drain is due", link_data));
      if (link_data[15:7] != 0) fail($sformatf("header %08h: bits 15:7 are not zero", link_data));
      if (size > 2) fail($sformatf("header %08h: block size code %0d", link_data, size));
      if (info_bins != 0 && block_bins != info_bins)
        fail($sformatf("header gives %0d bins per block, INFO gives %0d", block_bins, info_bins));
      if (int'(link_data[31:16]) != (set_frame & 32'hffff))
        fail($sformatf("header frame number %0d, expected %0d", link_data[31:16], set_frame & 32'hffff));
      if (zone != zone_in_turn(set_packets))
        fail($sformatf("packet of zone %0d, expected zone %0d", zone, zone_in_turn(set_packets)));
      if (set_packets == 0) begin
        if (!set_raw_allowed[raw]) fail($sformatf("set of frame %0d has RAW %0d against MODE", set_frame, raw));
        set_raw = raw;
        first_sop_after_sync = n;
      end else if (raw != set_raw) begin
        fail("RAW changes inside a frame set");
      end
      in_packet = 1'b1;
      packet_zone = zone;
      packet_header = link_data;
      packet_words = {link_data};
    end else begin
      if (!in_packet) fail($sformatf("word %08h outside a packet", link_data));
      packet_words.push_back(link_data);
      if (packet_words.size() > max_packet_words(8 << packet_header[5:4]))
        fail($sformatf("packet of zone %0d longer than %0d words", packet_zone, max_packet_words(8 << packet_header[5:4])));
    end
    set_words++;

    if (link_eop) begin
      check_zone(packet_zone, packet_header[6], 8 << packet_header[5:4]);
      in_packet = 1'b0;
      set_packets++;
      if (set_packets == ZONES) begin
        drain_end_link_cycle = n;
        set_pending = 1'b0;
        measure_sync_cycle = set_sync_cycle;
        measure_end_cycle = n;
        measure_zero_start = set_zero_credit_start;
        measure_raw = set_raw;
        measure_frame = set_frame;
        measure_idle = set_idle;
        measure_words = set_words;
        decoded_total += set_decoded;
        open_cycles_total += longint'(set_open_cycles);
      end
    end
  endfunction

  // Track the credits of grant cycle n - 1
  function automatic void track_credits(input int n);
    int grant_cycle = n - 1;
    bit granted = link_valid;
    bit returned = past_credit[(n - 2) % 4] && (n - 2 >= core_zero);
    int available = credits + returned;

    if (granted) begin
      if (available == 0) fail("word on the link without a credit");
      if (credits == 8 && returned) returns_in_full_grant++;
      credits = available - 1;
      first_word_seen = 1'b1;
    end else if (available > 8) begin
      credits = 8;
      credits_dropped++;
      if (first_word_seen) set_sticky(1);
    end else begin
      credits = available;
    end
    if (available == 0) zero_credit_cycles++;
    zero_credit_history[grant_cycle % HISTORY] = zero_credit_cycles;

    // Report a finished set
    if (grant_cycle == measure_end_cycle) begin
      int drain = (measure_end_cycle - measure_sync_cycle) - (zero_credit_cycles - measure_zero_start);
      sets_done++;
      $display("[%0d] set of frame %0d done: RAW %0d, %0d words, drain %0d cycles, %0d idle cycles inside packets",
               n, measure_frame, measure_raw, measure_words, drain, measure_idle);
      if (measure_raw) begin
        raw_sets_done++;
        if (credit_mode == CREDITS_DELAY && credit_delay == 2 && drain > max_raw_drain) max_raw_drain = drain;
      end
      measure_end_cycle = NEVER;
    end
  endfunction

  // Record STATUS and the counters of cycle n
  function automatic void record_core_values(input int n);
    int index = n % HISTORY;
    logic [31:0] status = '0;
    logic [31:0] unknown = '0;
    status[0] = sticky[0];
    status[1] = sticky[1];
    status[2] = (n >= core_zero + 512);
    status[3] = frame_open;
    status[4] = drain_busy;
    unknown[0] = clear_pending[0] || sticky_unknown[0];
    unknown[1] = clear_pending[1] || sticky_unknown[1];
    unknown[3] = frame_unknown;
    status_history[index] = status;
    status_unknown_history[index] = unknown;
    frame_count_history[index] = frame_count;
    frame_count_unknown_history[index] = frame_unknown;
    drain_count_history[index] = drain_count;
    overrun_count_history[index] = overrun_count;
  endfunction

  // Choose a lane event for the word patterns
  function automatic logic [10:0] forward_event(input int lane);
    logic [10:0] previous = forward_last[lane][0];
    logic [10:0] older = forward_last[lane][1];
    logic [10:0] chosen;
    int choice = random_below(100);
    if (!previous[10]) previous = {1'b1, 2'd1, 8'd10};
    if (!older[10]) older = previous;
    if (choice < forward_idle_percent) chosen = '0;
    else if (choice < 20) chosen = previous;
    else if (choice < 36) chosen = {previous[10:1], ~previous[0]};
    else if (choice < 52) chosen = {older[10:1], ~older[0]};
    else if (choice < 62) chosen = older;
    else if (choice < 72) chosen = {1'b1, previous[9:8] + 2'd1, previous[7:0]};
    else if (choice < 94) chosen = {1'b1, 2'(random_below(2)), 7'(random_below(3) + 5), 1'(random_below(2))};
    else chosen = {1'b1, 2'(random_below(4)), 8'(random_below(256))};
    forward_last[lane][1] = forward_last[lane][0];
    forward_last[lane][0] = chosen;
    return chosen;
  endfunction

  // Drive the inputs of cycle n
  function automatic void drive_inputs(input int n);
    logic [3:0] valid = '0;
    logic [7:0] zone = '0;
    logic [31:0] bin = '0;
    bit credit = 1'b0;
    int index = n % 4;

    for (int lane = 0; lane < LANES; lane++) begin
      logic [10:0] entry = '0;
      case (event_mode)
        EVENTS_RANDOM: entry = {1'b1, 2'(random_below(4)), 8'(random_below(256))};
        EVENTS_QUEUE: if (lane_queue[lane].size() > 0) entry = lane_queue[lane].pop_front();
        EVENTS_FORWARD: entry = forward_event(lane);
        default: entry = '0;
      endcase
      valid[lane] = entry[10];
      zone[2 * lane +: 2] = entry[9:8];
      bin[8 * lane +: 8] = entry[7:0];
      if (entry[10]) events_sent++;
    end

    // A credit returned early stands for the next word received
    if (early_credits > 0 && owed_words.size() > 0) begin
      void'(owed_words.pop_front());
      early_credits--;
    end
    if (extra_credit_request || early_credit_request) begin
      credit = 1'b1;
      if (early_credit_request) early_credits++;
      extra_credit_request = 1'b0;
      early_credit_request = 1'b0;
    end else if (owed_words.size() > 0) begin
      case (credit_mode)
        CREDITS_DELAY: credit = (owed_words[0] + credit_delay <= n);
        CREDITS_RANDOM: credit = (random_below(100) < credit_percent);
        default: credit = 1'b0;
      endcase
      if (credit) void'(owed_words.pop_front());
    end

    // Count hits on one word 1 and 2 cycles apart
    for (int lane = 0; lane < LANES; lane++) begin
      int last = (n + 3) % 4;
      int older = (n + 2) % 4;
      if (!valid[lane]) continue;
      if (past_valid[last][lane] && past_zone[last][2 * lane +: 2] == zone[2 * lane +: 2] &&
          past_bin[last][8 * lane + 1 +: 7] == bin[8 * lane + 1 +: 7]) begin
        if (past_bin[last][8 * lane] == bin[8 * lane]) same_bin_next++;
        else same_word_next++;
      end else if (past_valid[older][lane] && past_zone[older][2 * lane +: 2] == zone[2 * lane +: 2] &&
                   past_bin[older][8 * lane + 1 +: 7] == bin[8 * lane + 1 +: 7] &&
                   past_bin[older][8 * lane] != bin[8 * lane]) begin
        same_word_after_one++;
      end
    end

    ev_valid = valid;
    ev_zone = zone;
    ev_bin = bin;
    frame_sync = sync_request;
    sync_request = 1'b0;
    link_credit = credit;
    past_valid[index] = valid;
    past_zone[index] = zone;
    past_bin[index] = bin;
    past_sync[index] = frame_sync;
    past_credit[index] = credit;
  endfunction

  // Compare, monitor, score and drive in every clk cycle
  always @(negedge clk) begin
    int n;
    n = cycle;

    if (compare_on && compare_enabled) begin
      if (link_valid !== model_link_valid || link_sop !== model_link_sop || link_eop !== model_link_eop ||
          link_data !== model_link_data)
        fail($sformatf("link differs from the model: design valid %0b sop %0b eop %0b data %08h, model valid %0b sop %0b eop %0b data %08h",
                       link_valid, link_sop, link_eop, link_data,
                       model_link_valid, model_link_sop, model_link_eop, model_link_data));
    end

    if (core_reset_seen || !rst_n) begin
      core_reset_seen = 1'b0;
      core_reset_view();
      if (compare_on && (link_valid || link_sop || link_eop || link_data != 0))
        fail("link output is not idle during a core reset");
    end

    if (compare_on) begin
      settle_copy();
      settle_clears();
      monitor_link(n);
      track_credits(n);
      if (past_sync[(n - 3) % 4]) handle_frame_sync(n);
      if (drain_busy && drain_end_link_cycle == n - 2) begin
        drain_busy = 1'b0;
        drain_count++;
      end
      count_events(n);
      record_core_values(n);
    end

    drive_inputs(n);
  end

  // APB master
  typedef struct packed {
    logic write;
    logic [7:0] addr;
    logic [31:0] wdata;
  } apb_request_t;

  apb_request_t apb_requests [$];
  apb_request_t apb_current;
  int apb_issued = 0;
  int apb_completed = 0;
  bit apb_active = 1'b0;
  bit apb_access = 1'b0;
  int apb_start_pcycle = 0;
  int apb_start_cycle = 0;
  real apb_start_time = 0.0;
  logic [31:0] result_rdata [64];
  bit result_slverr [64];
  int result_latency [64];
  int result_start_cycle [64];
  int result_end_cycle [64];
  real result_start_time [64];
  real result_end_time [64];

  real presetn_fall_time = -1.0;
  real presetn_rise_time = -1.0;
  real rst_n_fall_time = -1.0;
  real rst_n_rise_time = -1.0;

  always @(negedge pclk) begin
    bit completes;

    if (compare_on && compare_enabled) begin
      if (apb_ready !== model_apb_ready || apb_slverr !== model_apb_slverr || apb_rdata !== model_apb_rdata)
        fail($sformatf("APB differs from the model: design ready %0b slverr %0b rdata %08h, model ready %0b slverr %0b rdata %08h",
                       apb_ready, apb_slverr, apb_rdata, model_apb_ready, model_apb_slverr, model_apb_rdata));
    end

    // Move a setup cycle into its access cycle
    if (apb_active && !apb_access) begin
      apb_access = 1'b1;
      apb_enable = 1'b1;
    end

    if (compare_on) begin
      if (!presetn && apb_ready) fail("apb_ready during an APB reset");
      if (apb_ready && !(apb_active && apb_access)) fail("apb_ready outside an access cycle");
      if (!apb_ready && (apb_slverr || apb_rdata != 0))
        fail($sformatf("apb_slverr %0b, apb_rdata %08h without apb_ready", apb_slverr, apb_rdata));
      if (apb_ready && apb_current.write && apb_rdata != 0) fail("apb_rdata not zero on a write");
      if (apb_active && pcycle - apb_start_pcycle > 400) fail("APB transfer never completed");
    end

    completes = apb_active && apb_access && apb_ready;
    if (completes) begin
      int slot;
      slot = apb_completed % 64;
      result_rdata[slot] = apb_rdata;
      result_slverr[slot] = apb_slverr;
      result_latency[slot] = pcycle - apb_start_pcycle;
      result_start_cycle[slot] = apb_start_cycle;
      result_end_cycle[slot] = cycle;
      result_start_time[slot] = apb_start_time;
      result_end_time[slot] = $realtime;
      note_register_write(apb_current, apb_slverr);
      if (apb_log)
        $display("[%0d] APB %s %02h data %08h slverr %0b after %0d pclk cycles", cycle, apb_current.write ? "write" : "read",
                 apb_current.addr, apb_current.write ? apb_current.wdata : apb_rdata, apb_slverr, pcycle - apb_start_pcycle);
      apb_completed++;
      apb_active = 1'b0;
      apb_access = 1'b0;
    end else if (!apb_active) begin
      if (apb_requests.size() > 0) begin
        apb_current = apb_requests.pop_front();
        apb_active = 1'b1;
        apb_access = 1'b0;
        apb_start_pcycle = pcycle;
        apb_start_cycle = cycle;
        apb_start_time = $realtime;
        apb_sel = 1'b1;
        apb_enable = 1'b0;
        apb_write = apb_current.write;
        apb_addr = apb_current.addr;
        apb_wdata = apb_current.wdata;
      end else begin
        apb_sel = 1'b0;
        apb_enable = 1'b0;
        apb_write = 1'b0;
        apb_addr = '0;
        apb_wdata = '0;
      end
    end
  end

  // Note register writes that reach the core
  function automatic void note_register_write(input apb_request_t request, input bit error);
    if (!request.write || error) return;
    if (request.addr[7:2] == 6'd0) begin
      mode_register = request.wdata[1:0];
      copy_pending_value.push_back(request.wdata[1:0]);
      copy_pending_earliest.push_back($realtime - 20.0);
      copy_pending_deadline.push_back($realtime + 16 * 20.0);
    end else if (request.addr[7:2] == 6'd1) begin
      for (int i = 0; i < 2; i++)
        if (request.wdata[i]) begin
          if (!clear_pending[i]) set_during_clear[i] = 1'b0;
          clear_pending[i] = 1'b1;
          clear_deadline[i] = $realtime + 16 * 20.0;
        end
    end
  endfunction

  always @(negedge presetn) begin
    presetn_fall_time = $realtime;
    mode_register = 2'b00;
    copy_pending_value.push_back(2'b00);
    copy_pending_earliest.push_back(1.0e12);
    copy_pending_deadline.push_back(1.0e12);
    for (int i = 0; i < 2; i++)
      if (clear_pending[i]) begin
        clear_pending[i] = 1'b0;
        sticky_unknown[i] = 1'b1;
      end
  end

  always @(posedge presetn) begin
    presetn_rise_time = $realtime;
    foreach (copy_pending_deadline[i])
      if (copy_pending_deadline[i] > 1.0e11) begin
        copy_pending_earliest[i] = $realtime;
        copy_pending_deadline[i] = $realtime + 16 * 20.0;
      end
  end

  always @(negedge rst_n) rst_n_fall_time = $realtime;
  always @(posedge rst_n) rst_n_rise_time = $realtime;

  // Queue APB requests from the tests
  function automatic int apb_post(input bit write, input logic [7:0] addr, input logic [31:0] wdata);
    apb_request_t request;
    request.write = write;
    request.addr = addr;
    request.wdata = wdata;
    apb_requests.push_back(request);
    apb_issued++;
    return apb_issued - 1;
  endfunction

  task automatic apb_wait(input int id);
    wait (apb_completed > id);
  endtask

  task automatic apb_write_register(input logic [7:0] addr, input logic [31:0] wdata, output bit slverr);
    int id = apb_post(1'b1, addr, wdata);
    apb_wait(id);
    slverr = result_slverr[id % 64];
  endtask

  task automatic apb_read_register(input logic [7:0] addr, output logic [31:0] rdata, output bit slverr, output int id);
    id = apb_post(1'b0, addr, 32'h0);
    apb_wait(id);
    rdata = result_rdata[id % 64];
    slverr = result_slverr[id % 64];
  endtask

  // Match a snapshot read against the core values over the cycles of its transfer
  function automatic bit snapshot_matches(input logic [7:0] addr, input logic [31:0] value, input int id);
    int first = result_start_cycle[id % 64] - 2;
    int last = result_end_cycle[id % 64];
    if (last - first >= HISTORY - 4) first = last - HISTORY + 4;
    for (int c = first; c <= last; c++) begin
      int index = c % HISTORY;
      case (addr[7:2])
        6'd1: if (((value ^ status_history[index]) & ~status_unknown_history[index]) == 0) return 1'b1;
        6'd2: if (frame_count_unknown_history[index] || value == 32'(frame_count_history[index])) return 1'b1;
        6'd3: if (value == 32'(drain_count_history[index])) return 1'b1;
        6'd4: if (value == 32'(overrun_count_history[index] & 16'hffff)) return 1'b1;
        default: return 1'b0;
      endcase
    end
    return 1'b0;
  endfunction

  function automatic string core_values_at(input int c);
    int index = c % HISTORY;
    return $sformatf("STATUS %02h (unknown %02h), FRAME_COUNT %0d, DRAIN_COUNT %0d, OVERRUN_COUNT %0d",
                     status_history[index], status_unknown_history[index], frame_count_history[index],
                     drain_count_history[index], overrun_count_history[index]);
  endfunction

  // A core register access may fail while the APB side sees the core in reset, which includes the
  // first pclk cycles after an APB reset because core_reset_sync restarts from 0
  function automatic bit error_allowed_for(input int id);
    real start = result_start_time[id % 64];
    real finish = result_end_time[id % 64];
    if (rst_n_fall_time >= 0.0 && rst_n_fall_time < finish && (rst_n_rise_time < rst_n_fall_time || rst_n_rise_time > start - 100.0))
      return 1'b1;
    if (presetn_rise_time >= 0.0 && finish - presetn_rise_time < 140.0 && finish > presetn_rise_time) return 1'b1;
    return 1'b0;
  endfunction

  // Read and check a core register
  task automatic check_core_register(input logic [7:0] addr, input bit error_allowed, output bit slverr);
    logic [31:0] value;
    int id;
    apb_read_register(addr, value, slverr, id);
    if (slverr) begin
      if (!error_allowed && !error_allowed_for(id)) fail($sformatf("read of %02h ends with apb_slverr", addr));
      return;
    end
    if (result_latency[id % 64] > 12)
      fail($sformatf("read of %02h took %0d pclk cycles", addr, result_latency[id % 64]));
    if (!snapshot_matches(addr, value, id))
      fail($sformatf("read of %02h gives %08h; bench values at the end: %s", addr, value, core_values_at(result_end_cycle[id % 64])));
  endtask

  task automatic check_core_registers();
    bit slverr;
    check_core_register(ADDR_STATUS, 1'b0, slverr);
    check_core_register(ADDR_FRAME_COUNT, 1'b0, slverr);
    check_core_register(ADDR_DRAIN_COUNT, 1'b0, slverr);
    check_core_register(ADDR_OVERRUN_COUNT, 1'b0, slverr);
  endtask

  task automatic check_mode(input logic [1:0] wanted);
    logic [31:0] value;
    bit slverr;
    int id;
    apb_read_register(ADDR_MODE, value, slverr, id);
    if (slverr || value != {30'b0, wanted})
      fail($sformatf("MODE reads %08h (slverr %0b), expected %0d", value, slverr, wanted));
    if (result_latency[id % 64] != 1) fail($sformatf("MODE read took %0d pclk cycles", result_latency[id % 64]));
  endtask

  // Write MODE and wait for the core copy
  task automatic set_mode(input bit enable, input bit raw);
    bit slverr;
    apb_write_register(ADDR_MODE, {30'b0, raw, enable}, slverr);
    if (slverr) fail("MODE write ends with apb_slverr");
    wait_cycles(48);
  endtask

  task automatic clear_status(input logic [1:0] bits);
    int id = apb_post(1'b1, ADDR_STATUS, {30'b0, bits});
    apb_wait(id);
    if (result_slverr[id % 64] && !error_allowed_for(id)) fail("STATUS write ends with apb_slverr");
  endtask

  // Read back the frame state after ENABLE raced a frame sync
  task automatic resolve_frame_state();
    logic [31:0] status;
    logic [31:0] count;
    bit slverr;
    int id;
    wait_cycles(48);
    for (int attempt = 0; attempt < 4; attempt++) begin
      apb_read_register(ADDR_STATUS, status, slverr, id);
      if (slverr && !error_allowed_for(id)) fail("STATUS read ends with apb_slverr");
      if (slverr) continue;
      apb_read_register(ADDR_FRAME_COUNT, count, slverr, id);
      if (slverr && !error_allowed_for(id)) fail("FRAME_COUNT read ends with apb_slverr");
      if (!slverr) break;
    end
    if (slverr) fail("no snapshot read succeeded after a reset");
    if (!frame_unknown) return;
    if (status[3] && int'(count) != frame_count + 1) fail($sformatf("FRAME_COUNT %0d after a frame opened, expected %0d", count, frame_count + 1));
    if (!status[3] && int'(count) != frame_count) fail($sformatf("FRAME_COUNT %0d with no frame open, expected %0d", count, frame_count));
    frame_unknown = 1'b0;
    if (status[3]) begin
      open_new_frame(cycle);
      for (int z = 0; z < ZONES; z++)
        for (int b = 0; b < BINS; b++) expected[open_slot][z][b] = limbo[z][b];
    end
    $display("[%0d] the race left %s", cycle, status[3] ? $sformatf("frame %0d open", open_frame) : "no frame open");
  endtask

  // Waits
  task automatic wait_cycles(input int count);
    repeat (count) @(cycle_begin);
  endtask

  task automatic wait_pcycles(input int count);
    repeat (count) @(pcycle_begin);
  endtask

  task automatic wait_ready();
    while (!(rst_n && cycle >= core_zero + 514)) @(cycle_begin);
  endtask

  task automatic wait_drain_done(input int limit);
    int start;
    wait_cycles(4);
    start = cycle;
    while (drain_busy || set_pending || measure_end_cycle != NEVER) begin
      @(cycle_begin);
      if (cycle - start > limit) fail($sformatf("drain of frame %0d did not end within %0d cycles", set_frame, limit));
    end
  endtask

  task automatic wait_queues_empty();
    bit busy = 1'b1;
    while (busy) begin
      @(cycle_begin);
      busy = 1'b0;
      for (int lane = 0; lane < LANES; lane++) if (lane_queue[lane].size() > 0) busy = 1'b1;
    end
  endtask

  // Pulse frame_sync in the current cycle
  task automatic frame_sync_pulse(output int sync_cycle);
    @(cycle_begin);
    sync_request = 1'b1;
    sync_cycle = cycle;
  endtask

  task automatic frame_sync_now();
    int sync_cycle;
    frame_sync_pulse(sync_cycle);
  endtask

  // Pulse resets away from every clock edge
  task automatic pulse_resets(input bit core, input bit apb, input real length_ns);
    step_off_edges();
    if (core) rst_n = 1'b0;
    if (apb) presetn = 1'b0;
    #(length_ns);
    step_off_edges();
    if (core) rst_n = 1'b1;
    if (apb) presetn = 1'b1;
  endtask

  function automatic real minimum_reset_ns();
    return (4.0 * period_ns > 80.0) ? 4.0 * period_ns : 80.0;
  endfunction

  // Queue the events of one zone histogram
  task automatic queue_zone(input int zone, input int unsigned counts[BINS]);
    int lane = zone / 4;
    logic [10:0] entries [$];
    for (int b = 0; b < BINS; b++)
      for (int k = 0; k < int'(counts[b]); k++) entries.push_back({1'b1, 2'(zone % 4), 8'(b)});
    for (int i = entries.size() - 1; i > 0; i--) begin
      int j = random_below(i + 1);
      logic [10:0] swap = entries[i];
      entries[i] = entries[j];
      entries[j] = swap;
    end
    foreach (entries[i]) lane_queue[lane].push_back(entries[i]);
  endtask

  // Build a zone histogram with chosen block widths
  function automatic int shaped_zone(input int widths[$], output int unsigned counts[BINS]);
    int block_bins = (info_bins == 0) ? 16 : info_bins;
    int total = 0;
    for (int b = 0; b < BINS; b++) counts[b] = 0;
    foreach (widths[block]) begin
      int width = widths[block];
      int base = block * block_bins;
      if (width == 0) continue;
      counts[base + random_below(block_bins)] = 1 << (width - 1);
      for (int k = 0; k < 2; k++) begin
        int b = base + random_below(block_bins);
        if (counts[b] == 0) counts[b] = random32() & ((1 << (width - 1)) - 1);
      end
    end
    for (int b = 0; b < BINS; b++) total += counts[b];
    return total;
  endfunction

  function automatic int random_width_zone(input int empty_percent, input int widest, output int unsigned counts[BINS]);
    int block_bins = (info_bins == 0) ? 16 : info_bins;
    int widths [$];
    for (int block = 0; block < BINS / block_bins; block++)
      widths.push_back(random_below(100) < empty_percent ? 0 : 1 + random_below(widest));
    return shaped_zone(widths, counts);
  endfunction

  function automatic int longest_queue();
    int longest = 0;
    for (int lane = 0; lane < LANES; lane++)
      if (lane_queue[lane].size() > longest) longest = lane_queue[lane].size();
    return longest;
  endfunction

  // Apply the power-on resets
  // The resets are released once and asserted again, so that the synchronized resets fall after
  // time 0 and also reach flops whose clock gates stay closed during a reset.
  task automatic power_on();
    random_state = 32'h9e37_79b9 ^ (seed * 32'h85eb_ca6b);
    if (random_state == 0) random_state = 1;
    for (int i = 0; i < 33; i++) pointer_seen[i] = 0;
    for (int i = 0; i < HISTORY; i++) zero_credit_history[i] = 0;
    core_reset_view();
    $display("[0] test %s, seed %0d, clk %0.3f ns, pclk 20 ns from %0.3f ns", test_name, seed, period_ns, pclk_phase_ns);

    // Exercise the test inputs while both resets hold every register
    repeat (2) @(posedge pclk);
    step_off_edges();
    scan_en = 1'b1;
    for (int i = 0; i < 4; i++) begin
      scan_in = 8'(random32());
      @(posedge clk);
      #1.0;
    end
    scan_in = 8'hff;
    @(posedge clk);
    #1.0;
    scan_en = 1'b0;
    scan_in = '0;
    test_mode = 1'b1;
    repeat (2) @(posedge pclk);
    step_off_edges();
    test_mode = 1'b0;
    repeat (4) @(posedge pclk);

    step_off_edges();
    presetn = 1'b1;
    rst_n = 1'b1;
    repeat (4) @(posedge pclk);
    step_off_edges();
    rst_n = 1'b0;
    presetn = 1'b0;
    #(minimum_reset_ns());
    compare_on = 1'b1;
    step_off_edges();
    presetn = 1'b1;
    #(3.1);
    step_off_edges();
    rst_n = 1'b1;
  endtask

  // Start a run with resets, zero-fill and INFO
  task automatic start_bench();
    logic [31:0] value;
    bit slverr;
    int id;
    power_on();
    wait_ready();
    $display("[%0d] core ready", cycle);
    apb_read_register(ADDR_INFO, value, slverr, id);
    if (slverr || !(value == 8 || value == 16 || value == 32))
      fail($sformatf("INFO reads %08h (slverr %0b)", value, slverr));
    info_bins = int'(value);
    $display("[%0d] INFO gives %0d bins per block", cycle, info_bins);
    check_core_registers();
  endtask

  task automatic finish_bench();
    wait_drain_done(20000);
    wait_cycles(20);
    check_core_registers();
    if (in_packet) fail("run ends inside a packet");
    $display("FIGURE cycles %0d", cycle);
    if (report_drain_figure && raw_sets_done > 0) $display("FIGURE drain_cycles %0d", max_raw_drain);
    $display("[%0d] %0d events sent, %0d counted, %0d sets checked, %0d idle cycles inside packets",
             cycle, events_sent, events_counted, sets_done, idle_total);
    $display("BENCH PASS");
    $finish;
  endtask

  `include "hdma_tb_tests.svh"

endmodule
