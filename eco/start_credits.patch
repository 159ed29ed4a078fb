Second revision: START_CREDITS holds the start of a zone packet until the credits held reach it

diff --git a/model/drain_check.sv b/model/drain_check.sv
index ef2f202..174f147 100644
--- a/model/drain_check.sv
+++ b/model/drain_check.sv
@@ -6,7 +6,7 @@ module drain_check #(
 
   localparam int BLOCKS_PER_ZONE = 256 / BLOCK_BINS;
   localparam logic [1:0] SIZE_CODE = (BLOCK_BINS == 8) ? 2'd0 : (BLOCK_BINS == 16) ? 2'd1 : 2'd2;
-  localparam int CASES = 7;
+  localparam int CASES = 10;
   localparam int MAX_FRAMES = CASES + 1;
   localparam int MAX_SEGMENTS = 8192;
   localparam int MAX_PACKET = 160;
@@ -131,6 +131,7 @@ module drain_check #(
   longint unsigned boundary_until = 0;
   bit          mode_enable = 1'b0;
   bit          mode_raw = 1'b0;
+  int unsigned mode_start_credits = 0;
   int unsigned valid_total = 0;
   int unsigned credit_total_lagged = 0;
   bit          credit_previous = 1'b0;
@@ -152,11 +153,15 @@ module drain_check #(
   int unsigned set_idle_cycles = 0;
   int unsigned set_first_sop = 0;
   bit          set_first_sop_seen = 1'b0;
+  int unsigned set_gap_cycles = 0;
+  int          set_start_least = 8;
   int          sets_done = 0;
   int unsigned result_drain_cycles = 0;
   int unsigned result_latency = 0;
   int unsigned result_idle_cycles = 0;
   int unsigned result_first_sop = 0;
+  int unsigned result_gap_cycles = 0;
+  int          result_start_least = 8;
 
   always @(posedge clk) begin
     cycle <= cycle + 1;
@@ -305,6 +310,15 @@ module drain_check #(
         end
         in_packet = 1'b1;
         packet_length = 0;
+
+        // Check the credits of the grant cycle against START_CREDITS
+        if (credits_held < int'(mode_start_credits)) begin
+          $display("  error: cycle %0d header granted with %0d credits, START_CREDITS %0d", cycle, credits_held, mode_start_credits);
+          link_errors++;
+        end
+        if (set_active && credits_held < set_start_least) begin
+          set_start_least = credits_held;
+        end
         if (set_active && !set_first_sop_seen) begin
           set_first_sop_seen = 1'b1;
           set_first_sop = 32'(cycle - set_sync_cycle);
@@ -356,12 +370,17 @@ module drain_check #(
       if (in_packet && !link_valid && held_previous > 0) begin
         set_idle_cycles++;
       end
+      if (set_first_sop_seen && !in_packet && !link_valid && set_packets < 16) begin
+        set_gap_cycles++;
+      end
       if (set_packets == 16) begin
         set_active = 1'b0;
         result_drain_cycles = set_drain_cycles;
         result_latency = 32'(cycle - set_sync_cycle);
         result_idle_cycles = set_idle_cycles;
         result_first_sop = set_first_sop;
+        result_gap_cycles = set_gap_cycles;
+        result_start_least = set_start_least;
         sets_done++;
       end
     end
@@ -386,6 +405,8 @@ module drain_check #(
         set_drain_cycles = 0;
         set_idle_cycles = 0;
         set_first_sop_seen = 1'b0;
+        set_gap_cycles = 0;
+        set_start_least = 8;
         set_packets = 0;
         set_errors = 0;
         for (int zone = 0; zone < 16; zone++) begin
@@ -714,9 +735,10 @@ module drain_check #(
       errors++;
     end
 
-    $display("case %-6s B=%0d frame %0d RAW %0d: drain %0d cycles (bound %0d, e-f %0d), first sop %0d, idle in packets %0d, tags at pointer 28-31 %0d, credit delay %0d, STATUS read ready after %0d pclk: %s",
-             name, BLOCK_BINS, frame, set_raw, result_drain_cycles, drain_bound, result_latency,
-             result_first_sop, result_idle_cycles, tags_late, credit_delay, latency, errors == 0 ? "pass" : "FAIL");
+    $display("case %-6s B=%0d frame %0d RAW %0d START_CREDITS %0d: drain %0d cycles (bound %0d, e-f %0d), first sop %0d, idle in packets %0d, idle between packets %0d, fewest credits at a header %0d, tags at pointer 28-31 %0d, credit delay %0d, STATUS read ready after %0d pclk: %s",
+             name, BLOCK_BINS, frame, set_raw, mode_start_credits, result_drain_cycles, drain_bound, result_latency,
+             result_first_sop, result_idle_cycles, result_gap_cycles, result_start_least, tags_late, credit_delay, latency,
+             errors == 0 ? "pass" : "FAIL");
     if (errors == 0) begin
       passed++;
     end else begin
@@ -727,9 +749,10 @@ module drain_check #(
     credit_mismatches = 0;
   endtask
 
-  string       case_names [CASES] = '{"raw", "mixed", "wide", "full", "dense", "starve", "empty"};
-  bit          case_raw [CASES] = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0};
-  int unsigned case_credit_delay [CASES] = '{2, 2, 2, 2, 2, 12, 2};
+  string       case_names [CASES] = '{"raw", "mixed", "wide", "full", "dense", "starve", "raw7", "full7", "mixed4", "empty"};
+  bit          case_raw [CASES] = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
+  int unsigned case_credit_delay [CASES] = '{2, 2, 2, 2, 2, 12, 2, 2, 2, 2};
+  int unsigned case_start_credits [CASES] = '{0, 0, 0, 0, 0, 0, 7, 7, 4, 0};
 
   initial begin
     logic [31:0] data;
