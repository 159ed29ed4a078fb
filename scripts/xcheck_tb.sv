// Unknown outputs after reset
`timescale 1ns/1ps

module xcheck_tb;

  localparam real CLK_PERIOD_NS = 8.333;
  localparam real PCLK_PERIOD_NS = 20.0;
  localparam int REPORTED = 10;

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
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (8'b0),
    .scan_out   (scan_out)
  );

  // Clocks, pclk offset from clk
  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #3.3;
    forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  // Judge the outputs in the middle of each cycle once both resets have been asserted
  bit checking = 1'b0;
  int link_samples = 0;
  int apb_samples = 0;
  int unknowns = 0;

  task automatic report_unknown(input string name, input logic [31:0] value);
    unknowns++;
    if (unknowns <= REPORTED) $display("XCHECK unknown on %s at %0.3f ns: %b", name, $realtime, value);
  endtask

  always @(negedge clk) begin
    if (checking) begin
      link_samples++;
      if ($isunknown(link_valid)) report_unknown("link_valid", 32'(link_valid));
      if ($isunknown(link_sop)) report_unknown("link_sop", 32'(link_sop));
      if ($isunknown(link_eop)) report_unknown("link_eop", 32'(link_eop));
      if ($isunknown(link_data)) report_unknown("link_data", link_data);
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      apb_samples++;
      if ($isunknown(apb_ready)) report_unknown("apb_ready", 32'(apb_ready));
      if ($isunknown(apb_slverr)) report_unknown("apb_slverr", 32'(apb_slverr));
      if ($isunknown(apb_rdata)) report_unknown("apb_rdata", apb_rdata);
    end
  end

  // Count the words on the link and return each credit two cycles later
  int words = 0;
  int packet_ends = 0;
  logic [1:0] credit_delay = '0;

  always @(posedge clk) begin
    if (link_valid === 1'b1) words++;
    if (link_valid === 1'b1 && link_eop === 1'b1) packet_ends++;
    credit_delay <= {credit_delay[0], link_valid === 1'b1};
  end

  always @(negedge clk) link_credit <= credit_delay[1];

  // Draw events from the bench's own generator
  int unsigned random_state = 32'h1d87_2b41;
  bit events_on = 1'b0;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  always @(negedge clk) begin
    if (events_on) begin
      ev_valid <= 4'(random32());
      ev_zone <= 8'(random32());
      ev_bin <= random32();
    end else begin
      ev_valid <= '0;
    end
  end

  task automatic wait_clk(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic pulse_frame_sync();
    @(negedge clk);
    frame_sync = 1'b1;
    @(negedge clk);
    frame_sync = 1'b0;
  endtask

  // One APB transfer, given up after 200 pclk cycles
  task automatic apb_transfer(input bit write, input logic [7:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
    int waited = 0;
    @(posedge pclk);
    #1.0;
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = data;
    @(posedge pclk);
    #1.0;
    apb_enable = 1'b1;
    forever begin
      @(negedge pclk);
      if (apb_ready === 1'b1) break;
      waited++;
      if (waited > 200) begin
        $display("XCHECK timeout: no apb_ready for address %02h", address);
        $finish;
      end
    end
    read_data = apb_rdata;
    error = apb_slverr;
    @(posedge pclk);
    #1.0;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
  endtask

  task automatic apb_read(input logic [7:0] address);
    logic [31:0] value;
    logic error;
    apb_transfer(1'b0, address, '0, value, error);
    $display("XCHECK read %02h: %h, error %b", address, value, error);
  endtask

  task automatic apb_write_register(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] ignored;
    logic error;
    apb_transfer(1'b1, address, value, ignored, error);
  endtask

  task automatic read_all();
    for (int address = 0; address <= 8'h18; address += 4) apb_read(8'(address));
  endtask

  // Wait until STATUS shows READY
  task automatic wait_ready();
    logic [31:0] value;
    logic error;
    for (int poll = 0; poll < 100; poll++) begin
      apb_transfer(1'b0, 8'h04, '0, value, error);
      if (value[2] === 1'b1 && error === 1'b0) return;
    end
    $display("XCHECK timeout: READY never set");
    $finish;
  endtask

  // Wait until the sixteenth end of packet of the set
  task automatic wait_drain(input int ends);
    for (int cycle = 0; cycle < 8000; cycle++) begin
      if (packet_ends >= ends) return;
      @(negedge clk);
    end
    $display("XCHECK timeout: %0d of %0d packets ended", packet_ends, ends);
    $finish;
  endtask

  task automatic pulse_reset(input bit core, input bit apb);
    #2.1;
    if (core) rst_n = 1'b0;
    if (apb) presetn = 1'b0;
    #200.0;
    presetn = 1'b1;
    #3.7;
    rst_n = 1'b1;
  endtask

  initial begin
    $display("XCHECK start: both resets from time 1 ns, checks from 2 ns");
    #1.0;
    rst_n = 1'b0;
    presetn = 1'b0;
    #1.0;
    checking = 1'b1;
    #200.0;
    presetn = 1'b1;
    #3.7;
    rst_n = 1'b1;

    $display("XCHECK zero-fill and configuration");
    wait_ready();
    apb_write_register(8'h00, 32'h1);
    read_all();
    wait_clk(20);

    $display("XCHECK a frame of events, drained in RAW mode");
    pulse_frame_sync();
    events_on = 1'b1;
    wait_clk(700);
    events_on = 1'b0;
    apb_write_register(8'h00, 32'h3);
    wait_clk(20);
    pulse_frame_sync();
    apb_read(8'h04);
    wait_drain(16);
    read_all();

    $display("XCHECK a second frame, drained compressed");
    events_on = 1'b1;
    wait_clk(300);
    events_on = 1'b0;
    apb_write_register(8'h00, 32'h0);
    wait_clk(20);
    pulse_frame_sync();
    wait_drain(32);
    read_all();

    $display("XCHECK core reset during reads, then APB reset");
    fork
      pulse_reset(1'b1, 1'b0);
      read_all();
    join
    wait_ready();
    read_all();
    pulse_reset(1'b0, 1'b1);
    wait_clk(20);
    read_all();
    wait_clk(100);

    $display("XCHECK samples %0d link %0d apb, %0d unknown", link_samples, apb_samples, unknowns);
    $display("XCHECK words %0d packets %0d", words, packet_ends);
    $display("XCHECK done");
    $finish;
  end

endmodule
