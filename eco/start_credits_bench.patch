Second revision: bench checks of the START_CREDITS threshold and the five-bit MODE read-back

diff --git a/tb/hdma_tb.sv b/tb/hdma_tb.sv
index e3b49e8..19c1738 100644
--- a/tb/hdma_tb.sv
+++ b/tb/hdma_tb.sv
@@ -261,10 +261,10 @@ module hdma_tb;
   int same_word_after_one = 0;
   longint events_counted = 0;
 
-  // Configuration copy, settled and in flight
-  logic [1:0] mode_register = 2'b00;
-  logic [1:0] copy_settled = 2'b00;
-  logic [1:0] copy_pending_value [$];
+  // Configuration copy, settled and in flight (START_CREDITS, RAW, ENABLE)
+  logic [4:0] mode_register = '0;
+  logic [4:0] copy_settled = '0;
+  logic [4:0] copy_pending_value [$];
   real copy_pending_earliest [$];
   real copy_pending_deadline [$];
 
@@ -286,6 +286,8 @@ module hdma_tb;
   bit set_raw = 1'b0;
   int set_idle = 0;
   int set_words = 0;
+  int set_change_idle = 0;
+  int set_last_eop = 0;
   int set_open_cycles = 0;
   longint set_decoded = 0;
   int measure_sync_cycle = NEVER;
@@ -295,6 +297,9 @@ module hdma_tb;
   int measure_frame = 0;
   int measure_idle = 0;
   int measure_words = 0;
+  int measure_change_idle = 0;
+  int last_drain = 0;
+  int last_change_idle = 0;
   int sets_done = 0;
   int raw_sets_done = 0;
   int max_raw_drain = 0;
@@ -319,6 +324,18 @@ module hdma_tb;
   int returns_in_full_grant = 0;
   int first_sop_after_sync = NEVER;
 
+  // Start threshold as the bench sees it
+  // A test sets ready_watch only where the lane in turn is known to hold its next word, so that
+  // every grant the credits and the threshold allow must happen.
+  int held_history [4];
+  int threshold_lowest = 0;
+  int threshold_highest = 0;
+  bit ready_watch = 1'b0;
+  int threshold_waits [8];
+  int single_releases [8];
+  int paired_releases [8];
+  int funded_words [8];
+
   // Core values per cycle for snapshot checks
   logic [31:0] status_history [HISTORY];
   logic [31:0] status_unknown_history [HISTORY];
@@ -351,6 +368,8 @@ module hdma_tb;
     credits = 8;
     first_word_seen = 1'b0;
     first_sop_after_sync = NEVER;
+    ready_watch = 1'b0;
+    for (int i = 0; i < 4; i++) held_history[i] = 8;
     for (int i = 0; i < 2; i++) begin
       sticky[i] = 1'b0;
       sticky_unknown[i] = 1'b0;
@@ -361,6 +380,8 @@ module hdma_tb;
       past_sync[i] = 1'b0;
       past_credit[i] = 1'b0;
     end
+    // The core's START_CREDITS is 0 until the first transfer after the reset lands, but no header
+    // can leave that early, so the bench takes MODE at once.
     copy_settled = mode_register;
     copy_pending_value = {};
     copy_pending_earliest = {};
@@ -389,6 +410,18 @@ module hdma_tb;
     end
   endfunction
 
+  // Give the range of START_CREDITS that the core's copy can hold now
+  function automatic void threshold_range(output int lowest, output int highest);
+    lowest = int'(copy_settled[4:2]);
+    highest = lowest;
+    foreach (copy_pending_value[i])
+      if (copy_pending_earliest[i] <= $realtime) begin
+        int value = int'(copy_pending_value[i][4:2]);
+        if (value < lowest) lowest = value;
+        if (value > highest) highest = value;
+      end
+  endfunction
+
   // Set a sticky bit as the core does
   function automatic void set_sticky(input int index);
     if (clear_pending[index]) set_during_clear[index] = 1'b1;
@@ -455,6 +488,7 @@ module hdma_tb;
       set_packets = 0;
       set_idle = 0;
       set_words = 0;