@@ -775,7 +798,7 @@ module drain_check #(
       frame_start = sync_cycle;
 
       // Mode for the drain of this frame
-      apb_write_register(ADDR_MODE, {30'b0, case_raw[index], index < CASES - 1 ? 1'b1 : 1'b0});
+      apb_write_register(ADDR_MODE, {27'b0, 3'(mode_start_credits), case_raw[index], index < CASES - 1 ? 1'b1 : 1'b0});
       mode_raw = case_raw[index];
       mode_enable = index < CASES - 1;
 
@@ -798,6 +821,18 @@ module drain_check #(
       end
       credit_delay = case_credit_delay[index];
 
+      // Start threshold for the drain of this frame, landed before the next frame sync
+      if (case_start_credits[index] != mode_start_credits) begin
+        apb_write_register(ADDR_MODE, {27'b0, 3'(case_start_credits[index]), mode_raw, mode_enable});
+        repeat (20) @(negedge pclk);
+        mode_start_credits = case_start_credits[index];
+        apb_read_register(ADDR_MODE, data, latency);
+        if (data != {27'b0, 3'(mode_start_credits), mode_raw, mode_enable}) begin
+          $display("  error: MODE reads %08h", data);
+          failed++;
+        end
+      end
+
       // Plan for the next frame
       while (plan_playing) begin
         @(posedge clk);
@@ -805,10 +840,10 @@ module drain_check #(
       if (index < CASES - 1) begin
         plan_clear();
         case (index + 1)
-          1: plan_mixed(FRAME_CYCLES - 300);
+          1, 8: plan_mixed(FRAME_CYCLES - 300);
           2: plan_wide();
-          3: plan_full();
-          4, 5: plan_random(FRAME_CYCLES - 100);
+          3, 7: plan_full();
+          4, 5, 6: plan_random(FRAME_CYCLES - 100);
           default: begin
           end
         endcase
diff --git a/model/hdma_model.sv b/model/hdma_model.sv
index 1250b3b..3e7b6ea 100644
--- a/model/hdma_model.sv
+++ b/model/hdma_model.sv
@@ -149,6 +149,7 @@ module hdma_model #(
   logic [15:0] overrun_count;
   logic        cfg_enable;
   logic        cfg_raw;
+  logic [2:0]  cfg_start_credits;
   logic        set_done;
   logic        sync_handled;
   logic        sync_refused;
@@ -624,6 +625,7 @@ module hdma_model #(
   logic [2:0]  prefetch_count [4];
   logic [4:0]  credits_available;
   logic [33:0] turn_head;
+  logic        start_allowed;
   logic        grant;
   logic        credit_dropped;
   logic        credit_error_set;
@@ -632,8 +634,11 @@ module hdma_model #(
   assign turn_head = prefetch_word[turn][0];
 
   // Grant rule
+  // A header also needs the credits available to reach START_CREDITS, the
+  // port's credit included. Words inside a packet need one credit each.
   always_comb begin
-    grant = credits_available != 0 && prefetch_count[turn] != 0 && (under_way || turn_head[WORD_FIRST]);
+    start_allowed = credits_available >= 5'(cfg_start_credits);
+    grant = credits_available != 0 && prefetch_count[turn] != 0 && (under_way || (turn_head[WORD_FIRST] && start_allowed));
     credit_dropped = credit_port && credits == 4'(LINK_CREDITS) && !grant;
     credit_error_set = credit_dropped && first_word_sent;
   end
@@ -726,7 +731,7 @@ module hdma_model #(
 
   // Core side of the crossings, STATUS and snapshot
 
-  logic [3:0]  cfg_bus = '0;
+  logic [6:0]  cfg_bus = '0;
   logic        cfg_req;
   logic [1:0]  cfg_req_sync;
   logic        cfg_ack;
@@ -756,6 +761,7 @@ module hdma_model #(
       snap_ack <= 1'b0;
       cfg_enable <= 1'b0;
       cfg_raw <= 1'b0;
+      cfg_start_credits <= '0;
       status_overrun <= 1'b0;
       status_credit_error <= 1'b0;
     end else begin : core_registers
@@ -780,6 +786,7 @@ module hdma_model #(
         if (cfg_req_sync[1] != cfg_ack) begin
           cfg_enable <= cfg_bus[0];
           cfg_raw <= cfg_bus[1];
+          cfg_start_credits <= cfg_bus[6:4];
           clear_overrun = cfg_bus[2];
           clear_credit_error = cfg_bus[3];
           cfg_ack <= cfg_req_sync[1];
@@ -819,6 +826,7 @@ module hdma_model #(
 
   apb_state_t  apb_state;
   logic [1:0]  mode;
+  logic [2:0]  start_credits;
   logic        cfg_pending;
   logic [1:0]  clear_pending;
   logic [5:0]  read_register;
@@ -831,7 +839,7 @@ module hdma_model #(
   // Held configuration, changed only by a transfer
   always_ff @(posedge pclk) begin
     if (cfg_start) begin
-      cfg_bus <= {clear_pending, mode};
+      cfg_bus <= {start_credits, clear_pending, mode};
     end
   end
 
@@ -839,6 +847,7 @@ module hdma_model #(
     if (!apb_rst_n) begin
       apb_state <= APB_IDLE;
       mode <= '0;
+      start_credits <= '0;
       cfg_req <= 1'b0;
       cfg_pending <= 1'b1;
       clear_pending <= '0;
@@ -881,9 +890,10 @@ module hdma_model #(
             if (offset == REG_MODE) begin
               if (apb_write) begin
                 mode <= apb_wdata[1:0];
+                start_credits <= apb_wdata[4:2];
                 pending = 1'b1;
               end else begin
-                apb_rdata <= {30'b0, mode};
+                apb_rdata <= {27'b0, start_credits, mode};
               end
             end else if (offset == REG_INFO) begin
               if (!apb_write) begin
diff --git a/rtl/hdma.sv b/rtl/hdma.sv
index 5ae61d1..d41dfe9 100644
--- a/rtl/hdma.sv
+++ b/rtl/hdma.sv
@@ -44,6 +44,7 @@ module hdma #(
   logic [3:0]   xfer_credit;
   logic         cfg_enable;
   logic         cfg_raw;
+  logic [2:0]   cfg_start_credits;
   logic         clear_overrun;
   logic         clear_credit_error;
   logic         set_done;
@@ -55,7 +56,7 @@ module hdma #(
   logic [31:0]  frame_count;
   logic [31:0]  drain_count;
   logic [15:0]  overrun_count;
-  logic [3:0]   cfg_bus;
+  logic [6:0]   cfg_bus;
   logic         cfg_req;
   logic         cfg_ack;
   logic         snap_req;
@@ -203,7 +204,8 @@ module hdma #(
     .link_eop            (link_eop),
     .set_done            (set_done),
     .status_credit_error (status_credit_error),
-    .clear_credit_error  (clear_credit_error)
+    .clear_credit_error  (clear_credit_error),
+    .start_credits       (cfg_start_credits)
   );
 
   // Register crossings
@@ -227,6 +229,7 @@ module hdma #(
     .overrun_count       (overrun_count),
     .cfg_enable          (cfg_enable),
     .cfg_raw             (cfg_raw),
+    .cfg_start_credits   (cfg_start_credits),
     .clear_overrun       (clear_overrun),
     .clear_credit_error  (clear_credit_error)
   );
diff --git a/rtl/hdma_apb_regs.sv b/rtl/hdma_apb_regs.sv
index 04a3809..b4f2af4 100644
--- a/rtl/hdma_apb_regs.sv
+++ b/rtl/hdma_apb_regs.sv
@@ -12,7 +12,7 @@ module hdma_apb_regs #(
   output logic [31:0] apb_rdata,
   output logic        apb_ready,
   output logic        apb_slverr,
-  output logic [3:0]  cfg_bus,
+  output logic [6:0]  cfg_bus,
   output logic        cfg_req,
   input  logic        cfg_ack,
   output logic        snap_req,
@@ -31,6 +31,7 @@ module hdma_apb_regs #(
   logic        cfg_ack_sync;
   logic        snap_ack_sync;
   logic [1:0]  mode;
+  logic [2:0]  start_credits;
   logic [1:0]  clear_pending;
   logic        cfg_pending;
   logic        waiting;
@@ -109,11 +110,13 @@ module hdma_apb_regs #(
   always_ff @(posedge pclk or negedge preset_n) begin
     if (!preset_n) begin
       mode <= '0;
+      start_credits <= '0;
       cfg_pending <= 1'b1;
       clear_pending <= '0;
     end else begin
       if (mode_write) begin
         mode <= apb_wdata[1:0];
+        start_credits <= apb_wdata[4:2];
       end
       if (mode_write || status_write || !core_running) begin
         cfg_pending <= 1'b1;
@@ -133,7 +136,7 @@ module hdma_apb_regs #(
   // be loading it, so it changes only when a transfer starts.
   always_ff @(posedge pclk) begin
     if (cfg_start) begin
-      cfg_bus <= {clear_pending[1], clear_pending[0], mode[1], mode[0]};
+      cfg_bus <= {start_credits, clear_pending[1], clear_pending[0], mode[1], mode[0]};
     end
   end
 
@@ -178,7 +181,7 @@ module hdma_apb_regs #(
       apb_ready <= (start & ~snapshot_read) | (waiting & (snap_done | ~core_running));
       apb_slverr <= (start & core_error) | (waiting & ~core_running);
       if (start && hit_mode && !apb_write) begin
-        apb_rdata <= {30'd0, mode};
+        apb_rdata <= {27'd0, start_credits, mode};
       end else if (start && hit_info && !apb_write) begin
         apb_rdata <= 32'(BLOCK_BINS);
       end else if (snap_done) begin
diff --git a/rtl/hdma_core_regs.sv b/rtl/hdma_core_regs.sv
index ec69b1e..4cf705d 100644
--- a/rtl/hdma_core_regs.sv
+++ b/rtl/hdma_core_regs.sv
@@ -3,7 +3,7 @@ module hdma_core_regs (
   input  logic        clk,
   input  logic        reset_n,
   input  logic        apb_reset_n,
-  input  logic [3:0]  cfg_bus,
+  input  logic [6:0]  cfg_bus,
   input  logic        cfg_req,
   output logic        cfg_ack,
   input  logic        snap_req,
@@ -19,6 +19,7 @@ module hdma_core_regs (
   input  logic [15:0] overrun_count,
   output logic        cfg_enable,
   output logic        cfg_raw,
+  output logic [2:0]  cfg_start_credits,
   output logic        clear_overrun,
   output logic        clear_credit_error
 );
@@ -80,9 +81,11 @@ module hdma_core_regs (
     if (!reset_n) begin
       cfg_enable <= 1'b0;
       cfg_raw <= 1'b0;
+      cfg_start_credits <= '0;
     end else if (cfg_load) begin
       cfg_enable <= cfg_bus[0];
       cfg_raw <= cfg_bus[1];
+      cfg_start_credits <= cfg_bus[6:4];
     end
   end
 
diff --git a/rtl/hdma_scheduler.sv b/rtl/hdma_scheduler.sv
index 3e25cfd..c2bad3a 100644
--- a/rtl/hdma_scheduler.sv
+++ b/rtl/hdma_scheduler.sv
@@ -13,7 +13,8 @@ module hdma_scheduler (
   output logic         link_eop,
   output logic         set_done,
   output logic         status_credit_error,
-  input  logic         clear_credit_error
+  input  logic         clear_credit_error,
+  input  logic [2:0]   start_credits
 );
 
   logic        gated_clk;
@@ -32,6 +33,7 @@ module hdma_scheduler (
   logic        turn_first;
   logic        turn_last;
   logic        credit_available;
+  logic        start_allowed;
   logic        grant;
   logic        credit_drop;
 
@@ -109,8 +111,11 @@ module hdma_scheduler (
   assign turn_last = turn_entry[32];
 
   // Grant from local state only
+  // A packet starts only once the credits held, the one registered this cycle
+  // included, reach the threshold. Words inside a packet need one credit each.
   assign credit_available = (credit_count != 4'd0) | credit_port;
-  assign grant = credit_available & turn_valid & (in_packet | turn_first);
+  assign start_allowed = credit_count + {3'b000, credit_port} >= {1'b0, start_credits};
+  assign grant = credit_available & turn_valid & (in_packet | turn_first & start_allowed);
   assign credit_drop = credit_port & ~grant & (credit_count == 4'd8);
 
   always_comb begin
