// Test sequences of the top-level testbench

  // Pulse frame_sync in a given cycle
  task automatic sync_at(input int sync_cycle);
    while (cycle < sync_cycle) @(cycle_begin);
    if (cycle != sync_cycle) fail($sformatf("frame sync wanted in cycle %0d, now %0d", sync_cycle, cycle));
    sync_request = 1'b1;
  endtask

  // Close the open frame and wait for its drain
  task automatic close_frames();
    set_mode(1'b0, mode_register[1]);
    frame_sync_now();
    event_mode = EVENTS_OFF;
    wait_cycles(4);
    wait_drain_done(20000);
  endtask

  // Run a frame of random events at four per cycle
  task automatic random_frame(input int length);
    frame_sync_now();
    event_mode = EVENTS_RANDOM;
    wait_cycles(length);
  endtask

  // Run a frame from the lane queues
  task automatic queued_frame(input int minimum);
    int length = longest_queue() + 8;
    if (length < minimum) length = minimum;
    frame_sync_now();
    event_mode = EVENTS_QUEUE;
    wait_cycles(length);
  endtask

  task automatic post_mode(input logic [1:0] value);
    void'(apb_post(1'b1, ADDR_MODE, {30'b0, value}));
  endtask

  // Run the sustained load, then idle
  task automatic test_workload();
    real load_start;
    real load_end;
    real idle_start;
    real idle_end;
    watchdog_cycles = 40000;
    report_drain_figure = 1'b1;
    start_bench();
    set_mode(1'b1, 1'b0);

    $display("[%0d] four events per cycle on every lane, frames 2600 cycles apart", cycle);
    frame_sync_now();
    event_mode = EVENTS_RANDOM;
    load_start = $realtime;
    wait_cycles(300);
    set_mode(1'b1, 1'b0);
    wait_cycles(2600 - 300 - 48);
    frame_sync_now();
    wait_cycles(300);
    set_mode(1'b1, 1'b1);
    wait_cycles(2600 - 300 - 48);
    frame_sync_now();
    wait_cycles(300);
    set_mode(1'b1, 1'b0);
    wait_cycles(2600 - 300 - 48);
    frame_sync_now();
    wait_cycles(300);
    set_mode(1'b0, 1'b1);
    wait_cycles(2600 - 300 - 48);
    frame_sync_now();
    event_mode = EVENTS_OFF;
    load_end = $realtime;
    wait_cycles(4);
    wait_drain_done(6000);

    $display("[%0d] idle: no events, no drain", cycle);
    wait_cycles(100);
    idle_start = $realtime;
    wait_cycles(2000);
    idle_end = $realtime;
    if (link_valid || drain_busy) fail("link active in the idle window");

    if (open_cycles_total == 0) fail("no frame was drained");
    $display("FIGURE events_per_cycle %0.3f", real'(decoded_total) / real'(open_cycles_total));
    $display("FIGURE load_start_ns %0.1f", load_start);
    $display("FIGURE load_end_ns %0.1f", load_end);
    $display("FIGURE idle_start_ns %0.1f", idle_start);
    $display("FIGURE idle_end_ns %0.1f", idle_end);
    finish_bench();
  endtask

  // Same word hit 1 and 2 cycles apart, same bin back to back
  task automatic test_forward();
    watchdog_cycles = 14000;
    report_drain_figure = 1'b1;
    start_bench();
    set_mode(1'b1, 1'b0);
    for (int lane = 0; lane < LANES; lane++) begin
      forward_last[lane][0] = '0;
      forward_last[lane][1] = '0;
    end
    $display("[%0d] word patterns at four events per cycle", cycle);
    forward_idle_percent = 0;
    frame_sync_now();
    event_mode = EVENTS_FORWARD;
    wait_cycles(2600);
    $display("[%0d] word patterns with gaps", cycle);
    forward_idle_percent = 8;
    frame_sync_now();
    wait_cycles(2600);
    forward_idle_percent = 0;
    frame_sync_now();
    wait_cycles(2500);
    close_frames();
    $display("[%0d] lane events on one bin in consecutive cycles %0d, on the other bin of the word 1 cycle later %0d, 2 cycles later %0d",
             cycle, same_bin_next, same_word_next, same_word_after_one);
    if (same_bin_next < 1000 || same_word_next < 1000 || same_word_after_one < 1000)
      fail("the word patterns were not all sent");
    finish_bench();
  endtask

  // Block widths that bring the packer pointer to 28..31 before a tag
  task automatic test_packer();
    int unsigned counts [BINS];
    int widths [$];
    bit reachable [32];
    watchdog_cycles = 30000;
    report_drain_figure = 1'b1;
    start_bench();
    set_mode(1'b1, 1'b0);

    for (int frame = 0; frame < 4; frame++) begin
      for (int zone = 0; zone < ZONES; zone++) begin
        if (frame == 0 && zone == 0) begin
          widths = {1, 2, 2, 2, 1, 2, 2, 2, 3, 0, 3, 3, 3, 4, 5, 6};
          void'(shaped_zone(widths, counts));
        end else begin
          void'(random_width_zone(20, (frame == 2) ? 9 : 6, counts));
        end
        queue_zone(zone, counts);
      end
      $display("[%0d] frame of shaped widths, %0d events on the longest lane", cycle, longest_queue());
      queued_frame(2600);
      if (frame == 1) set_mode(1'b1, 1'b1);
      if (frame == 2) set_mode(1'b0, 1'b1);
    end
    frame_sync_now();
    event_mode = EVENTS_OFF;
    wait_cycles(4);
    wait_drain_done(6000);

    $display("[%0d] packer pointer before a tag: 27:%0d 28:%0d 29:%0d 30:%0d 31:%0d 32:%0d", cycle,
             pointer_seen[27], pointer_seen[28], pointer_seen[29], pointer_seen[30], pointer_seen[31], pointer_seen[32]);
    reachable_tag_offsets((info_bins == 0) ? 16 : info_bins, reachable);
    for (int p = 28; p <= 31; p++) begin
      if (!reachable[p])
        $display("[%0d] a packer pointer of %0d before a tag cannot occur at %0d bins per block", cycle, p, info_bins);
      else if (pointer_seen[p] == 0)
        fail($sformatf("no tag met a packer pointer of %0d", p));
    end
    if (!(reachable[28] | reachable[29] | reachable[30] | reachable[31]))
      fail("no packer pointer above 27 can occur before a tag, so the tag-alone rule is not exercised");
    finish_bench();
  endtask

  // Empty, sparse, shaped and dense zones in one set
  task automatic test_mixed();
    int unsigned counts [BINS];
    watchdog_cycles = 30000;
    report_drain_figure = 1'b1;
    start_bench();
    set_mode(1'b1, 1'b0);

    for (int frame = 0; frame < 4; frame++) begin
      for (int zone = 0; zone < ZONES; zone++) begin
        int kind = (zone / 4 + zone % 4 + frame) % 4;
        if (frame == 3) kind = 0;
        for (int b = 0; b < BINS; b++) counts[b] = 0;
        case (kind)
          1: for (int k = 0; k < 5; k++) counts[random_below(BINS)]++;
          2: void'(random_width_zone(40, 10, counts));
          3: void'(random_width_zone(0, 5, counts));
          default: ;
        endcase
        queue_zone(zone, counts);
      end
      $display("[%0d] mixed frame %0d, %0d events on the longest lane", cycle, frame, longest_queue());
      queued_frame(2600);
      if (frame == 0) set_mode(1'b1, 1'b1);
      if (frame == 1) set_mode(1'b1, 1'b0);
    end
    close_frames();
    finish_bench();
  endtask

  // Bins at 65535 and hits on one bin in every cycle
  task automatic test_saturation();
    int length = 70000;
    watchdog_cycles = 110000;
    start_bench();
    set_mode(1'b1, 1'b0);

    $display("[%0d] %0d hits on one bin of every lane", cycle, length);
    for (int i = 0; i < length; i++) begin
      lane_queue[0].push_back({1'b1, 2'd0, 8'd2});
      lane_queue[1].push_back({1'b1, 2'd1, 8'd7});
      lane_queue[2].push_back({1'b1, 2'd2, (i % 16 == 5) ? 8'd201 : 8'd200});
      lane_queue[3].push_back((i % 64 < 48) ? {1'b1, 2'd3, 8'd255} : {1'b1, 2'(random_below(4)), 8'(random_below(256))});
    end
    queued_frame(0);

    $display("[%0d] frames after saturation start from zero", cycle);
    for (int i = 0; i < 800; i++) begin
      lane_queue[0].push_back({1'b1, 2'd0, 8'(2 + i % 2)});
      lane_queue[1].push_back({1'b1, 2'd1, 8'd7});
      lane_queue[2].push_back({1'b1, 2'd2, 8'd200});
      lane_queue[3].push_back({1'b1, 2'd3, 8'd255});
    end
    queued_frame(800);
    for (int i = 0; i < 800; i++)
      for (int lane = 0; lane < LANES; lane++) lane_queue[lane].push_back({1'b1, 2'(lane), 8'(i % 3 + 2)});
    queued_frame(800);
    set_mode(1'b0, 1'b1);
    frame_sync_now();
    event_mode = EVENTS_OFF;
    wait_cycles(4);
    wait_drain_done(6000);
    finish_bench();
  endtask

  // Frame syncs in the zero-fill, during a drain, with ENABLE clear and at the end of a drain
  task automatic test_frame_sync();
    int sync_cycle;
    int reference;
    bit slverr;
    watchdog_cycles = 40000;
    power_on();
    wait_cycles(4);

    $display("[%0d] events and frame syncs during the zero-fill", cycle);
    event_mode = EVENTS_RANDOM;
    post_mode(2'b01);
    sync_at(core_zero + 3);
    check_core_register(ADDR_STATUS, 1'b0, slverr);
    sync_at(core_zero + 298);
    sync_at(core_zero + 509);
    sync_at(core_zero + 510);
    wait_cycles(20);
    info_bins = 16;
    begin
      logic [31:0] value;
      int id;
      apb_read_register(ADDR_INFO, value, slverr, id);
      info_bins = int'(value);
    end
    check_core_registers();
    if (frame_count != 1) fail("the first frame sync after the zero-fill did not open a frame");

    $display("[%0d] frame syncs while a drain is busy", cycle);
    wait_cycles(2600);
    frame_sync_pulse(sync_cycle);
    wait_cycles(150);
    frame_sync_now();
    wait_cycles(60);
    frame_sync_now();
    wait_cycles(40);
    check_core_registers();
    if (overrun_count != 2) fail("two frame syncs during a drain were not both refused");
    wait_drain_done(3000);
    sync_at(sync_cycle + 2600);
    wait_cycles(100);
    clear_status(2'b01);
    wait_cycles(60);
    check_core_registers();

    $display("[%0d] ENABLE clear: the frame closes and later events are dropped", cycle);
    wait_cycles(2000);
    set_mode(1'b0, 1'b0);
    frame_sync_now();
    wait_cycles(700);
    wait_drain_done(3000);
    frame_sync_now();
    wait_cycles(300);
    check_core_registers();
    set_mode(1'b1, 1'b0);
    frame_sync_now();
    wait_cycles(2600);
    frame_sync_now();
    event_mode = EVENTS_OFF;
    wait_cycles(4);
    wait_drain_done(4000);

    $display("[%0d] frame syncs around the end of a drain", cycle);
    wait_cycles(50);
    frame_sync_pulse(sync_cycle);
    wait_cycles(4);
    wait_drain_done(4000);
    reference = drain_end_link_cycle - sync_cycle;
    $display("[%0d] an empty set ends %0d cycles after its frame sync", cycle, reference);
    for (int offset = -4; offset <= 1; offset++) begin
      wait_cycles(50);
      frame_sync_pulse(sync_cycle);
      sync_at(sync_cycle + reference + offset);
      wait_cycles(8);
      $display("[%0d] second frame sync handled %0d cycles after the last end of packet: %s", cycle,
               offset + 2, (overrun_count > 2) ? "counted as overrun so far" : "no overrun so far");
      wait_drain_done(4000);
      if (drain_end_link_cycle - sync_cycle != reference && drain_end_link_cycle > sync_cycle)
        $display("[%0d] note: this set took %0d cycles", cycle, drain_end_link_cycle - sync_cycle);
    end
    check_core_registers();
    close_frames();
    finish_bench();
  endtask

  // Starvation, random returns, overflow and a return in a grant cycle with 8 held
  task automatic test_credits();
    int sync_cycle;
    int first_word_offset;
    int returns_before;
    int dropped_before;
    watchdog_cycles = 40000;
    start_bench();
    set_mode(1'b1, 1'b0);

    $display("[%0d] starved link at the start of a drain, then random returns", cycle);
    random_frame(2600);
    credit_mode = CREDITS_HOLD;
    frame_sync_now();
    wait_cycles(400);
    check_core_registers();
    credit_mode = CREDITS_RANDOM;
    credit_percent = 30;
    wait_cycles(300);
    set_mode(1'b1, 1'b1);
    wait_drain_done(4000);
    wait_cycles(2600 - 748);
    credit_percent = 70;
    frame_sync_now();
    event_mode = EVENTS_OFF;
    wait_cycles(4);
    wait_drain_done(8000);
    set_mode(1'b1, 1'b0);
    credit_mode = CREDITS_DELAY;
    wait_cycles(40);

    $display("[%0d] credit returned with 8 held and no grant", cycle);
    dropped_before = credits_dropped;
    extra_credit_request = 1'b1;
    wait_cycles(6);
    extra_credit_request = 1'b1;
    wait_cycles(1);
    extra_credit_request = 1'b1;
    wait_cycles(10);
    if (credits_dropped - dropped_before != 3) fail("returned credits above 8 were not dropped");
    if (!sticky[1]) fail("bench did not expect CREDIT_ERROR");
    check_core_registers();
    clear_status(2'b10);
    wait_cycles(60);
    check_core_registers();

    $display("[%0d] credit returned in a grant cycle with 8 held", cycle);
    frame_sync_pulse(sync_cycle);
    wait_cycles(4);
    wait_drain_done(4000);
    first_word_offset = first_sop_after_sync - sync_cycle;
    wait_cycles(60);
    returns_before = returns_in_full_grant;
    dropped_before = credits_dropped;
    frame_sync_pulse(sync_cycle);
    wait_cycles(first_word_offset - 2);
    early_credit_request = 1'b1;
    wait_cycles(4);
    wait_drain_done(4000);
    if (returns_in_full_grant == returns_before)
      fail($sformatf("no credit met a grant with 8 held (first word %0d cycles after the frame sync)", first_word_offset));
    if (credits_dropped != dropped_before) fail("a credit in a grant cycle was dropped");
    check_core_registers();

    $display("[%0d] link starved for 1000 cycles in the middle of a set", cycle);
    random_frame(2600);
    frame_sync_now();
    event_mode = EVENTS_OFF;
    wait_cycles(200);
    credit_mode = CREDITS_HOLD;
    wait_cycles(1000);
    check_core_registers();
    credit_mode = CREDITS_DELAY;
    wait_drain_done(4000);

    $display("[%0d] slow credit returns through coded sets, so that stream FIFOs fill to 16 at zone starts", cycle);
    set_mode(1'b1, 1'b0);
    event_mode = EVENTS_RANDOM;
    credit_mode = CREDITS_RANDOM;
    credit_percent = 25;
    for (int k = 0; k < 4; k++) begin
      wait_cycles(2600);
      frame_sync_now();
    end
    event_mode = EVENTS_OFF;
    wait_drain_done(8000);
    credit_mode = CREDITS_DELAY;
    close_frames();
    finish_bench();
  endtask

  // MODE writes near frame syncs, two writes in one transfer time, STATUS clears against sets
  task automatic test_mode_changes();
    int sync_cycle;
    watchdog_cycles = 60000;
    start_bench();
    set_mode(1'b1, 1'b0);
    frame_sync_now();
    wait_cycles(10);

    $display("[%0d] RAW written near a frame sync", cycle);
    for (int delay = 2; delay <= 16; delay += 2) begin
      @(pcycle_begin);
      post_mode({~mode_register[1], 1'b1});
      wait_cycles(delay);
      frame_sync_now();
      wait_cycles(4);
      wait_drain_done(4000);
      wait_cycles(20);
    end

    $display("[%0d] two MODE writes back to back near a frame sync", cycle);
    set_mode(1'b1, 1'b0);
    for (int delay = 4; delay <= 20; delay += 4) begin
      @(pcycle_begin);
      post_mode(2'b11);
      post_mode(2'b01);
      event_mode = EVENTS_RANDOM;
      wait_cycles(delay);
      frame_sync_now();
      wait_cycles(30);
      event_mode = EVENTS_OFF;
      wait_drain_done(4000);
      wait_cycles(20);
    end

    $display("[%0d] ENABLE written near a frame sync", cycle);
    for (int delay = 4; delay <= 14; delay += 5) begin
      @(pcycle_begin);
      post_mode(2'b00);
      wait_cycles(delay);
      frame_sync_now();
      wait_cycles(4);
      wait_drain_done(4000);
      resolve_frame_state();
      if (frame_open) close_frames();
      @(pcycle_begin);
      post_mode(2'b01);
      wait_cycles(delay);
      frame_sync_now();
      wait_cycles(4);
      resolve_frame_state();
      if (!frame_open) begin
        set_mode(1'b1, 1'b0);
        frame_sync_now();
        wait_cycles(8);
      end
    end

    $display("[%0d] MODE written twice before the first transfer ends, ENABLE changing", cycle);
    @(pcycle_begin);
    post_mode(2'b10);
    post_mode(2'b01);
    wait_cycles(60);
    check_mode(2'b01);

    $display("[%0d] OVERRUN cleared while frame syncs are refused", cycle);
    random_frame(2600);
    frame_sync_now();
    event_mode = EVENTS_OFF;
    wait_cycles(40);
    for (int delay = 0; delay <= 14; delay += 2) begin
      @(pcycle_begin);
      clear_status(2'b01);
      wait_cycles(delay);
      frame_sync_now();
      wait_cycles(40);
    end
    check_core_registers();
    wait_drain_done(4000);
    clear_status(2'b01);
    wait_cycles(60);
    check_core_registers();

    $display("[%0d] CREDIT_ERROR cleared while credits are dropped", cycle);
    wait_cycles(40);
    for (int delay = 0; delay <= 14; delay += 2) begin
      @(pcycle_begin);
      clear_status(2'b10);
      wait_cycles(delay);
      extra_credit_request = 1'b1;
      wait_cycles(40);
    end
    check_core_registers();
    clear_status(2'b11);
    wait_cycles(60);
    check_core_registers();
    close_frames();
    finish_bench();
  endtask

  int sweep_errors = 0;

  // One reset placed against a transfer between the clocks, then the checks that follow it
  task automatic reset_against_transfer(input bit core, input bit apb, input bit snapshot, input int delay, input real length);
    int id;
    bit slverr;
    real fall_time;
    logic [1:0] written = {delay[0], 1'b1};

    @(pcycle_begin);
    if (snapshot) id = apb_post(1'b0, ADDR_STATUS, 32'h0);
    else id = apb_post(1'b1, ADDR_MODE, {30'b0, written});
    wait_cycles(delay);
    step_off_edges();
    fall_time = $realtime;
    pulse_resets(core, apb, length);

    // Start a transfer and events in the first cycle after the reset
    void'(apb_post(1'b0, ADDR_STATUS, 32'h0));
    event_mode = EVENTS_RANDOM;
    apb_wait(id);
    if (snapshot) begin
      if (result_slverr[id % 64]) sweep_errors++;
      if (result_slverr[id % 64]) begin
        if (!error_allowed_for(id)) fail("snapshot read ends with apb_slverr away from a reset");
      end else begin
        if (core && result_start_time[id % 64] < fall_time && result_end_time[id % 64] > fall_time + 70.0)
          fail("snapshot read waiting at a core reset ends without apb_slverr");
        if (!snapshot_matches(ADDR_STATUS, result_rdata[id % 64], id))
          fail($sformatf("STATUS read across a reset gives %08h", result_rdata[id % 64]));
      end
    end else if (result_slverr[id % 64]) begin
      fail("MODE write ends with apb_slverr");
    end
    apb_wait(apb_issued - 1);
    begin
      int last = apb_issued - 1;
      if (!result_slverr[last % 64] && !snapshot_matches(ADDR_STATUS, result_rdata[last % 64], last))
        fail($sformatf("STATUS read after a reset gives %08h", result_rdata[last % 64]));
      if (result_slverr[last % 64] && !error_allowed_for(last)) fail("STATUS read after a reset ends with apb_slverr too late");
    end
    wait_cycles(3);
    event_mode = EVENTS_OFF;

    // Check that the core comes back with MODE
    if (core) wait_ready();
    wait_pcycles(12);
    check_mode(mode_register);
    check_core_registers();
    if (!core && frame_open) begin
      frame_sync_now();
      wait_cycles(4);
      wait_drain_done(4000);
    end
    set_mode(1'b1, 1'b0);
    frame_sync_now();
    event_mode = EVENTS_RANDOM;
    wait_cycles(30);
    event_mode = EVENTS_OFF;
    wait_cycles(4);
    check_core_register(ADDR_STATUS, 1'b0, slverr);
  endtask

  // A core reset of the minimum length a given number of cycles after the frame sync of a drain,
  // with events on every lane, so that it meets the coders, packers and stream FIFOs mid-zone
  task automatic core_reset_in_drain(input bit raw, input int offset);
    int sync_cycle;
    set_mode(1'b1, raw);
    random_frame(2600);
    frame_sync_pulse(sync_cycle);
    wait_cycles(offset);
    if (!set_pending)
      fail($sformatf("the set of frame %0d ended before the core reset %0d cycles after its frame sync", set_frame, offset));
    pulse_resets(1'b1, 1'b0, minimum_reset_ns());
    wait_cycles(4);
    event_mode = EVENTS_OFF;
    wait_ready();
    wait_cycles(20);
    check_core_registers();
  endtask

  // An APB reset of the minimum length while a frame is open, then a frame sync handled in the
  // cycles in which MODE = 0 reaches the core; one more MODE write before it changes the value that
  // the acknowledge synchronizer holds when the reset comes
  task automatic apb_reset_before_sync(input bit extra_write, input int delay);
    set_mode(1'b1, 1'b0);
    if (extra_write) set_mode(1'b1, 1'b0);
    frame_sync_now();
    event_mode = EVENTS_RANDOM;
    wait_cycles(30);
    pulse_resets(1'b0, 1'b1, minimum_reset_ns());
    wait_cycles(delay);
    frame_sync_now();
    wait_cycles(40);
    event_mode = EVENTS_OFF;
    resolve_frame_state();
    wait_drain_done(6000);
    if (frame_open) close_frames();
    wait_drain_done(6000);
  endtask

  // Send traffic of every kind, for a random state at a reset
  task automatic random_traffic(input int length);
    int start = cycle;
    event_mode = EVENTS_RANDOM;
    credit_mode = CREDITS_RANDOM;
    credit_percent = 60;
    while (cycle - start < length) begin
      int choice = random_below(8);
      bit slverr;
      if (frame_unknown) resolve_frame_state();
      if (choice == 0) frame_sync_now();
      else if (choice == 1) clear_status(2'(random_below(4)));
      else if (choice == 2) check_core_register(ADDR_STATUS, 1'b0, slverr);
      else if (choice == 3) check_core_register(ADDR_FRAME_COUNT, 1'b0, slverr);
      wait_cycles(8 + random_below(400));
    end
  endtask

  task automatic random_reset(input bit core, input bit apb);
    int delay = random_below(3000);
    real length = minimum_reset_ns() + real'(random_below(200));
    fork
      random_traffic(delay + 40);
      begin
        wait_cycles(delay);
        pulse_resets(core, apb, length);
      end
    join
    event_mode = EVENTS_OFF;
    wait_cycles(4);
    credit_mode = CREDITS_DELAY;
    if (core) wait_ready();
    wait_pcycles(20);
    if (!core) wait_drain_done(20000);
    check_mode(mode_register);
    check_core_registers();
    if (frame_open) close_frames();
    wait_drain_done(20000);
  endtask

  // Check frames end to end after the reset sweeps
  task automatic frames_after_resets();
    set_mode(1'b1, 1'b0);
    if (frame_open) close_frames();
    set_mode(1'b1, 1'b0);
    random_frame(2600);
    close_frames();
  endtask

  // Core reset alone
  task automatic test_reset_core();
    bit slverr;
    logic [31:0] value;
    int id;
    int owed;
    watchdog_cycles = 120000;
    start_bench();
    set_mode(1'b1, 1'b0);

    $display("[%0d] core reset in a drain, with credits owed", cycle);
    random_frame(2600);
    frame_sync_now();
    wait_cycles(300);
    credit_mode = CREDITS_HOLD;
    wait_cycles(20);
    owed = owed_words.size();
    pulse_resets(1'b1, 1'b0, minimum_reset_ns());
    credit_mode = CREDITS_DELAY;
    $display("[%0d] %0d credits owed from before the reset are returned now", cycle, owed);
    if (owed == 0) fail("no credit was owed at the reset");
    event_mode = EVENTS_OFF;
    wait_ready();
    wait_cycles(20);
    check_core_registers();
    random_frame(2600);
    close_frames();
    check_core_registers();

    $display("[%0d] register accesses during a long core reset", cycle);
    set_mode(1'b1, 1'b0);
    step_off_edges();
    rst_n = 1'b0;
    wait_pcycles(6);
    apb_read_register(ADDR_STATUS, value, slverr, id);
    if (!slverr || result_latency[id % 64] != 1) fail("STATUS read during a core reset does not end at once with apb_slverr");
    apb_read_register(ADDR_DRAIN_COUNT, value, slverr, id);
    if (!slverr || result_latency[id % 64] != 1) fail("DRAIN_COUNT read during a core reset does not end at once with apb_slverr");
    apb_write_register(ADDR_STATUS, 32'h3, slverr);
    if (!slverr) fail("STATUS write during a core reset does not end with apb_slverr");
    apb_write_register(ADDR_MODE, 32'h3, slverr);
    if (slverr) fail("MODE write during a core reset ends with apb_slverr");
    check_mode(2'b11);
    apb_write_register(ADDR_MODE, 32'h1, slverr);
    apb_read_register(ADDR_INFO, value, slverr, id);
    if (slverr || int'(value) != info_bins) fail("INFO read during a core reset fails");
    wait_pcycles(4);
    step_off_edges();
    rst_n = 1'b1;
    wait_ready();
    check_core_registers();
    frame_sync_now();
    wait_cycles(10);
    if (!frame_open) fail("MODE did not reach the core after its reset");
    check_core_registers();

    $display("[%0d] core reset swept over a configuration transfer", cycle);
    for (int delay = 0; delay <= 20; delay++) reset_against_transfer(1'b1, 1'b0, 1'b0, delay, minimum_reset_ns());
    $display("[%0d] core reset swept over a snapshot read", cycle);
    for (int delay = 0; delay <= 20; delay++) reset_against_transfer(1'b1, 1'b0, 1'b1, delay, minimum_reset_ns());
    $display("[%0d] %0d of 21 snapshot reads ended with apb_slverr", cycle, sweep_errors);
    if (sweep_errors == 0) fail("no core reset met a waiting snapshot read");

    $display("[%0d] core resets of the minimum length at points of coded and RAW drains", cycle);
    core_reset_in_drain(1'b0, 12);
    core_reset_in_drain(1'b0, 90);
    core_reset_in_drain(1'b0, 300);
    core_reset_in_drain(1'b1, 520);
    core_reset_in_drain(1'b1, 1150);
    core_reset_in_drain(1'b1, 1870);

    $display("[%0d] core resets after random traffic", cycle);
    for (int i = 0; i < 3; i++) random_reset(1'b1, 1'b0);
    frames_after_resets();
    finish_bench();
  endtask

  // APB reset alone
  task automatic test_reset_apb();
    bit slverr;
    logic [31:0] value;
    int id;
    watchdog_cycles = 120000;
    start_bench();
    set_mode(1'b1, 1'b0);

    $display("[%0d] APB reset with events and a drain under way", cycle);
    random_frame(2600);
    frame_sync_now();
    wait_cycles(200);
    pulse_resets(1'b0, 1'b1, minimum_reset_ns());
    wait_cycles(300);
    check_mode(2'b00);
    wait_cycles(2600 - 500);
    frame_sync_now();
    event_mode = EVENTS_OFF;
    wait_cycles(4);
    wait_drain_done(4000);
    check_core_registers();
    if (frame_open) fail("a frame opened after the APB reset cleared MODE");

    $display("[%0d] transfer during a long APB reset", cycle);
    set_mode(1'b1, 1'b0);
    frame_sync_now();
    event_mode = EVENTS_RANDOM;
    step_off_edges();
    presetn = 1'b0;
    wait_pcycles(3);
    id = apb_post(1'b0, ADDR_MODE, 32'h0);
    wait_pcycles(20);
    if (apb_completed > id) fail("a transfer completed during an APB reset");
    step_off_edges();
    presetn = 1'b1;
    apb_wait(id);
    if (result_slverr[id % 64] || result_rdata[id % 64] != 0) fail("MODE read after an APB reset is not 0");
    wait_cycles(100);
    event_mode = EVENTS_OFF;
    wait_cycles(4);
    check_core_registers();
    frame_sync_now();
    wait_cycles(4);
    wait_drain_done(4000);
    if (frame_open) fail("a frame opened after the APB reset cleared MODE");

    $display("[%0d] APB reset swept over a configuration transfer", cycle);
    for (int delay = 0; delay <= 20; delay++) reset_against_transfer(1'b0, 1'b1, 1'b0, delay, minimum_reset_ns());
    $display("[%0d] APB reset swept over a snapshot read", cycle);
    for (int delay = 0; delay <= 20; delay++) reset_against_transfer(1'b0, 1'b1, 1'b1, delay, minimum_reset_ns());

    $display("[%0d] APB resets with a frame open, frame syncs as MODE 0 reaches the core", cycle);
    for (int delay = 6; delay <= 20; delay += 2) begin
      apb_reset_before_sync(1'b0, delay);
      apb_reset_before_sync(1'b1, delay);
    end

    $display("[%0d] APB resets after random traffic", cycle);
    for (int i = 0; i < 3; i++) random_reset(1'b0, 1'b1);
    frames_after_resets();
    finish_bench();
  endtask

  // Both resets together
  task automatic test_reset_both();
    watchdog_cycles = 120000;
    start_bench();
    set_mode(1'b1, 1'b0);

    $display("[%0d] both resets with events and a drain under way", cycle);
    random_frame(2600);
    frame_sync_now();
    wait_cycles(250);
    pulse_resets(1'b1, 1'b1, minimum_reset_ns());
    event_mode = EVENTS_OFF;
    wait_ready();
    wait_pcycles(12);
    check_mode(2'b00);
    check_core_registers();

    $display("[%0d] core reset ends while the APB reset holds", cycle);
    set_mode(1'b1, 1'b0);
    step_off_edges();
    rst_n = 1'b0;
    presetn = 1'b0;
    #(minimum_reset_ns());
    step_off_edges();
    rst_n = 1'b1;
    #(300.0);
    step_off_edges();
    presetn = 1'b1;
    wait_ready();
    wait_pcycles(12);
    check_mode(2'b00);
    check_core_registers();

    $display("[%0d] both resets swept over a configuration transfer", cycle);
    for (int delay = 0; delay <= 20; delay += 2) reset_against_transfer(1'b1, 1'b1, 1'b0, delay, minimum_reset_ns());
    $display("[%0d] both resets swept over a snapshot read", cycle);
    for (int delay = 0; delay <= 20; delay += 2) reset_against_transfer(1'b1, 1'b1, 1'b1, delay, minimum_reset_ns());

    $display("[%0d] both resets after random traffic", cycle);
    for (int i = 0; i < 3; i++) random_reset(1'b1, 1'b1);
    frames_after_resets();
    finish_bench();
  endtask

  // Every register, unmapped offsets and back-to-back transfers
  task automatic test_apb();
    logic [31:0] value;
    bit slverr;
    int id;
    int first;
    watchdog_cycles = 30000;
    start_bench();

    $display("[%0d] MODE", cycle);
    check_mode(2'b00);
    apb_write_register(ADDR_MODE, 32'hffff_fffe, slverr);
    if (slverr) fail("MODE write ends with apb_slverr");
    check_mode(2'b10);
    apb_write_register(8'h03, 32'h1, slverr);
    check_mode(2'b01);
    wait_cycles(48);

    $display("[%0d] counters and STATUS with frames and overruns", cycle);
    random_frame(2600);
    frame_sync_now();
    wait_cycles(100);
    frame_sync_now();
    wait_cycles(100);
    check_core_registers();
    for (int addr = 8; addr <= 8'h14; addr += 4) begin
      apb_read_register(8'(addr), value, slverr, id);
      apb_write_register(8'(addr), 32'hffff_ffff, slverr);
      if (slverr) fail($sformatf("write to read-only %02h ends with apb_slverr", addr));
    end
    check_core_registers();
    apb_read_register(ADDR_INFO, value, slverr, id);
    if (slverr || int'(value) != info_bins || result_latency[id % 64] != 1) fail("INFO changed after a write");
    apb_read_register(8'h17, value, slverr, id);
    if (slverr || int'(value) != info_bins) fail("INFO does not ignore address bits 1:0");
    check_core_register(8'h06, 1'b0, slverr);
    apb_write_register(ADDR_STATUS, 32'hffff_fffc, slverr);
    wait_cycles(60);
    check_core_registers();
    clear_status(2'b11);
    wait_cycles(60);
    check_core_registers();

    $display("[%0d] unmapped offsets", cycle);
    for (int addr = 'h18; addr <= 'hfc; addr += 4) begin
      bit write = 1'((addr / 4) % 2);
      id = apb_post(write, 8'(addr + (addr % 3)), 32'hffff_ffff);
      apb_wait(id);
      if (!result_slverr[id % 64] || result_latency[id % 64] != 1 || result_rdata[id % 64] != 0)
        fail($sformatf("%s of unmapped %02h: slverr %0b after %0d cycles, rdata %08h", write ? "write" : "read", addr,
                       result_slverr[id % 64], result_latency[id % 64], result_rdata[id % 64]));
    end
    check_mode(2'b01);

    $display("[%0d] back-to-back transfers", cycle);
    first = apb_post(1'b1, ADDR_MODE, 32'h3);
    void'(apb_post(1'b0, ADDR_MODE, 32'h0));
    void'(apb_post(1'b0, ADDR_STATUS, 32'h0));
    void'(apb_post(1'b0, ADDR_INFO, 32'h0));
    void'(apb_post(1'b1, 8'h40, 32'h0));
    void'(apb_post(1'b0, ADDR_FRAME_COUNT, 32'h0));
    void'(apb_post(1'b1, ADDR_MODE, 32'h1));
    void'(apb_post(1'b0, ADDR_OVERRUN_COUNT, 32'h0));
    void'(apb_post(1'b1, ADDR_STATUS, 32'h0));
    void'(apb_post(1'b0, ADDR_MODE, 32'h0));
    apb_wait(first + 9);
    if (result_rdata[(first + 1) % 64] != 3) fail("MODE read after a back-to-back write");
    if (result_rdata[(first + 3) % 64] != 32'(info_bins)) fail("INFO read in a back-to-back sequence");
    if (!result_slverr[(first + 4) % 64]) fail("unmapped write in a back-to-back sequence");
    if (result_rdata[(first + 9) % 64] != 1) fail("last MODE read in a back-to-back sequence");
    if (!snapshot_matches(ADDR_STATUS, result_rdata[(first + 2) % 64], first + 2)) fail("STATUS read in a back-to-back sequence");
    if (!snapshot_matches(ADDR_FRAME_COUNT, result_rdata[(first + 5) % 64], first + 5)) fail("FRAME_COUNT read in a back-to-back sequence");
    if (!snapshot_matches(ADDR_OVERRUN_COUNT, result_rdata[(first + 7) % 64], first + 7)) fail("OVERRUN_COUNT read in a back-to-back sequence");
    for (int i = 0; i < 10; i++)
      if (i != 2 && i != 5 && i != 7 && result_latency[(first + i) % 64] != 1)
        fail($sformatf("transfer %0d of the back-to-back sequence took %0d cycles", i, result_latency[(first + i) % 64]));

    wait_cycles(48);
    close_frames();
    finish_bench();
  endtask

  // Select the test
  initial begin
    #1;
    case (test_name)
      "workload": test_workload();
      "forward": test_forward();
      "packer": test_packer();
      "mixed": test_mixed();
      "saturation": test_saturation();
      "frame_sync": test_frame_sync();
      "credits": test_credits();
      "mode": test_mode_changes();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "reset_both": test_reset_both();
      "apb": test_apb();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  end