+      set_change_idle = 0;
       set_decoded = 0;
       set_open_cycles = n - slot_open_cycle[open_slot];
       set_zero_credit_start = zero_credit_history[(n - 3) % HISTORY];
@@ -562,6 +596,7 @@ module hdma_tb;
       end else if (raw != set_raw) begin
         fail("RAW changes inside a frame set");
       end
+      if (set_packets > 0) set_change_idle += n - set_last_eop - 1;
       in_packet = 1'b1;
       packet_zone = zone;
       packet_header = link_data;
@@ -577,6 +612,7 @@ module hdma_tb;
     if (link_eop) begin
       check_zone(packet_zone, packet_header[6], 8 << packet_header[5:4]);
       in_packet = 1'b0;
+      set_last_eop = n;
       set_packets++;
       if (set_packets == ZONES) begin
         drain_end_link_cycle = n;
@@ -588,6 +624,8 @@ module hdma_tb;
         measure_frame = set_frame;
         measure_idle = set_idle;
         measure_words = set_words;
+        measure_change_idle = set_change_idle;
+        ready_watch = 1'b0;
         decoded_total += set_decoded;
         open_cycles_total += longint'(set_open_cycles);
       end
@@ -601,6 +639,7 @@ module hdma_tb;
     bit returned = past_credit[(n - 2) % 4] && (n - 2 >= core_zero);
     int available = credits + returned;
 
+    held_history[grant_cycle % 4] = available;
     if (granted) begin
       if (available == 0) fail("word on the link without a credit");
       if (credits == 8 && returned) returns_in_full_grant++;
@@ -620,8 +659,10 @@ module hdma_tb;
     if (grant_cycle == measure_end_cycle) begin
       int drain = (measure_end_cycle - measure_sync_cycle) - (zero_credit_cycles - measure_zero_start);
       sets_done++;
-      $display("[%0d] set of frame %0d done: RAW %0d, %0d words, drain %0d cycles, %0d idle cycles inside packets",
-               n, measure_frame, measure_raw, measure_words, drain, measure_idle);
+      last_drain = drain;
+      last_change_idle = measure_change_idle;
+      $display("[%0d] set of frame %0d done: RAW %0d, %0d words, drain %0d cycles, %0d idle cycles inside packets, %0d at packet changes",
+               n, measure_frame, measure_raw, measure_words, drain, measure_idle, measure_change_idle);
       if (measure_raw) begin
         raw_sets_done++;
         if (credit_mode == CREDITS_DELAY && credit_delay == 2 && drain > max_raw_drain) max_raw_drain = drain;
@@ -630,6 +671,35 @@ module hdma_tb;
     end
   endfunction
 
+  // Check the start threshold in grant cycle n - 1 from the link ports alone
+  // The range of the core's copy was taken in the middle of that cycle. A header may leave only with
+  // the lowest value of the range held, and under ready_watch it must leave once the highest is held.
+  function automatic void check_start_rule(input int n, input bit packet_open);
+    int held = held_history[(n - 1) % 4];
+    int held_before = held_history[(n - 2) % 4];
+    int held_two_before = held_history[(n - 3) % 4];
+    bit known = (threshold_lowest == threshold_highest);
+
+    if (link_sop && held < threshold_lowest)
+      fail($sformatf("header left with %0d credits held in its grant cycle, START_CREDITS at least %0d", held, threshold_lowest));
+    if (!ready_watch) return;
+
+    if (!link_valid && held > 0) begin
+      if (packet_open) fail($sformatf("word of the packet under way held back with %0d credits", held));
+      if (held >= threshold_highest)
+        fail($sformatf("header held back with %0d credits, START_CREDITS %0d", held, threshold_highest));
+    end
+
+    // Count what the watch has seen at a known threshold
+    if (!known) return;
+    if (!link_valid && !packet_open && held > 0 && held < threshold_lowest) threshold_waits[threshold_lowest]++;
+    if (link_valid && packet_open && held == 1 && held_before == 0) funded_words[threshold_lowest]++;
+    if (link_sop && n - set_last_eop >= 3 && held_before == threshold_lowest - 1) begin
+      if (held_two_before == held_before) single_releases[threshold_lowest]++;
+      else if (held_two_before == held_before - 1) paired_releases[threshold_lowest]++;
+    end
+  endfunction
+
   // Record STATUS and the counters of cycle n
   function automatic void record_core_values(input int n);
     int index = n % HISTORY;
