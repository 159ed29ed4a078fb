// Standby wake and reset tests
`timescale 1ns/1ps

`ifndef STANDBY_GATE_ENABLE
`define STANDBY_GATE_ENABLE dut.standby_enable
`endif

module hdma_standby_tb;

  localparam real CLK_PERIOD = 8.333;
  localparam int HISTORY = 1 << 20;
  localparam int TIMINGS = 5;
  localparam int REST_CYCLES = 1000;
  localparam int CLOSE_TIMEOUT = 6000;
  localparam int DRAIN_TIMEOUT = 6000;
  localparam int APB_TIMEOUT = 40;

  localparam logic [7:0] ADDR_MODE = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h04;
  localparam logic [7:0] ADDR_FRAME_COUNT = 8'h08;
  localparam logic [7:0] ADDR_DRAIN_COUNT = 8'h0c;
  localparam logic [7:0] ADDR_OVERRUN_COUNT = 8'h10;
  localparam logic [7:0] ADDR_INFO = 8'h14;

  localparam int OVERRUN = 0;
  localparam int CREDIT_ERROR = 1;
  localparam int READY = 2;
  localparam int FRAME_OPEN = 3;
  localparam int DRAIN_BUSY = 4;

  localparam logic [31:0] MODE_ENABLE = 32'h1;
  localparam logic [31:0] MODE_RAW = 32'h2;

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

  // Run options
  string test_name = "";
  int unsigned seed = 1;
  real pclk_phase = 1.0;
  real reset_ns = 80.0;
  bit no_gate = 1'b0;
  bit gate_checks = 1'b1;
  int errors = 0;

  // Cycle counts, each the number of the cycle under way
  int cycle = 0;
  int pcycle = 0;

  // Report a failed check and go on
  function automatic void fail(input string message);
    errors++;
    $error("WAKE FAIL: test %s cycle %0d: %s", test_name, cycle, message);
  endfunction

  // End the run with its verdict
  task automatic finish_test();
    if (errors == 0 && !gate_checks)
      $display("WAKE TEST %s: PASS, gate checks skipped (+no_gate=1)", test_name);
    else if (errors == 0)
      $display("WAKE TEST %s: PASS", test_name);
    else
      $display("WAKE TEST %s: FAIL, %0d failed checks", test_name, errors);
    $finish;
  endtask

  // Clocks
  always begin
    #(CLK_PERIOD / 2.0) clk = 1'b1;
    #(CLK_PERIOD / 2.0) clk = 1'b0;
  end

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin end
    pclk_phase = 0.7 + real'(seed % 43) * 0.449;
    #(pclk_phase);
    forever #10.0 pclk = ~pclk;
  end

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge pclk) pcycle <= pcycle + 1;

  // Record the standby gate's enable in every cycle
  logic gate_now;
  logic gate_at [HISTORY];
  int last_fall = -1;
  int last_rise = -1;
  bit gate_watch = 1'b0;
  bit gate_log = 1'b0;