@@ -745,6 +815,7 @@ module hdma_tb;
   // Compare, monitor, score and drive in every clk cycle
   always @(negedge clk) begin
     int n;
+    bit packet_open;
     n = cycle;
 
     if (compare_on && compare_enabled) begin
@@ -765,8 +836,11 @@ module hdma_tb;
     if (compare_on) begin
       settle_copy();
       settle_clears();
+      packet_open = in_packet;
       monitor_link(n);
       track_credits(n);
+      check_start_rule(n, packet_open);
+      threshold_range(threshold_lowest, threshold_highest);
       if (past_sync[(n - 3) % 4]) handle_frame_sync(n);
       if (drain_busy && drain_end_link_cycle == n - 2) begin
         drain_busy = 1'b0;
@@ -877,8 +951,8 @@ module hdma_tb;
   function automatic void note_register_write(input apb_request_t request, input bit error);
     if (!request.write || error) return;
     if (request.addr[7:2] == 6'd0) begin
-      mode_register = request.wdata[1:0];
-      copy_pending_value.push_back(request.wdata[1:0]);
+      mode_register = request.wdata[4:0];
+      copy_pending_value.push_back(request.wdata[4:0]);
       copy_pending_earliest.push_back($realtime - 20.0);
       copy_pending_deadline.push_back($realtime + 16 * 20.0);
     end else if (request.addr[7:2] == 6'd1) begin
@@ -893,8 +967,8 @@ module hdma_tb;
 
   always @(negedge presetn) begin
     presetn_fall_time = $realtime;
-    mode_register = 2'b00;
-    copy_pending_value.push_back(2'b00);
+    mode_register = '0;
+    copy_pending_value.push_back('0);
     copy_pending_earliest.push_back(1.0e12);
     copy_pending_deadline.push_back(1.0e12);
     for (int i = 0; i < 2; i++)
@@ -1003,20 +1077,28 @@ module hdma_tb;
     check_core_register(ADDR_OVERRUN_COUNT, 1'b0, slverr);
   endtask
 
-  task automatic check_mode(input logic [1:0] wanted);
+  task automatic check_mode(input logic [4:0] wanted);
     logic [31:0] value;
     bit slverr;
     int id;
     apb_read_register(ADDR_MODE, value, slverr, id);
-    if (slverr || value != {30'b0, wanted})
-      fail($sformatf("MODE reads %08h (slverr %0b), expected %0d", value, slverr, wanted));
+    if (slverr || value != {27'b0, wanted})
+      fail($sformatf("MODE reads %08h (slverr %0b), expected %02h", value, slverr, wanted));
     if (result_latency[id % 64] != 1) fail($sformatf("MODE read took %0d pclk cycles", result_latency[id % 64]));
   endtask
 
   // Write MODE and wait for the core copy
+  // Both tasks keep the field that they do not name.
   task automatic set_mode(input bit enable, input bit raw);
     bit slverr;
-    apb_write_register(ADDR_MODE, {30'b0, raw, enable}, slverr);
+    apb_write_register(ADDR_MODE, {27'b0, mode_register[4:2], raw, enable}, slverr);
+    if (slverr) fail("MODE write ends with apb_slverr");
+    wait_cycles(48);
+  endtask
+
+  task automatic set_threshold(input int threshold);
+    bit slverr;
+    apb_write_register(ADDR_MODE, {27'b0, 3'(threshold), mode_register[1:0]}, slverr);
     if (slverr) fail("MODE write ends with apb_slverr");
     wait_cycles(48);
   endtask
diff --git a/tb/hdma_tb_tests.svh b/tb/hdma_tb_tests.svh
index 785a311..4f2add9 100644
--- a/tb/hdma_tb_tests.svh
+++ b/tb/hdma_tb_tests.svh
@@ -33,7 +33,235 @@
   endtask
 
   task automatic post_mode(input logic [1:0] value);
-    void'(apb_post(1'b1, ADDR_MODE, {30'b0, value}));
+    void'(apb_post(1'b1, ADDR_MODE, {27'b0, mode_register[4:2], value}));
+  endtask
+
+  // Wait for a packet under way with at least a given number of words on the link
+  task automatic wait_packet_words(input int words);
+    while (!(in_packet && packet_words.size() >= words)) @(cycle_begin);
+  endtask
+
+  // Return one held credit in this cycle, then wait
+  task automatic return_credit(input int spacing);
+    early_credit_request = 1'b1;
+    wait_cycles(spacing);
+  endtask
+
+  // Stall a RAW packet near its end and let the next header wait for START_CREDITS
+  // Credits come back one every third cycle until the end of packet, so the header then waits with
+  // none held. It is released by one credit after a gap or by two in consecutive cycles, the second
+  // returned in the cycle in which the first is counted.
+  task automatic threshold_change(input int threshold, input bit paired);
+    int packets = set_packets;
+    credit_mode = CREDITS_HOLD;
+    wait_cycles(12);
+    if (credits != 0) fail($sformatf("%0d credits still held after 12 cycles without returns", credits));
+    while (in_packet) return_credit(3);
+    wait_cycles(6);
+    for (int k = 1; k < threshold - int'(paired); k++) return_credit(3);
+    if (in_packet) fail($sformatf("header left with %0d credits below START_CREDITS %0d", credits, threshold));
+    if (paired) return_credit(1);
+    return_credit(4);
+    if (!in_packet || set_packets != packets + 1)
+      fail($sformatf("header did not leave as the credits reached START_CREDITS %0d", threshold));
+    credit_mode = CREDITS_DELAY;
+  endtask
+
+  // Every START_CREDITS from 1 to 7 at the packet changes of one RAW set
+  task automatic threshold_steps();
+    int length = max_packet_words(info_bins);
+    int sync_cycle;
+    int write_done;
+    int id;
+
+    $display("[%0d] RAW set with credits held back below START_CREDITS 1 to 7 at its packet changes", cycle);
+    set_mode(1'b1, 1'b1);
+    if (!frame_open) random_frame(200);
+    frame_sync_now();
+    event_mode = EVENTS_OFF;
+    wait_packet_words(1);
+    ready_watch = 1'b1;
+    for (int change = 0; change < 13; change++) begin
+      int threshold = (change + 3) / 2;
+      bit paired = change % 2;
+      wait_packet_words(2);
+      set_threshold(threshold);
+      wait_packet_words(length - 10);
+      threshold_change(threshold, paired);
+      if (paired) $display("[%0d] header released at START_CREDITS %0d by two credits in consecutive cycles", cycle, threshold);
+      else $display("[%0d] header released at START_CREDITS %0d by one credit", cycle, threshold);
+    end
+
+    $display("[%0d] status, frame sync and a lower START_CREDITS while a header waits", cycle);
+    wait_packet_words(length - 10);
+    credit_mode = CREDITS_HOLD;
+    wait_cycles(12);
+    while (in_packet) return_credit(3);
+    for (int k = 0; k < 3; k++) return_credit(3);
+    check_core_registers();
+    if (!drain_busy) fail("drain not busy while a header waits");
+    frame_sync_pulse(sync_cycle);
+    wait_cycles(8);
+    if (overrun_count == 0 || !sticky[0]) fail("frame sync while a header waits was not refused");
+    if (in_packet) fail("header left while it waited for START_CREDITS 7");
+    id = apb_post(1'b1, ADDR_MODE, {27'b0, 3'd3, mode_register[1:0]});
+    apb_wait(id);
+    write_done = cycle;
+    while (!in_packet) begin
+      @(cycle_begin);
+      if (cycle - write_done > 40) fail("header held by START_CREDITS 7 not released by a write of 3");
+    end
+    $display("[%0d] header released %0d cycles after the write of START_CREDITS 3 completed", cycle, cycle - write_done);
+    credit_mode = CREDITS_DELAY;
+    wait_cycles(40);
+
+    $display("[%0d] higher START_CREDITS while a header waits", cycle);
+    wait_packet_words(length - 10);
+    credit_mode = CREDITS_HOLD;
+    wait_cycles(12);
+    while (in_packet) return_credit(3);
+    return_credit(3);
+    return_credit(3);
+    set_threshold(6);
+    for (int k = 0; k < 3; k++) return_credit(3);
+    if (in_packet) fail("header left with 5 credits at START_CREDITS 6");
+    return_credit(4);
+    if (!in_packet) fail("header did not leave as the credits reached START_CREDITS 6");
+    credit_mode = CREDITS_DELAY;
+    wait_drain_done(4000);
+    clear_status(2'b01);
+    wait_cycles(60);
+    check_core_registers();
+
+    for (int threshold = 1; threshold <= 7; threshold++) begin
+      $display("[%0d] START_CREDITS %0d: %0d cycles waited with credits held, %0d single and %0d paired releases, %0d words funded from no credit",
+               cycle, threshold, threshold_waits[threshold], single_releases[threshold], paired_releases[threshold], funded_words[threshold]);
+      if (single_releases[threshold] == 0 || funded_words[threshold] == 0) fail($sformatf("START_CREDITS %0d was not stepped", threshold));
+      if (threshold > 1 && (paired_releases[threshold] == 0 || threshold_waits[threshold] == 0))
+        fail($sformatf("START_CREDITS %0d did not hold a header with credits or saw no paired release", threshold));
+    end
+  endtask
+
+  // Drain a RAW set at one word per cycle with credits returned after 2 cycles
+  // Each of the 15 packet changes then costs max(0, START_CREDITS - 5) idle cycles.
+  task automatic threshold_full_rate(input int threshold, input int expected_idle);
+    $display("[%0d] RAW set at one word per cycle with START_CREDITS %0d", cycle, threshold);
+    set_mode(1'b1, 1'b1);
+    set_threshold(threshold);
+    if (!frame_open) random_frame(200);
+    frame_sync_now();
+    event_mode = EVENTS_OFF;
+    wait_packet_words(1);
+    ready_watch = 1'b1;
+    wait_drain_done(4000);
+    if (last_change_idle != expected_idle)
+      fail($sformatf("%0d idle cycles at the packet changes at START_CREDITS %0d, expected %0d", last_change_idle, threshold, expected_idle));
+    if (last_drain > 2200) fail($sformatf("drain of %0d cycles at START_CREDITS %0d", last_drain, threshold));
+  endtask
+
+  // START_CREDITS written with RAW near frame syncs, then twice in one transfer time and with a
+  // STATUS write inside a RAW set
+  task automatic threshold_mode_writes();
+    $display("[%0d] START_CREDITS and RAW in one write near a frame sync", cycle);
+    set_mode(1'b1, 1'b0);
+    for (int delay = 2; delay <= 14; delay += 6) begin
+      @(pcycle_begin);
+      void'(apb_post(1'b1, ADDR_MODE, {27'b0, 3'(7 - delay / 3), ~mode_register[1], 1'b1}));
+      event_mode = EVENTS_RANDOM;
+      wait_cycles(delay);
+      frame_sync_now();
+      wait_cycles(30);
+      event_mode = EVENTS_OFF;
+      wait_drain_done(4000);
+      wait_cycles(20);
+    end
+
+    $display("[%0d] START_CREDITS 2 then 7 before the first transfer ends, and a STATUS write, in a RAW set", cycle);
+    set_mode(1'b1, 1'b1);
+    set_threshold(0);
+    if (!frame_open) random_frame(200);
+    frame_sync_now();
+    event_mode = EVENTS_OFF;
+    wait_packet_words(1);
+    ready_watch = 1'b1;
+    while (set_packets < 2) @(cycle_begin);
+    wait_packet_words(2);
+    @(pcycle_begin);
+    void'(apb_post(1'b1, ADDR_MODE, {27'b0, 3'd2, 2'b11}));
+    void'(apb_post(1'b1, ADDR_MODE, {27'b0, 3'd7, 2'b11}));
+    while (set_packets < 6) @(cycle_begin);
+    wait_packet_words(2);
+    clear_status(2'b11);
+    wait_drain_done(4000);
+
+    // Changes 3 to 15 cost 2 cycles each at 7
+    if (last_change_idle != 26) fail($sformatf("%0d idle cycles at packet changes, expected 26 from START_CREDITS 7", last_change_idle));
+    check_mode({3'd7, 2'b11});
+    set_threshold(0);
+  endtask
+
+  // A reset meets a RAW set at START_CREDITS 7 after its fourth packet. START_CREDITS 6 may be
+  // written in the first cycle after the reset, followed by a MODE and a STATUS read.
+  task automatic threshold_after_reset(input bit core, input bit apb, input bit write_after);
+    logic [4:0] written = {3'd6, 2'b11};
+    int write_id;
+    int read_id;
+    int status_id;
+    string which = "APB reset";
+
+    if (core && apb) which = "both resets";
+    else if (core) which = "core reset";
+    if (write_after) $display("[%0d] %s in a RAW set at START_CREDITS 7, then START_CREDITS 6 written in the first cycle after it", cycle, which);
+    else $display("[%0d] %s in a RAW set at START_CREDITS 7, with no write after it", cycle, which);
+    set_mode(1'b1, 1'b1);
+    set_threshold(7);
+    if (!frame_open) random_frame(200);
+    frame_sync_now();
+    event_mode = EVENTS_OFF;
+    wait_packet_words(1);
+    ready_watch = 1'b1;
+    while (set_packets < 4) @(cycle_begin);
+    pulse_resets(core, apb, minimum_reset_ns());
+
+    // Write and read in the first cycle after the reset
+    if (write_after) begin
+      write_id = apb_post(1'b1, ADDR_MODE, {27'b0, written});
+      read_id = apb_post(1'b0, ADDR_MODE, 32'h0);
+      status_id = apb_post(1'b0, ADDR_STATUS, 32'h0);
+      apb_wait(status_id);
+      if (result_slverr[write_id % 64]) fail("MODE write in the first cycle after a reset ends with apb_slverr");
+      if (result_slverr[read_id % 64] || result_rdata[read_id % 64] != {27'b0, written})
+        fail($sformatf("MODE reads %08h after a write in the first cycle after a reset", result_rdata[read_id % 64]));
+      if (result_slverr[status_id % 64] && !error_allowed_for(status_id)) fail("STATUS read after a reset ends with apb_slverr too late");
+      if (!result_slverr[status_id % 64] && !snapshot_matches(ADDR_STATUS, result_rdata[status_id % 64], status_id))
+        fail($sformatf("STATUS read after a reset gives %08h", result_rdata[status_id % 64]));
+    end
+
+    // Let the set run on after an APB reset
+    // Changes 1 to 4 cost 2 cycles each at 7, and the eleven after the copy changed cost 1 at 6 or none at 0.
+    if (!core) begin
+      int expected = write_after ? 8 + 11 : 8;
+      wait_drain_done(4000);
+      if (last_change_idle != expected)
+        fail($sformatf("%0d idle cycles at packet changes across an APB reset, expected %0d", last_change_idle, expected));
+      check_mode(write_after ? written : 5'b0);
+    end else begin
+      wait_ready();
+      wait_pcycles(20);
+      check_mode(write_after ? written : (apb ? 5'b0 : 5'b11111));
+      if (write_after) begin
+        random_frame(200);
+        frame_sync_now();
+        event_mode = EVENTS_OFF;
+        wait_packet_words(1);
+        ready_watch = 1'b1;
+        wait_drain_done(4000);
+        if (last_change_idle != 15)
+          fail($sformatf("%0d idle cycles at packet changes at START_CREDITS 6 after a reset, expected 15", last_change_idle));
+      end
+    end
+    check_core_registers();
+    set_threshold(0);
   endtask
 
   // Run the sustained load, then idle
@@ -318,7 +546,7 @@
     int first_word_offset;
     int returns_before;
     int dropped_before;
-    watchdog_cycles = 40000;
+    watchdog_cycles = 60000;
     start_bench();
     set_mode(1'b1, 1'b0);
 
@@ -399,6 +627,10 @@
     event_mode = EVENTS_OFF;
     wait_drain_done(8000);
     credit_mode = CREDITS_DELAY;
+
+    threshold_steps();
+    threshold_full_rate(7, 30);
+    set_threshold(0);
     close_frames();
     finish_bench();
   endtask
@@ -499,6 +731,8 @@
     clear_status(2'b11);
     wait_cycles(60);
     check_core_registers();
+
+    threshold_mode_writes();
     close_frames();
     finish_bench();
   endtask
@@ -726,6 +960,7 @@
 
     $display("[%0d] core resets after random traffic", cycle);
     for (int i = 0; i < 3; i++) random_reset(1'b1, 1'b0);
+    threshold_after_reset(1'b1, 1'b0, 1'b1);
     frames_after_resets();
     finish_bench();
   endtask
@@ -790,6 +1025,8 @@
 
     $display("[%0d] APB resets after random traffic", cycle);
     for (int i = 0; i < 3; i++) random_reset(1'b0, 1'b1);
+    threshold_after_reset(1'b0, 1'b1, 1'b0);
+    threshold_after_reset(1'b0, 1'b1, 1'b1);
     frames_after_resets();
     finish_bench();
   endtask
@@ -834,6 +1071,7 @@
 
     $display("[%0d] both resets after random traffic", cycle);
     for (int i = 0; i < 3; i++) random_reset(1'b1, 1'b1);
+    threshold_after_reset(1'b1, 1'b1, 1'b1);
     frames_after_resets();
     finish_bench();
   endtask
@@ -848,12 +1086,17 @@
     start_bench();
 
     $display("[%0d] MODE", cycle);
-    check_mode(2'b00);
+    check_mode(5'b0);
     apb_write_register(ADDR_MODE, 32'hffff_fffe, slverr);
     if (slverr) fail("MODE write ends with apb_slverr");
-    check_mode(2'b10);
+    check_mode(5'b11110);
+    for (int threshold = 0; threshold < 8; threshold++) begin
+      logic [4:0] value = {3'(threshold), 2'(threshold + 1)};
+      apb_write_register(ADDR_MODE, 32'hffff_ffe0 | 32'(value), slverr);
+      check_mode(value);
+    end
     apb_write_register(8'h03, 32'h1, slverr);
-    check_mode(2'b01);
+    check_mode(5'b00001);
     wait_cycles(48);
 
     $display("[%0d] counters and STATUS with frames and overruns", cycle);
@@ -893,7 +1136,7 @@
     check_mode(2'b01);
 
     $display("[%0d] back-to-back transfers", cycle);
-    first = apb_post(1'b1, ADDR_MODE, 32'h3);
+    first = apb_post(1'b1, ADDR_MODE, 32'h1f);
     void'(apb_post(1'b0, ADDR_MODE, 32'h0));
     void'(apb_post(1'b0, ADDR_STATUS, 32'h0));
     void'(apb_post(1'b0, ADDR_INFO, 32'h0));
@@ -904,7 +1147,7 @@
     void'(apb_post(1'b1, ADDR_STATUS, 32'h0));
     void'(apb_post(1'b0, ADDR_MODE, 32'h0));
     apb_wait(first + 9);
-    if (result_rdata[(first + 1) % 64] != 3) fail("MODE read after a back-to-back write");
+    if (result_rdata[(first + 1) % 64] != 32'h1f) fail("MODE read after a back-to-back write");
     if (result_rdata[(first + 3) % 64] != 32'(info_bins)) fail("INFO read in a back-to-back sequence");
     if (!result_slverr[(first + 4) % 64]) fail("unmapped write in a back-to-back sequence");
     if (result_rdata[(first + 9) % 64] != 1) fail("last MODE read in a back-to-back sequence");