`ifdef WAKE_GATE_ABSENT
  assign gate_now = 1'bx;
`else
  assign gate_now = `STANDBY_GATE_ENABLE;
`endif

  always @(negedge clk) begin
    gate_at[cycle % HISTORY] = gate_now;
    if (gate_checks && gate_watch) begin
      if (gate_now !== 1'b0 && gate_now !== 1'b1)
        fail($sformatf("standby gate enable is %b", gate_now));
      if (gate_now === 1'b0 && gate_at[(cycle - 1) % HISTORY] === 1'b1)
        last_fall = cycle;
      if (gate_now === 1'b1 && gate_at[(cycle - 1) % HISTORY] === 1'b0)
        last_rise = cycle;
      if (gate_log && gate_now !== gate_at[(cycle - 1) % HISTORY])
        $display("[%0d] gate %s", cycle, gate_now === 1'b1 ? "open" : gate_now === 1'b0 ? "closed" : "unknown");
    end
  end

  function automatic logic gate_in(input int at);
    return gate_at[at % HISTORY];
  endfunction

  // See the gate closed in every cycle from first to last
  function automatic void expect_closed(input int first, input int last, input string what);
    if (!gate_checks) return;
    for (int at = first; at <= last; at++)
      if (gate_in(at) !== 1'b0) begin
        fail($sformatf("%s: gate open in cycle %0d, expected closed from %0d to %0d", what, at, first, last));
        return;
      end
  endfunction

  // See the gate open in every cycle from first to last
  function automatic void expect_open(input int first, input int last, input string what);
    if (!gate_checks) return;
    for (int at = first; at <= last; at++)
      if (gate_in(at) !== 1'b1) begin
        fail($sformatf("%s: gate closed in cycle %0d, expected open from %0d to %0d", what, at, first, last));
        return;
      end
  endfunction

  // See the gate open in at least one cycle from first to last
  function automatic void expect_opened(input int first, input int last, input string what);
    if (!gate_checks) return;
    for (int at = first; at <= last; at++)
      if (gate_in(at) === 1'b1) return;
    fail($sformatf("%s: gate never opened from cycle %0d to %0d", what, first, last));
  endfunction

  // Clock domain steps, just after the falling edge, once the gate is recorded
  task automatic step();
    @(negedge clk);
    #0.01;
    ev_valid = '0;
    frame_sync = 1'b0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) step();
  endtask

  task automatic wait_until(input int at);
    if (cycle > at) fail($sformatf("stimulus cycle %0d already past", at));
    while (cycle < at) step();
  endtask

  // Last cycle with a stimulus that needs the core
  int last_wake = 0;

  // Drive an event or a frame sync in the current cycle
  function automatic void set_event(input int lane, input int zone, input int bin);
    ev_valid[lane] = 1'b1;
    ev_zone[2 * lane +: 2] = 2'(zone);
    ev_bin[8 * lane +: 8] = 8'(bin);
    last_wake = cycle;
  endfunction

  function automatic void set_sync();
    frame_sync = 1'b1;
    last_wake = cycle;
  endfunction

  // Wait for the gate to close after the last stimulus that needs the core
  // Without a gate the block is taken to rest 64 cycles after that stimulus.
  task automatic wait_close(input string what, output int closed);
    int start = cycle;
    if (!gate_checks) begin
      while (cycle < last_wake + 64) step();
      closed = cycle;
      return;
    end
    while (last_fall <= last_wake) begin
      step();
      // A stimulus that never opened the gate is reported, and the test goes on from now
      if (last_rise <= last_wake && gate_in(cycle - 1) === 1'b0 && cycle > last_wake + 64) begin
        fail($sformatf("%s: gate never opened after the stimulus in cycle %0d", what, last_wake));
        closed = cycle;
        return;
      end
      if (cycle - start > CLOSE_TIMEOUT) begin
        fail($sformatf("%s: gate not closed within %0d cycles of the stimulus in cycle %0d", what, CLOSE_TIMEOUT, last_wake));
        finish_test();
      end
    end
    closed = last_fall;
  endtask

  // Wait for rest and a few closed cycles, for a stimulus whose timing is free
  task automatic wait_rest(input string what, output int closed);
    wait_close(what, closed);
    while (cycle < closed + 5) step();
  endtask

  // Stimulus cycle of a timing: cycles 1 to 4 of the rest, or after a long rest
  function automatic int timing_cycle(input int closed, input int timing);
    return timing < 4 ? closed + timing : closed + REST_CYCLES + 17;
  endfunction

  function automatic string timing_name(input int timing);
    return timing < 4 ? $sformatf("in cycle %0d after the gate closed", timing + 1)
                      : $sformatf("after a rest of %0d cycles", REST_CYCLES + 17);
  endfunction

  // Link partner: count words, decode packets and return credits
  int block_bins = 32;
  int outstanding = 0;
  int credit_keep = 0;
  bit credit_hold = 1'b0;
  int owed = 0;
  int credit_due[$];
  int manual_credits[$];
  int words_total = 0;
  int sets_done = 0;
  int set_end = 0;
  int packets_in_set = 0;
  bit in_packet = 1'b0;
  bit link_watch = 1'b0;
  logic [31:0] header;
  logic [31:0] code_words[$];
  int got_hist [16][256];
  int got_frame [16];
  bit got_raw [16];

  always @(posedge clk) begin
    if (link_watch) begin
      if (link_valid === 1'b1) begin
        words_total++;
        outstanding++;
        if (outstanding > 8) fail($sformatf("a word left with %0d credits used of 8", outstanding));
        if (credit_keep > 0) credit_keep--;
        else if (credit_hold) owed++;
        else credit_due.push_back(cycle + 2);
        take_word(link_data, link_sop, link_eop);
      end else if (link_valid !== 1'b0 || link_sop !== 1'b0 || link_eop !== 1'b0 || link_data !== 32'd0) begin
        fail($sformatf("idle link shows valid %b sop %b eop %b data %h", link_valid, link_sop, link_eop, link_data));
      end
    end
  end

  // Drive link_credit after the test has set up the cycle
  always begin
    @(negedge clk);
    #0.02;
    while (manual_credits.size() > 0 && manual_credits[0] < cycle) begin
      fail($sformatf("credit pulse for cycle %0d set too late", manual_credits[0]));
      void'(manual_credits.pop_front());
    end
    if (manual_credits.size() > 0 && manual_credits[0] == cycle) begin
      void'(manual_credits.pop_front());
      link_credit = 1'b1;
    end else if (credit_due.size() > 0 && credit_due[0] <= cycle) begin
      void'(credit_due.pop_front());
      outstanding--;
      link_credit = 1'b1;
    end else begin
      link_credit = 1'b0;
    end
  end

  // Return a credit in a given cycle, counted by the block or not
  function automatic void credit_at(input int at, input bit counted);
    manual_credits.push_back(at);
    if (counted) outstanding--;
    last_wake = at > last_wake ? at : last_wake;
  endfunction

  // Return the credits held back, one a cycle
  function automatic void release_owed();
    for (int index = 0; index < owed; index++) credit_due.push_back(cycle + 1 + index);
    owed = 0;
    credit_hold = 1'b0;
  endfunction

  // Forget credits owed from before a core reset
  function automatic void link_reset();
    credit_due.delete();
    outstanding = 0;
    owed = 0;
    credit_keep = 0;
    in_packet = 1'b0;
    packets_in_set = 0;
  endfunction

  function automatic int zone_in_turn(input int index);
    return 4 * (index % 4) + index / 4;
  endfunction

  function automatic void take_word(input logic [31:0] data, input logic sop, input logic eop);
    if (sop) begin
      if (in_packet) fail("header inside a packet");
      if (eop) fail("header with end of packet");
      in_packet = 1'b1;
      header = data;
      code_words.delete();
      return;
    end
    if (!in_packet) begin
      fail($sformatf("code word %h outside a packet", data));
      return;
    end
    code_words.push_back(data);
    if (eop) begin
      decode_packet();
      in_packet = 1'b0;
      packets_in_set++;
      if (packets_in_set == 16) begin
        packets_in_set = 0;
        sets_done++;
        set_end = cycle;
      end
    end
  endfunction

  // Decode one zone packet into its 256 bins
  function automatic void decode_packet();
    int zone = header[3:0];
    int size_code = block_bins == 8 ? 0 : block_bins == 16 ? 1 : 2;
    bit raw = header[6];
    int position = 0;
    int total = code_words.size() * 32;
    int block = 0;
    int blocks = 256 / block_bins;
    int width;
    int tag;
    int largest;
    logic [31:0] plane;
    if (zone != zone_in_turn(packets_in_set))
      fail($sformatf("packet %0d of the set is zone %0d, expected %0d", packets_in_set, zone, zone_in_turn(packets_in_set)));
    if (header[5:4] != 2'(size_code)) fail($sformatf("zone %0d header block size %0d", zone, header[5:4]));
    if (header[15:7] != 9'd0) fail($sformatf("zone %0d header bits 15:7 are %h", zone, header[15:7]));
    got_frame[zone] = header[31:16];
    got_raw[zone] = raw;
    for (int bin = 0; bin < 256; bin++) got_hist[zone][bin] = 0;
    while (block < blocks) begin
      if (position + 5 > total) begin
        fail($sformatf("zone %0d code ends inside block %0d", zone, block));
        return;
      end
      tag = stream_bits(position, 5);
      position += 5;
      if (tag >= 1 && tag <= 16) begin
        width = tag;
        if (raw && width != 16) fail($sformatf("zone %0d RAW block %0d has width %0d", zone, block, width));
        if (position + width * block_bins > total) begin
          fail($sformatf("zone %0d code ends inside block %0d", zone, block));
          return;
        end
        for (int bit_index = 0; bit_index < width; bit_index++) begin
          plane = stream_bits(position, block_bins);
          position += block_bins;
          for (int bin = 0; bin < block_bins; bin++)
            got_hist[zone][block * block_bins + bin] |= int'(plane[bin]) << bit_index;
        end
        largest = 0;
        for (int bin = 0; bin < block_bins; bin++)
          if (got_hist[zone][block * block_bins + bin] > largest) largest = got_hist[zone][block * block_bins + bin];
        if (!raw && largest < (1 << (width - 1)))
          fail($sformatf("zone %0d block %0d has width %0d for a largest bin of %0d", zone, block, width, largest));
        block++;
      end else if (tag >= 17) begin
        if (raw) fail($sformatf("zone %0d RAW packet has run tag %0d", zone, tag));
        block += tag - 16;
        if (block > blocks) fail($sformatf("zone %0d run passes the end of the zone", zone));
      end else begin
        fail($sformatf("zone %0d block %0d has tag 0", zone, block));
        return;
      end
    end
    if (code_words.size() != (position + 31) / 32)
      fail($sformatf("zone %0d packet has %0d code words for %0d bits", zone, code_words.size(), position));
    else if (position < total && stream_bits(position, total - position) != 0)
      fail($sformatf("zone %0d padding is not zero", zone));
  endfunction

  // Bits of the code stream, bit 0 of the first code word first
  function automatic logic [31:0] stream_bits(input int position, input int count);
    logic [31:0] value = '0;
    for (int index = 0; index < count; index++)
      value[index] = code_words[(position + index) / 32][(position + index) % 32];
    return value;
  endfunction

  // Expected state of the block, from the specification
  int exp_open [16][256];
  int exp_drain [16][256];
  int exp_drain_frame = 0;
  bit exp_drain_raw = 1'b0;
  bit exp_frame_open = 1'b0;
  bit exp_busy = 1'b0;
  bit exp_ready = 1'b0;
  bit exp_overrun = 1'b0;
  bit exp_credit_error = 1'b0;
  int exp_frames = 0;
  int exp_drains = 0;
  int exp_overruns = 0;
  logic [31:0] exp_mode = '0;
  logic [31:0] core_mode = '0;

  function automatic void clear_open();
    for (int zone = 0; zone < 16; zone++)
      for (int bin = 0; bin < 256; bin++) exp_open[zone][bin] = 0;
  endfunction

  // Count an event that reaches an open frame
  function automatic void expect_event(input int lane, input int zone, input int bin);
    if (exp_frame_open) exp_open[4 * lane + zone][bin]++;
  endfunction

  // Handle a frame sync as the frame controller's table gives it
  function automatic void expect_sync();
    if (!exp_ready) return;
    if (exp_busy) begin
      exp_overrun = 1'b1;
      exp_overruns++;
    end else if (exp_frame_open) begin
      exp_drain = exp_open;
      exp_drain_frame = exp_frames - 1;
      exp_drain_raw = core_mode[1];
      exp_busy = 1'b1;
      clear_open();
      exp_frame_open = core_mode[0];
      if (core_mode[0]) exp_frames++;
    end else if (core_mode[0]) begin
      exp_frame_open = 1'b1;
      exp_frames++;
    end
  endfunction

  // A core reset clears the core's state, and MODE is sent again afterwards
  function automatic void expect_core_reset();
    clear_open();
    exp_frame_open = 1'b0;
    exp_busy = 1'b0;
    exp_ready = 1'b0;
    exp_overrun = 1'b0;
    exp_credit_error = 1'b0;
    exp_frames = 0;
    exp_drains = 0;
    exp_overruns = 0;
    core_mode = exp_mode;
  endfunction

  function automatic logic [31:0] expected_status();
    logic [31:0] value = '0;
    value[OVERRUN] = exp_overrun;
    value[CREDIT_ERROR] = exp_credit_error;
    value[READY] = exp_ready;
    value[FRAME_OPEN] = exp_frame_open;
    value[DRAIN_BUSY] = exp_busy;
    return value;
  endfunction

  function automatic int events_in(input int hist [16][256]);
    int total = 0;
    for (int zone = 0; zone < 16; zone++)
      for (int bin = 0; bin < 256; bin++) total += hist[zone][bin];
    return total;
  endfunction

  // Wait for the next frame set on the link and compare it with the drained frame
  // Return in the cycle after the last end of packet, before the gate can close.
  task automatic check_drain(input int sets_before, input string what);
    int start = cycle;
    while (sets_done == sets_before) begin
      step();
      if (cycle - start > DRAIN_TIMEOUT) begin
        fail($sformatf("%s: no frame set on the link within %0d cycles", what, DRAIN_TIMEOUT));
        finish_test();
      end
    end
    for (int zone = 0; zone < 16; zone++) begin
      if (got_frame[zone] != (exp_drain_frame & 16'hffff))
        fail($sformatf("%s: zone %0d header frame %0d, expected %0d", what, zone, got_frame[zone], exp_drain_frame));
      if (got_raw[zone] != exp_drain_raw)
        fail($sformatf("%s: zone %0d header RAW %0d, expected %0d", what, zone, got_raw[zone], exp_drain_raw));
      for (int bin = 0; bin < 256; bin++)
        if (got_hist[zone][bin] != exp_drain[zone][bin])
          fail($sformatf("%s: zone %0d bin %0d read out %0d, expected %0d", what, zone, bin, got_hist[zone][bin], exp_drain[zone][bin]));
    end
    $display("[%0d] %s: frame %0d read out, %0d events, RAW %0d, last end of packet in cycle %0d",
             cycle, what, exp_drain_frame, events_in(exp_drain), exp_drain_raw, set_end);
    exp_busy = 1'b0;
    exp_drains++;
    last_wake = set_end;
  endtask

  // APB transfers, driven from the falling pclk edge
  task automatic apb_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit slverr, output int latency, output int done_cycle);
    int start;
    @(negedge pclk);
    start = pcycle;
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = addr;
    apb_wdata = wdata;
    @(negedge pclk);
    apb_enable = 1'b1;
    forever begin
      @(posedge pclk);
      if (apb_ready === 1'b1) begin
        rdata = apb_rdata;
        slverr = apb_slverr;
        latency = pcycle - start;
        done_cycle = cycle;
        break;
      end
      if (pcycle - start > APB_TIMEOUT) begin
        fail($sformatf("APB %s of %s not ready within %0d pclk cycles", write ? "write" : "read", register_name(addr), APB_TIMEOUT));
        finish_test();
      end
    end
    @(negedge pclk);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_wdata = '0;
    // Return in step with the core clock, where the clock side drives
    step();
  endtask

  function automatic string register_name(input logic [7:0] addr);
    case (addr)
      ADDR_MODE: return "MODE";
      ADDR_STATUS: return "STATUS";
      ADDR_FRAME_COUNT: return "FRAME_COUNT";
      ADDR_DRAIN_COUNT: return "DRAIN_COUNT";
      ADDR_OVERRUN_COUNT: return "OVERRUN_COUNT";
      ADDR_INFO: return "INFO";
      default: return $sformatf("offset %h", addr);
    endcase
  endfunction

  // Read a core register and compare it, with the third revision's latency
  task automatic read_core(input logic [7:0] addr, input logic [31:0] expected, input string what,
                           output int done_cycle);
    logic [31:0] data;
    bit slverr;
    int latency;
    apb_access(1'b0, addr, '0, data, slverr, latency, done_cycle);
    if (slverr) fail($sformatf("%s: %s read ended with apb_slverr", what, register_name(addr)));
    else if (data !== expected) fail($sformatf("%s: %s reads %h, expected %h", what, register_name(addr), data, expected));
    if (latency < 6 || latency > 8) fail($sformatf("%s: %s read ready in s+%0d, expected s+6 to s+8", what, register_name(addr), latency));
    $display("[%0d] %s: %s reads %h, ready in s+%0d", cycle, what, register_name(addr), data, latency);
  endtask

  task automatic check_status(input string what);
    int done_cycle;
    read_core(ADDR_STATUS, expected_status(), what, done_cycle);
  endtask

  // MODE, STATUS and the three counters
  task automatic check_counters(input string what);
    logic [31:0] data;
    bit slverr;
    int latency;
    int done_cycle;
    apb_access(1'b0, ADDR_MODE, '0, data, slverr, latency, done_cycle);
    if (slverr || latency != 1 || data !== exp_mode)
      fail($sformatf("%s: MODE reads %h slverr %0d in s+%0d, expected %h", what, data, slverr, latency, exp_mode));
    read_core(ADDR_STATUS, expected_status(), what, done_cycle);
    read_core(ADDR_FRAME_COUNT, exp_frames, what, done_cycle);
    read_core(ADDR_DRAIN_COUNT, exp_drains, what, done_cycle);
    read_core(ADDR_OVERRUN_COUNT, exp_overruns, what, done_cycle);
  endtask

  // Write MODE, which the core copies and uses from the next frame sync
  task automatic write_mode(input logic [31:0] value, input string what, output int start_cycle);
    logic [31:0] data;
    bit slverr;
    int latency;
    int done_cycle;
    start_cycle = cycle;
    last_wake = cycle;
    apb_access(1'b1, ADDR_MODE, value, data, slverr, latency, done_cycle);
    if (slverr || latency != 1) fail($sformatf("%s: MODE write slverr %0d in s+%0d", what, slverr, latency));
    exp_mode = value;
    core_mode = value;
    $display("[%0d] %s: MODE write of %h started in cycle %0d", cycle, what, value, start_cycle);
  endtask

  // Clear STATUS bits with a write of ones, which also sends MODE again
  task automatic write_status(input logic [31:0] bits, input string what, output int start_cycle);
    logic [31:0] data;
    bit slverr;
    int latency;
    int done_cycle;
    start_cycle = cycle;
    last_wake = cycle;
    apb_access(1'b1, ADDR_STATUS, bits, data, slverr, latency, done_cycle);
    if (slverr || latency != 1) fail($sformatf("%s: STATUS write slverr %0d in s+%0d", what, slverr, latency));
    if (bits[OVERRUN]) exp_overrun = 1'b0;
    if (bits[CREDIT_ERROR]) exp_credit_error = 1'b0;
  endtask

  // See the gate open for the configuration transfer of a write
  // The core's copy follows within 10 pclk cycles (24 core cycles) of the
  // write's start cycle, which begins up to 2 core cycles after the call.
  task automatic check_transfer_wake(input int start_cycle, input string what);
    while (cycle <= start_cycle + 26) step();
    expect_opened(start_cycle, start_cycle + 26, $sformatf("%s, configuration transfer", what));
  endtask

  // Frame sync in the current cycle, with the expected outcome
  task automatic frame_sync_now(input string what);
    set_sync();
    expect_sync();
    $display("[%0d] %s: frame sync", cycle, what);
    step();
  endtask

  // Wake the block without changing what the tests check, to time the next rest
  // The event counts in an open frame and is dropped otherwise, and its port
  // register opens the gate either way.
  task automatic nudge();
    set_event(3, 3, 8'hee);
    expect_event(3, 3, 8'hee);
    step();
  endtask

  // Assert both resets, wait for the zero-fill and read INFO and STATUS
  task automatic power_on();
    logic [31:0] data;
    bit slverr;
    int latency;
    int done_cycle;
    #0.5;
    rst_n = 1'b0;
    presetn = 1'b0;
    #(reset_ns);
    rst_n = 1'b1;
    presetn = 1'b1;
    idle(3);
    gate_watch = 1'b1;
    link_watch = 1'b1;
    idle(530);
    apb_access(1'b0, ADDR_INFO, '0, data, slverr, latency, done_cycle);
    if (slverr || data[31:6] != 0 || !(data[5:0] inside {6'd8, 6'd16, 6'd32}))
      fail($sformatf("INFO reads %h slverr %0d", data, slverr));
    else block_bins = data[5:0];
    expect_core_reset();
    exp_ready = 1'b1;
    check_counters("power on");
    $display("[%0d] power on: ready, %0d bins a block", cycle, block_bins);
  endtask

  // Ready, ENABLE written and frame 0 open
  task automatic start_block();
    int start_cycle;
    int closed;
    power_on();
    write_mode(MODE_ENABLE, "start", start_cycle);
    check_transfer_wake(start_cycle, "start");
    wait_rest("start", closed);
    frame_sync_now("start");
  endtask

  // Wake by an event on one lane, read out at the next frame sync
  task automatic test_event(input int lane);
    int closed;
    int at;
    int zone;
    int bin;
    int sets_before;
    int bin_values [TIMINGS] = '{8'h00, 8'hff, 8'h81, 8'h3c, 8'h7e};
    start_block();
    for (int timing = 0; timing < TIMINGS; timing++) begin
      string what = $sformatf("event on lane %0d %s", lane, timing_name(timing));
      wait_close(what, closed);
      at = timing_cycle(closed, timing);
      wait_until(at);
      zone = (timing + lane) % 4;
      bin = bin_values[timing] ^ lane;
      set_event(lane, zone, bin);
      expect_event(lane, zone, bin);
      step();
      idle(3);
      expect_closed(closed, at, what);
      expect_open(at + 1, at + 1, what);
      $display("[%0d] %s: zone %0d bin %0d in cycle %0d, gate closed from %0d", cycle, what, 4 * lane + zone, bin, at, closed);
      check_counters(what);
      wait_rest(what, closed);
      sets_before = sets_done;
      frame_sync_now($sformatf("%s, readout", what));
      expect_closed(closed, cycle - 1, what);
      check_drain(sets_before, what);
    end
    check_counters("end");
  endtask

  // Event pipeline of one lane with nothing else under way
  // A lone event holds the gate open from its port cycle to its A3 cycle, with
  // A1 alone in its own cycle. Two events on one word two cycles apart make the
  // second take its word from A3 instead of the bank, so no read is in flight
  // behind it and A2 alone holds the gate open for one cycle.
  task automatic test_event_pipeline();
    int closed;
    int at;
    int lane;
    int zone;
    int bin;
    int sets_before;
    start_block();
    for (int timing = 0; timing < TIMINGS; timing++) begin
      string what = $sformatf("lone event %s", timing_name(timing));
      lane = timing % 4;
      zone = (timing + 1) % 4;
      bin = 8'h40 + 8'(9 * timing);
      wait_close(what, closed);
      at = timing_cycle(closed, timing);
      wait_until(at);
      set_event(lane, zone, bin);
      expect_event(lane, zone, bin);
      step();
      idle(6);
      expect_closed(closed, at, what);
      expect_open(at + 1, at + 5, what);
      $display("[%0d] %s: lane %0d zone %0d bin %0d in cycle %0d, gate closed from %0d",
               cycle, what, lane, 4 * lane + zone, bin, at, closed);

      what = $sformatf("two events on one word %s", timing_name(timing));
      nudge();
      wait_close(what, closed);
      at = timing_cycle(closed, timing);
      wait_until(at);
      set_event(lane, zone, bin);
      expect_event(lane, zone, bin);
      step();
      step();
      set_event(lane, zone, bin ^ 1);
      expect_event(lane, zone, bin ^ 1);
      step();
      idle(8);
      expect_closed(closed, at, what);
      expect_open(at + 1, at + 7, what);
      $display("[%0d] %s: lane %0d zone %0d bins %0d and %0d in cycles %0d and %0d, gate closed from %0d",
               cycle, what, lane, 4 * lane + zone, bin, bin ^ 1, at, at + 2, closed);
      wait_rest(what, closed);
      sets_before = sets_done;
      frame_sync_now($sformatf("%s, readout", what));
      check_drain(sets_before, what);
    end
    check_counters("end");
  endtask

  // Wake by a frame sync that swaps, and by one that opens a frame
  task automatic test_frame_sync();
    int closed;
    int at;
    int sets_before;
    int words_before;
    int start_cycle;
    start_block();
    for (int timing = 0; timing < TIMINGS; timing++) begin
      string what = $sformatf("frame sync that swaps %s", timing_name(timing));
      nudge();
      wait_close(what, closed);
      at = timing_cycle(closed, timing);
      wait_until(at);
      sets_before = sets_done;
      set_event(timing % 4, timing % 4, 8'h10 + timing);
      frame_sync_now(what);
      // The event in the cycle of the swap counts in the new frame
      expect_event(timing % 4, timing % 4, 8'h10 + timing);
      idle(3);
      expect_closed(closed, at, what);
      expect_open(at + 1, at + 1, what);
      check_drain(sets_before, what);
      check_counters(what);

      what = $sformatf("frame sync that opens a frame %s", timing_name(timing));
      write_mode(32'h0, what, start_cycle);
      check_transfer_wake(start_cycle, what);
      wait_rest(what, closed);
      sets_before = sets_done;
      frame_sync_now($sformatf("%s, closing sync", what));
      check_drain(sets_before, $sformatf("%s, closing sync", what));
      check_counters(what);
      write_mode(MODE_ENABLE, what, start_cycle);
      wait_close(what, closed);
      at = timing_cycle(closed, timing);
      wait_until(at);
      words_before = words_total;
      frame_sync_now(what);
      idle(3);
      expect_closed(closed, at, what);
      expect_open(at + 1, at + 1, what);
      expect_opened(start_cycle, start_cycle + 26, $sformatf("%s, configuration transfer", what));
      idle(400);
      if (words_total != words_before) fail($sformatf("%s: %0d words on the link after a frame opened", what, words_total - words_before));
      check_counters(what);
      wait_rest(what, closed);
      set_event(1, 2, 8'hc3 - timing);
      expect_event(1, 2, 8'hc3 - timing);
      step();
    end
  endtask

  // Wake by a credit return, counted below 8 credits and flagged at 8
  task automatic test_credit(input bit at_full);
    int closed;
    int at;
    int sets_before;
    int start_cycle;
    start_block();
    for (int timing = 0; timing < TIMINGS; timing++) begin
      string what = $sformatf("credit return at %0d credits %s", at_full ? 8 : 7, timing_name(timing));
      wait_rest(what, closed);
      sets_before = sets_done;
      // Keep one credit back in the link partner, so that the block holds 7
      credit_keep = at_full ? 0 : 1;
      frame_sync_now($sformatf("%s, drain", what));
      check_drain(sets_before, what);
      wait_close(what, closed);
      at = timing_cycle(closed, timing);
      wait_until(at);
      credit_at(at, !at_full);
      step();
      idle(3);
      expect_closed(closed, at, what);
      expect_open(at + 1, at + 1, what);
      $display("[%0d] %s: link_credit in cycle %0d, gate closed from %0d", cycle, what, at, closed);
      if (at_full) exp_credit_error = 1'b1;
      check_status(what);
      if (!at_full) begin
        // The block now holds 8, so one more return sets CREDIT_ERROR
        credit_at(cycle + 1, 1'b0);
        idle(6);
        exp_credit_error = 1'b1;
        check_status($sformatf("%s, second return", what));
      end
      write_status(32'h2, what, start_cycle);
      check_transfer_wake(start_cycle, what);
      check_status($sformatf("%s, after the clear", what));
    end
    // A credit lost or gained would show in one more return at rest
    wait_rest("last return", closed);
    credit_at(cycle + 1, 1'b0);
    idle(6);
    exp_credit_error = 1'b1;
    check_counters("last return at 8 credits");
  endtask

  // Wake by a MODE write, which takes effect at the next frame sync
  task automatic test_mode_write();
    int closed;
    int at;
    int sets_before;
    int words_before;
    int start_cycle;
    int rest_from;
    logic [31:0] values [3] = '{MODE_ENABLE | MODE_RAW, 32'h0, MODE_ENABLE};
    start_block();
    for (int timing = 0; timing < TIMINGS; timing++) begin
      for (int write = 0; write < 3; write++) begin
        string what = $sformatf("MODE write of %0h %s", values[write], timing_name(timing));
        nudge();
        wait_close(what, closed);
        at = timing_cycle(closed, timing);
        wait_until(at);
        rest_from = closed;
        write_mode(values[write], what, start_cycle);
        wait_close(what, closed);
        expect_closed(rest_from, at, what);
        check_transfer_wake(start_cycle, what);
        wait_rest(what, closed);
        set_event(write, timing % 4, 8'h20 * write + timing);
        expect_event(write, timing % 4, 8'h20 * write + timing);
        step();
        wait_rest(what, closed);
        sets_before = sets_done;
        words_before = words_total;
        frame_sync_now(what);
        if (exp_busy) begin
          check_drain(sets_before, what);
        end else begin
          idle(400);
          if (words_total != words_before) fail($sformatf("%s: %0d words on the link after the frame sync", what, words_total - words_before));
        end
        check_counters(what);
      end
    end
  endtask

  // Wake by a STATUS or counter read, which the always-on registers serve
  task automatic test_read(input bit counters);
    int closed;
    int at;
    int sets_before;
    int done_cycle;
    int start_cycle;
    logic [7:0] addr;
    logic [31:0] expected;
    start_block();
    wait_rest("setup", closed);
    sets_before = sets_done;
    frame_sync_now("setup");
    check_drain(sets_before, "setup");
    wait_rest("setup", closed);
    credit_at(cycle + 1, 1'b0);
    idle(4);
    exp_credit_error = 1'b1;
    for (int timing = 0; timing < TIMINGS; timing++) begin
      string what;
      addr = !counters ? ADDR_STATUS : timing % 2 == 0 ? ADDR_FRAME_COUNT : ADDR_DRAIN_COUNT;
      what = $sformatf("%s read %s", register_name(addr), timing_name(timing));
      nudge();
      wait_close(what, closed);
      at = timing_cycle(closed, timing);
      wait_until(at);
      expected = addr == ADDR_STATUS ? expected_status() : addr == ADDR_FRAME_COUNT ? exp_frames : exp_drains;
      read_core(addr, expected, what, done_cycle);
      if (counters) begin
        read_core(addr == ADDR_FRAME_COUNT ? ADDR_DRAIN_COUNT : ADDR_FRAME_COUNT,
                  addr == ADDR_FRAME_COUNT ? exp_drains : exp_frames, what, done_cycle);
        read_core(ADDR_OVERRUN_COUNT, exp_overruns, what, done_cycle);
      end
      idle(2);
      expect_closed(closed, done_cycle + 1, what);
      // Change the values read next, so that a stale snapshot shows
      write_mode(timing % 2 == 0 ? 32'h0 : MODE_ENABLE, what, start_cycle);
      check_transfer_wake(start_cycle, what);
      if (timing == 2) write_status(32'h2, what, start_cycle);
      wait_rest(what, closed);
      sets_before = sets_done;
      frame_sync_now(what);
      if (exp_busy) check_drain(sets_before, what);
      else idle(20);
    end
  endtask

  // Reset while the gate is closed, at the specification's minimum length
  // Kind 0 is the core reset, 1 the APB reset and 2 both together.
  task automatic test_reset(input int kind);
    int closed;
    int at;
    int sets_before;
    int words_before;
    int done_cycle;
    int start_cycle;
    int release_cycle;
    int first_core_cycle;
    int slverr_latency;
    logic [31:0] data;
    bit slverr;
    int latency;
    bit core = kind != 1;
    bit apb = kind != 0;
    string kind_name = kind == 0 ? "core reset" : kind == 1 ? "APB reset" : "both resets";
    start_block();
    // Set CREDIT_ERROR, which only a core reset clears
    wait_rest("setup", closed);
    sets_before = sets_done;
    frame_sync_now("setup");
    check_drain(sets_before, "setup");
    wait_rest("setup", closed);
    credit_at(cycle + 1, 1'b0);
    idle(4);
    exp_credit_error = 1'b1;
    for (int timing = 0; timing < TIMINGS; timing++) begin
      string what = $sformatf("%s %s", kind_name, timing_name(timing));
      nudge();
      wait_close(what, closed);
      at = timing_cycle(closed, timing);
      wait_until(at);
      if (core) rst_n = 1'b0;
      if (apb) presetn = 1'b0;
      if (core) link_reset();
      $display("[%0d] %s: asserted for %0.1f ns with %0d events in the open frame", cycle, what, reset_ns, events_in(exp_open));
      #(reset_ns);
      rst_n = 1'b1;
      presetn = 1'b1;
      release_cycle = cycle;
      first_core_cycle = release_cycle + 2;
      last_wake = release_cycle;
      if (apb) exp_mode = '0;
      if (core) expect_core_reset();
      core_mode = exp_mode;
      if (core) for (int offset = 0; offset < 3; offset++) credit_at(release_cycle + offset, 1'b0);
      fork
        // Event, frame sync and credit in the first cycles after the release
        begin
          step();
          if (cycle != release_cycle) fail($sformatf("%s: release in cycle %0d, first stimulus in %0d", what, release_cycle, cycle));
          for (int offset = 0; offset < 3; offset++) begin
            set_event(offset, 2, 8'h99);
            expect_event(offset, 2, 8'h99);
            if (core) set_sync();
            step();
          end
        end
        // A STATUS read from the first pclk cycle after the release, then MODE
        begin
          apb_access(1'b0, ADDR_STATUS, '0, data, slverr, slverr_latency, done_cycle);
          if (!slverr) fail($sformatf("%s: first STATUS read gave %h without apb_slverr", what, data));
          if (data !== 32'd0) fail($sformatf("%s: apb_rdata %h with apb_slverr", what, data));
          if (slverr_latency > (apb ? 3 : 1))
            fail($sformatf("%s: first STATUS read ready in s+%0d, expected s+%0d at the latest", what, slverr_latency, apb ? 3 : 1));
          apb_access(1'b0, ADDR_MODE, '0, data, slverr, latency, done_cycle);
          if (slverr || latency != 1 || data !== exp_mode)
            fail($sformatf("%s: MODE reads %h slverr %0d in s+%0d, expected %h", what, data, slverr, latency, exp_mode));
          $display("[%0d] %s: first STATUS read ended with apb_slverr in s+%0d, MODE reads %h", cycle, what, slverr_latency, data);
        end
      join
      expect_closed(closed, at, what);
      if (core) begin
        while (cycle < first_core_cycle + 520) step();
        expect_open(at + 1, first_core_cycle + 511, $sformatf("%s, reset and zero-fill", what));
        exp_ready = 1'b1;
      end else begin
        while (cycle < release_cycle + 30) step();
        expect_opened(release_cycle, release_cycle + 30, $sformatf("%s, transfer after the release", what));
      end
      check_counters(what);
      // The first frame sync uses MODE as it now stands
      wait_rest(what, closed);
      sets_before = sets_done;
      words_before = words_total;
      frame_sync_now($sformatf("%s, first frame sync", what));
      if (exp_busy) check_drain(sets_before, what);
      idle(300);
      if (sets_done == sets_before && words_total != words_before)
        fail($sformatf("%s: %0d words on the link", what, words_total - words_before));
      check_counters(what);
      if (exp_mode != MODE_ENABLE || !exp_frame_open) begin
        write_mode(MODE_ENABLE, what, start_cycle);
        check_transfer_wake(start_cycle, what);
        wait_rest(what, closed);
        frame_sync_now($sformatf("%s, frame sync after ENABLE", what));
        idle(20);
        check_counters(what);
      end
      // An event in the open frame, read out at the next frame sync
      wait_rest(what, closed);
      set_event(3, 0, 8'h17 + timing);
      expect_event(3, 0, 8'h17 + timing);
      step();
      wait_rest(what, closed);
      sets_before = sets_done;
      frame_sync_now(what);
      check_drain(sets_before, what);
      check_counters(what);
      if (core) begin
        wait_rest(what, closed);
        credit_at(cycle + 1, 1'b0);
        idle(4);
        exp_credit_error = 1'b1;
      end
    end
  endtask

  // Frame sync refused while a drain waits for credits
  task automatic test_overrun();
    int closed;
    int at;
    int sets_before;
    int busy_from;
    int start_cycle;
    start_block();
    for (int timing = 0; timing < TIMINGS; timing++) begin
      string what = $sformatf("refused frame sync, drain started %s", timing_name(timing));
      wait_rest(what, closed);
      set_event(timing % 4, 1, 8'h61 + timing);
      expect_event(timing % 4, 1, 8'h61 + timing);
      step();
      wait_close(what, closed);
      at = timing_cycle(closed, timing);
      wait_until(at);
      sets_before = sets_done;
      credit_hold = 1'b1;
      frame_sync_now(what);
      busy_from = at + 1;
      idle(300);
      if (outstanding != 8) fail($sformatf("%s: %0d words on the link without credits back, expected 8", what, outstanding));
      check_status($sformatf("%s, drain stalled", what));
      set_event(3, 2, 8'h0f);
      expect_event(3, 2, 8'h0f);
      step();
      idle(20);
      frame_sync_now($sformatf("%s, refused", what));
      set_event(1, 0, 8'hf0);
      expect_event(1, 0, 8'hf0);
      step();
      idle(20);
      check_counters($sformatf("%s, after the refusal", what));
      if (sets_done != sets_before) fail($sformatf("%s: set ended without credits", what));
      expect_open(busy_from, cycle - 1, $sformatf("%s, drain busy", what));
      release_owed();
      check_drain(sets_before, what);
      idle(2);
      expect_open(busy_from, set_end + 1, $sformatf("%s, drain busy", what));
      wait_close(what, closed);
      $display("[%0d] %s: gate closed in cycle %0d, %0d cycles after the last end of packet", cycle, what, closed, closed - set_end);
      check_counters($sformatf("%s, after the drain", what));
      write_status(32'h1, what, start_cycle);
      check_transfer_wake(start_cycle, what);
      check_counters($sformatf("%s, OVERRUN cleared", what));
    end
  endtask

  // Run the test named by +test=
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    if ($value$plusargs("no_gate=%d", no_gate)) begin end
    if ($value$plusargs("gate_log=%d", gate_log)) begin end
    if ($value$plusargs("reset_ns=%f", reset_ns)) begin end
    if (reset_ns < 80.0) begin
      $error("WAKE FAIL: reset_ns %0.1f is shorter than the minimum of 80 ns", reset_ns);
      $finish;
    end
`ifdef WAKE_GATE_ABSENT
    if (no_gate) begin
      gate_checks = 1'b0;
      $display("WAKE NOTE: the design has no standby gate, so the gate checks are skipped (+no_gate=1)");
    end else begin
      gate_checks = 1'b0;
      fail("the design has no standby gate enable to observe, and +no_gate=1 was not given");
      finish_test();
    end
`else
    if (no_gate) begin
      gate_checks = 1'b0;
      $display("WAKE NOTE: gate checks skipped (+no_gate=1)");
    end
`endif
    $display("WAKE TEST %s: start, seed %0d, pclk phase %0.3f ns, resets %0.1f ns", test_name, seed, pclk_phase, reset_ns);
    case (test_name)
      "event0": test_event(0);
      "event1": test_event(1);
      "event2": test_event(2);
      "event3": test_event(3);
      "event_pipeline": test_event_pipeline();
      "frame_sync": test_frame_sync();
      "credit_count": test_credit(1'b0);
      "credit_error": test_credit(1'b1);
      "mode_write": test_mode_write();
      "status_read": test_read(1'b0);
      "counter_read": test_read(1'b1);
      "reset_core": test_reset(0);
      "reset_apb": test_reset(1);
      "reset_both": test_reset(2);
      "overrun": test_overrun();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    finish_test();
  end

  // Bound every run
  initial begin
    #4ms;
    fail("run passed 4 ms");
    finish_test();
  end

  // APB outputs outside a completing cycle
  always @(posedge pclk) begin
    if (link_watch) begin
      if (presetn === 1'b0 && apb_ready === 1'b1) fail("apb_ready high during the APB reset");
      if (apb_ready === 1'b1 && !(apb_sel && apb_enable)) fail("apb_ready high outside a transfer");
      if (apb_ready !== 1'b1 && (apb_rdata !== 32'd0 || apb_slverr !== 1'b0))
        fail($sformatf("apb_rdata %h apb_slverr %b without apb_ready", apb_rdata, apb_slverr));
    end
  end

endmodule
