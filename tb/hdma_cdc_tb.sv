// Register crossing testbench
`timescale 1ns/1ps

module hdma_cdc_tb;
  import hdma_cdc_revision_pkg::*;

  localparam int BLOCK_BINS = 16;
  localparam logic [4:0] MODE_MASK = START_CREDITS ? 5'h1f : 5'h03;
  localparam int BUS_MSB = START_CREDITS ? 6 : 3;

  localparam logic [7:0] ADDR_MODE = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h04;
  localparam logic [7:0] ADDR_FRAME_COUNT = 8'h08;
  localparam logic [7:0] ADDR_DRAIN_COUNT = 8'h0c;
  localparam logic [7:0] ADDR_OVERRUN_COUNT = 8'h10;
  localparam logic [7:0] ADDR_INFO = 8'h14;

  // Minimum low time of rst_n and presetn
  localparam realtime RESET_LOW = 80.0;

  // Bound on the APB side seeing the other domain's reset
  localparam int RESET_SEEN_PCLK = 5;

  // Read and configuration times of the revision, in pclk cycles
  int read_least = 5;
  int read_most = 7;
  int copy_pclk = 8;

  typedef enum int {RESET_APB, RESET_CORE, RESET_BOTH} reset_kind_t;
  typedef enum int {CONFIGURATION, SNAPSHOT} handshake_t;
  typedef enum int {REQUEST_SENT, REQUEST_SEEN, ACK_SENT, ACK_SEEN} phase_t;

  // Clocks
  logic pclk = 1'b0;
  logic clk = 1'b0;
  realtime pclk_half;
  realtime clk_half;
  realtime pclk_period;

  // Start both clocks at a random phase, a few ps off nominal, so their phase drifts
  initial begin
    pclk_half = (9995 + $urandom_range(10)) / 1000.0;
    pclk_period = 2 * pclk_half;
    #($urandom_range(19999) / 1000.0);
    forever #(pclk_half) pclk = ~pclk;
  end

  initial begin
    clk_half = (4165 + $urandom_range(3)) / 1000.0;
    #($urandom_range(8332) / 1000.0);
    forever #(clk_half) clk = ~clk;
  end

  longint unsigned clk_cycle = 0;
  longint unsigned pclk_cycle = 0;

  always @(posedge clk) clk_cycle <= clk_cycle + 1;
  always @(posedge pclk) pclk_cycle <= pclk_cycle + 1;

  // Resets
  logic presetn = 1'b1;
  logic rst_n = 1'b1;
  wire preset_n;
  wire reset_n;

  hdma_reset_sync u_apb_reset (
    .clk           (pclk),
    .async_reset_n (presetn),
    .test_mode     (1'b0),
    .reset_n       (preset_n)
  );

  hdma_reset_sync u_core_reset (
    .clk           (clk),
    .async_reset_n (rst_n),
    .test_mode     (1'b0),
    .reset_n       (reset_n)
  );

  // APB side
  logic [7:0] apb_addr = '0;
  logic apb_sel = 1'b0;
  logic apb_enable = 1'b0;
  logic apb_write = 1'b0;
  logic [31:0] apb_wdata = '0;
  wire [31:0] apb_rdata;
  wire apb_ready;
  wire apb_slverr;

  wire [6:0] cfg_bus;
  wire cfg_req;
  wire cfg_ack;
  wire snap_req;
  wire snap_ack;
  wire [84:0] snapshot;

  hdma_apb_regs #(.BLOCK_BINS(BLOCK_BINS)) u_apb_regs (
    .pclk         (pclk),
    .preset_n     (preset_n),
    .core_reset_n (reset_n),
    .apb_addr     (apb_addr),
    .apb_sel      (apb_sel),
    .apb_write    (apb_write),
    .apb_wdata    (apb_wdata),
    .apb_rdata    (apb_rdata),
    .apb_ready    (apb_ready),
    .apb_slverr   (apb_slverr),
    .cfg_bus      (cfg_bus[BUS_MSB:0]),
    .cfg_req      (cfg_req),
    .cfg_ack      (cfg_ack),
    .snap_req     (snap_req),
    .snap_ack     (snap_ack),
    .snapshot     (snapshot)
  );

  // Core side, with STATUS and the counters held here
  logic status_overrun = 1'b0;
  logic status_credit_error = 1'b0;
  logic status_ready = 1'b0;
  logic status_open = 1'b0;
  logic status_busy = 1'b0;
  logic [31:0] frame_count = '0;
  logic [31:0] drain_count = '0;
  logic [15:0] overrun_count = '0;
  wire cfg_enable;
  wire cfg_raw;
  wire [2:0] cfg_start_credits;
  wire clear_overrun;
  wire clear_credit_error;

  hdma_core_regs u_core_regs (
    .clk                 (clk),
    .reset_n             (reset_n),
    .apb_reset_n         (preset_n),
    .cfg_bus             (cfg_bus[BUS_MSB:0]),
    .cfg_req             (cfg_req),
    .cfg_ack             (cfg_ack),
    .snap_req            (snap_req),
    .snap_ack            (snap_ack),
    .snapshot            (snapshot),
    .status_overrun      (status_overrun),
    .status_credit_error (status_credit_error),
    .status_ready        (status_ready),
    .status_open         (status_open),
    .status_busy         (status_busy),
    .frame_count         (frame_count),
    .drain_count         (drain_count),
    .overrun_count       (overrun_count),
    .cfg_enable          (cfg_enable),
    .cfg_raw             (cfg_raw),
    .clear_overrun       (clear_overrun),
    .clear_credit_error  (clear_credit_error)
  );

  // Read START_CREDITS through the revision's own module, so that one
  // instance of the unit serves both revisions
  hdma_cdc_start_credits u_start_credits (
    .copy (cfg_start_credits)
  );

  if (!START_CREDITS) begin : g_base_bus
    assign cfg_bus[6:4] = '0;
  end

  // Crossing registers named in the specification
  wire core_cfg_load = u_core_regs.cfg_load;
  wire core_snap_load = u_core_regs.snap_load;
  wire core_apb_running = u_core_regs.apb_running;
  wire core_cfg_req_sync = u_core_regs.cfg_req_sync;
  wire core_snap_req_sync = u_core_regs.snap_req_sync;
  wire apb_core_running = u_apb_regs.core_running;
  wire apb_cfg_ack_sync = u_apb_regs.cfg_ack_sync;
  wire apb_snap_ack_sync = u_apb_regs.snap_ack_sync;
  wire [4:0] core_copy = {cfg_start_credits, cfg_raw, cfg_enable};

  // Failure log
  int failures = 0;
  int failure_counts[string];
  string first_failure = "";
  string scenario_name = "start-up";

  function automatic void fail(string check, string message);
    string line;
    line = $sformatf("FAIL at %0.3f ns, clk cycle %0d, pclk cycle %0d, %s: %s: %s",
                     $realtime, clk_cycle, pclk_cycle, scenario_name, check, message);
    failures++;
    if (failures <= 40) begin
      $display("%s", line);
    end
    if (first_failure == "") begin
      first_failure = line;
    end
    if (failure_counts.exists(check)) begin
      failure_counts[check]++;
    end else begin
      failure_counts[check] = 1;
    end
  endfunction

  // Reset history for the apb_slverr rule
  realtime core_reset_changed = 0.0;
  realtime apb_reset_changed = 0.0;
  int apb_reset_count = 0;

  always @(posedge reset_n or negedge reset_n) core_reset_changed = $realtime;
  always @(posedge preset_n or negedge preset_n) apb_reset_changed = $realtime;
  always @(negedge preset_n) apb_reset_count++;

  function automatic bit reset_near(realtime start_time);
    realtime window;
    window = RESET_SEEN_PCLK * pclk_period;
    return reset_n !== 1'b1 || preset_n !== 1'b1
        || core_reset_changed >= start_time - window || apb_reset_changed >= start_time - window;
  endfunction

  // Scoreboard of the APB side
  logic [4:0] mode_model = '0;
  logic [1:0] clear_model = '0;
  logic [1:0] written_clear = '0;
  logic [6:0] bus_candidate = '0;
  bit running_at_edge = 1'b0;

  bit cfg_outstanding = 1'b0;
  bit cfg_landed = 1'b1;
  bit cfg_resync = 1'b1;
  logic [6:0] cfg_expected = 'x;
  logic [6:0] cfg_last_sent = 'x;
  bit snap_outstanding = 1'b0;
  bit snap_landed = 1'b0;
  logic [84:0] snapshot_expected = 'x;
  logic [4:0] copy_expected = '0;
  longint unsigned set_cycle [2] = '{0, 0};
  longint unsigned cleared_cycle [2] = '{0, 0};
  event cfg_sent;
  event snap_sent;

  // Follow MODE and the pending clear bits at every pclk edge
  // Values are taken before the edge, as the APB side takes them. The request
  // handlers below run after the edge and use what this block kept.
  always @(posedge pclk or negedge preset_n) begin
    if (!preset_n) begin
      mode_model = '0;
      clear_model = '0;
      written_clear = '0;
      running_at_edge = 1'b0;
      cfg_resync = 1'b1;
    end else begin
      running_at_edge = apb_core_running;
      if (!running_at_edge) begin
        cfg_resync = 1'b1;
      end
      bus_candidate = {mode_model[4:2], clear_model, mode_model[1:0]};
      written_clear = '0;
      if (apb_sel && !apb_enable && apb_write) begin
        if (apb_addr == ADDR_STATUS && running_at_edge) begin
          written_clear = apb_wdata[1:0];
        end
        if (apb_addr == ADDR_MODE) begin
          mode_model = apb_wdata[4:0] & MODE_MASK;
        end
      end
      clear_model |= written_clear;
    end
  end

  // Record each request that the APB side sends while it runs
  // A change of cfg_req or snap_req counts as sent only if the APB side is out
  // of reset and saw the core running before the edge. The falls that a reset
  // forces are not requests.
  always @(cfg_req) begin
    if (preset_n === 1'b1 && running_at_edge) begin
      if (!cfg_landed && !cfg_resync) begin
        fail("acknowledge from reset", "configuration transfer started before the core loaded the one before it");
      end
      cfg_outstanding = 1'b1;
      cfg_landed = 1'b0;
      cfg_resync = 1'b0;
      cfg_expected = bus_candidate;
      cfg_last_sent = bus_candidate;
      clear_model = written_clear;
      -> cfg_sent;
    end
  end

  always @(snap_req) begin
    if (preset_n === 1'b1 && running_at_edge) begin
      snap_outstanding = 1'b1;
      snap_landed = 1'b0;
      -> snap_sent;
    end
  end

  // Drive the status inputs and counters
  // Bits that a transfer has just cleared are often set again a few cycles
  // later, so that a load after it would have a set bit to lose.
  logic [1:0] status_set = '0;
  logic [1:0] sticky_request = '0;
  logic [1:0] set_again = '0;
  int set_again_delay = 0;

  always @(posedge clk) begin
    status_set <= sticky_request | {$urandom_range(63) == 0, $urandom_range(63) == 0}
                | (set_again_delay == 1 ? set_again : 2'b00);
    sticky_request = '0;
    if (set_again_delay > 0) set_again_delay--;
    if ($urandom_range(15) == 0) status_ready <= ~status_ready;
    if ($urandom_range(15) == 0) status_open <= ~status_open;
    if ($urandom_range(15) == 0) status_busy <= ~status_busy;
    frame_count <= frame_count + 32'd1;
    drain_count <= drain_count + 32'd7;
    overrun_count <= overrun_count + 16'd3;
  end

  // Check the core side at every clk edge
  // STATUS.OVERRUN and STATUS.CREDIT_ERROR live here: set by status_set,
  // cleared by the core's clear outputs, reset by the core reset.
  string sticky_name [2] = '{"OVERRUN", "CREDIT_ERROR"};

  always @(posedge clk or negedge reset_n) begin
    logic [1:0] sticky;
    logic [1:0] clear_bits;
    logic [1:0] allowed_clear;
    bit genuine;

    if (!reset_n) begin
      status_overrun <= 1'b0;
      status_credit_error <= 1'b0;
      cfg_outstanding = 1'b0;
      snap_outstanding = 1'b0;
      copy_expected = '0;
    end else begin
      sticky = {status_credit_error, status_overrun};
      clear_bits = {clear_credit_error, clear_overrun};
      genuine = core_cfg_load && cfg_outstanding;
      allowed_clear = genuine ? cfg_expected[3:2] : 2'b00;

      // Compare the configuration copy
      if (core_copy !== copy_expected) begin
        fail("configuration copy", $sformatf("core copy 0x%02h, expected 0x%02h", core_copy, copy_expected));
        copy_expected = core_copy;
      end

      // Check each sticky bit that is cleared
      for (int bit_index = 0; bit_index < 2; bit_index++) begin
        if (clear_bits[bit_index] && sticky[bit_index] && !status_set[bit_index] && !allowed_clear[bit_index]) begin
          fail("sticky bit lost", $sformatf("%s set in clk cycle %0d, after the last clear that a STATUS write sent (cycle %0d), is cleared by a load that no STATUS write sent",
                                            sticky_name[bit_index], set_cycle[bit_index], cleared_cycle[bit_index]));
        end
        if (genuine && clear_bits[bit_index] !== allowed_clear[bit_index]) begin
          fail("clear bits", $sformatf("%s clear is %b at the load of a transfer that carried %b",
                                       sticky_name[bit_index], clear_bits[bit_index], allowed_clear[bit_index]));
        end
        if (genuine && allowed_clear[bit_index]) begin
          cleared_cycle[bit_index] = clk_cycle;
        end
        if (status_set[bit_index]) begin
          set_cycle[bit_index] = clk_cycle;
        end
      end
      if (genuine && allowed_clear != 2'b00 && $urandom_range(1) == 1) begin
        set_again = allowed_clear;
        set_again_delay = $urandom_range(2, 4);
      end
      status_overrun <= status_set[0] | (sticky[0] & ~clear_bits[0]);
      status_credit_error <= status_set[1] | (sticky[1] & ~clear_bits[1]);

      // Drop requests that the APB reset took back
      if (!core_apb_running) begin
        cfg_outstanding = 1'b0;
        snap_outstanding = 1'b0;
      end

      // Check each configuration load against the transfer sent
      if (core_cfg_load) begin
        if (!genuine) begin
          fail("request from reset", $sformatf("configuration request reached the core with no transfer sent (APB side %s, cfg_req %b, cfg_ack %b, cfg_bus 0x%02h)",
                                               preset_n ? "out of reset" : "in reset", cfg_req, cfg_ack, cfg_bus));
          if (cfg_bus !== cfg_last_sent) begin
            fail("configuration copy", $sformatf("cfg_bus 0x%02h changed after the last transfer (0x%02h)", cfg_bus, cfg_last_sent));
          end
          copy_expected = {cfg_bus[6:4], cfg_bus[1:0]};
        end else begin
          if (cfg_bus !== cfg_expected) begin
            fail("transfer content", $sformatf("cfg_bus 0x%02h at the load, the transfer sent 0x%02h", cfg_bus, cfg_expected));
          end
          copy_expected = {cfg_expected[6:4], cfg_expected[1:0]};
          cfg_outstanding = 1'b0;
          cfg_landed = 1'b1;
        end
      end

      // Keep the snapshot that a read's request takes
      if (core_snap_load) begin
        if (!snap_outstanding) begin
          fail("request from reset", $sformatf("snapshot request reached the core with no read sent (APB side %s, snap_req %b, snap_ack %b)",
                                               preset_n ? "out of reset" : "in reset", snap_req, snap_ack));
        end else begin
          snapshot_expected = {overrun_count, drain_count, frame_count, status_busy, status_open, status_ready,
                               status_credit_error, status_overrun};
          snap_outstanding = 1'b0;
          snap_landed = 1'b1;
        end
      end
    end
  end

  // APB transfers
  int read_latency_least = 99;
  int read_latency_most = 0;
  int accesses = 0;
  int aborted_accesses = 0;

  function automatic logic [31:0] snapshot_word(logic [7:0] address);
    case (address)
      ADDR_STATUS: return {27'd0, snapshot_expected[4:0]};
      ADDR_FRAME_COUNT: return snapshot_expected[36:5];
      ADDR_DRAIN_COUNT: return snapshot_expected[68:37];
      default: return {16'd0, snapshot_expected[84:69]};
    endcase
  endfunction

  // Check a completed transfer against the interface's table
  function automatic void check_response(bit write, logic [7:0] address, bit slverr, logic [31:0] rdata,
                                         int latency, realtime start_time);
    bit core_register;
    bit mapped;
    bit near;
    string access;

    core_register = address inside {ADDR_STATUS, ADDR_FRAME_COUNT, ADDR_DRAIN_COUNT, ADDR_OVERRUN_COUNT};
    mapped = address <= ADDR_INFO;
    near = reset_near(start_time);
    access = $sformatf("%s of 0x%02h", write ? "write" : "read", address);

    if (!mapped) begin
      if (!slverr) fail("response", $sformatf("%s completed without apb_slverr", access));
      if (latency != 1) fail("response", $sformatf("%s ready in s+%0d, not s+1", access, latency));
    end else if (!core_register) begin
      if (slverr) fail("response", $sformatf("%s ended with apb_slverr", access));
      if (latency != 1) fail("response", $sformatf("%s ready in s+%0d, not s+1", access, latency));
      if (!write && address == ADDR_MODE && rdata !== {27'd0, mode_model}) begin
        fail("read data", $sformatf("MODE read 0x%08h, written 0x%02h", rdata, mode_model));
      end
      if (!write && address == ADDR_INFO && rdata !== BLOCK_BINS) begin
        fail("read data", $sformatf("INFO read 0x%08h, BLOCK_BINS %0d", rdata, BLOCK_BINS));
      end
    end else if (slverr) begin
      if (!near) fail("response", $sformatf("%s ended with apb_slverr while both domains ran", access));
    end else if (write) begin
      if (latency != 1) fail("response", $sformatf("%s ready in s+%0d, not s+1", access, latency));
    end else if (!snap_landed) begin
      fail("acknowledge from reset", $sformatf("%s completed with no snapshot taken for it", access));
    end else begin
      if (rdata !== snapshot_word(address)) begin
        fail("read data", $sformatf("%s returned 0x%08h, the snapshot holds 0x%08h", access, rdata, snapshot_word(address)));
      end
      if (!near) begin
        if (latency < read_least || latency > read_most) begin
          fail("response", $sformatf("%s ready in s+%0d, outside s+%0d to s+%0d", access, latency, read_least, read_most));
        end
        if (latency < read_latency_least) read_latency_least = latency;
        if (latency > read_latency_most) read_latency_most = latency;
      end
    end
  endfunction

  // Run one transfer, giving it up if the APB side is reset
  task automatic apb_access(bit write, logic [7:0] address, logic [31:0] data);
    int resets_at_start;
    int latency;
    realtime start_time;
    bit completed;

    @(posedge pclk);
    apb_sel <= 1'b1;
    apb_enable <= 1'b0;
    apb_addr <= address;
    apb_write <= write;
    apb_wdata <= data;
    resets_at_start = apb_reset_count;
    start_time = $realtime;
    if (!write) snap_landed = 1'b0;
    accesses++;

    @(posedge pclk);
    apb_enable <= 1'b1;
    latency = 0;
    completed = 1'b0;
    while (!completed) begin
      @(posedge pclk);
      latency++;
      if (apb_reset_count != resets_at_start) break;
      if (apb_ready === 1'b1) begin
        completed = 1'b1;
      end else if (latency > 40) begin
        fail("response", $sformatf("no apb_ready within 40 pclk cycles for 0x%02h", address));
        break;
      end
    end

    if (completed) begin
      check_response(write, address, apb_slverr, apb_rdata, latency, start_time);
    end else if (apb_reset_count != resets_at_start) begin
      aborted_accesses++;
    end
    apb_sel <= 1'b0;
    apb_enable <= 1'b0;
    apb_write <= 1'b0;
  endtask

  // Scenario steps
  int scenario_count = 0;
  int phase_hits [3][2][2][4];

  function automatic string phase_label(phase_t phase);
    case (phase)
      REQUEST_SENT: return "request sent";
      REQUEST_SEEN: return "request seen";
      ACK_SENT: return "acknowledge sent";
      default: return "acknowledge seen";
    endcase
  endfunction

  function automatic string reset_label(reset_kind_t kind);
    case (kind)
      RESET_APB: return "presetn";
      RESET_CORE: return "rst_n";
      default: return "presetn and rst_n";
    endcase
  endfunction

  // Tell the phase of a handshake from its registers
  function automatic phase_t observed_phase(handshake_t handshake);
    logic request;
    logic request_sync;
    logic ack;
    logic ack_sync;

    if (handshake == CONFIGURATION) begin
      {request, request_sync, ack, ack_sync} = {cfg_req, core_cfg_req_sync, cfg_ack, apb_cfg_ack_sync};
    end else begin
      {request, request_sync, ack, ack_sync} = {snap_req, core_snap_req_sync, snap_ack, apb_snap_ack_sync};
    end
    if (request_sync !== ack) return REQUEST_SEEN;
    if (request !== ack) return REQUEST_SENT;
    if (ack_sync !== request) return ACK_SENT;
    return ACK_SEEN;
  endfunction

  // Bring the request toggle to a value with a transfer of its own
  task automatic set_toggle(handshake_t handshake, logic value);
    if (handshake == CONFIGURATION && cfg_req !== value) begin
      apb_access(1'b1, ADDR_MODE, 32'(mode_model));
      repeat (20) @(posedge pclk);
    end
    if (handshake == SNAPSHOT && snap_req !== value) begin
      apb_access(1'b0, ADDR_FRAME_COUNT, '0);
      repeat (10) @(posedge pclk);
    end
    if ((handshake == CONFIGURATION ? cfg_req : snap_req) !== value) begin
      fail("scenario set-up", $sformatf("request toggle did not reach %b", value));
    end
  endtask

  // Wait for a phase of the handshake and a random time into it
  task automatic wait_phase(handshake_t handshake, phase_t phase, output bit reached);
    bit hit;

    hit = 1'b0;
    fork
      begin
        if (handshake == CONFIGURATION) begin
          @(cfg_sent);
          if (phase != REQUEST_SENT) @(posedge core_cfg_load);
          if (phase == ACK_SENT || phase == ACK_SEEN) @(cfg_ack);
          if (phase == ACK_SEEN) wait (apb_cfg_ack_sync === cfg_req);
        end else begin
          @(snap_sent);
          if (phase != REQUEST_SENT) @(posedge core_snap_load);
          if (phase == ACK_SENT || phase == ACK_SEEN) @(snap_ack);
          if (phase == ACK_SEEN) wait (apb_snap_ack_sync === snap_req);
        end
        case (phase)
          REQUEST_SENT: #($urandom_range(8000) / 1000.0);
          REQUEST_SEEN: #($urandom_range(7800) / 1000.0);
          ACK_SENT: #($urandom_range(36000) / 1000.0);
          default: #($urandom_range(60000) / 1000.0);
        endcase
        hit = 1'b1;
      end
      begin
        repeat (40) @(posedge pclk);
      end
    join_any
    disable fork;
    reached = hit;
  endtask

  // Assert one or both resets for their minimum time, then check the copy
  task automatic reset_and_check(reset_kind_t kind);
    realtime release_time;

    sticky_request = 2'b11;
    if (kind != RESET_CORE) presetn = 1'b0;
    if (kind != RESET_APB) rst_n = 1'b0;
    #(RESET_LOW);
    presetn = 1'b1;
    rst_n = 1'b1;
    release_time = $realtime;

    // Check the copy a set number of pclk cycles after the later release
    #(copy_pclk * pclk_period);
    if (core_copy !== mode_model) begin
      fail("copy after reset", $sformatf("core copy 0x%02h, MODE 0x%02h, %0d pclk cycles after the release at %0.3f ns",
                                         core_copy, mode_model, copy_pclk, release_time));
    end
  endtask

  // Run one scenario: a transfer, a reset in the chosen phase, then reads
  task automatic run_scenario(reset_kind_t kind, handshake_t handshake, phase_t phase, bit rising);
    bit reached;
    phase_t seen;
    logic [7:0] address;
    logic [31:0] data;
    int failures_before;

    scenario_count++;
    failures_before = failures;
    scenario_name = $sformatf("scenario %0d (%s, %s, %s request, %s)", scenario_count, reset_label(kind),
                              handshake == CONFIGURATION ? "configuration" : "snapshot",
                              rising ? "rising" : "falling", phase_label(phase));
    set_toggle(handshake, rising ? 1'b0 : 1'b1);

    // Pick the transfer that the reset meets
    if (handshake == CONFIGURATION) begin
      if ($urandom_range(3) != 0) begin
        address = ADDR_STATUS;
        data = 32'($urandom_range(1, 3));
      end else begin
        address = ADDR_MODE;
        data = 32'($urandom_range(31) & MODE_MASK);
      end
    end else begin
      address = 8'(ADDR_STATUS + 4 * $urandom_range(3));
      data = '0;
    end

    fork
      apb_access(handshake == CONFIGURATION, address, data);
      begin
        wait_phase(handshake, phase, reached);
        if (!reached) begin
          fail("scenario set-up", $sformatf("phase %s never reached", phase_label(phase)));
        end else begin
          seen = observed_phase(handshake);
          phase_hits[kind][handshake][rising][seen]++;
          scenario_name = $sformatf("%s, reset with configuration in phase %s, cfg_req %b, and snapshot in phase %s, snap_req %b",
                                    scenario_name, phase_label(observed_phase(CONFIGURATION)), cfg_req,
                                    phase_label(observed_phase(SNAPSHOT)), snap_req);
          reset_and_check(kind);
        end
      end
    join

    // Read back STATUS, a counter and MODE once both sides have settled
    repeat (30) @(posedge pclk);
    if (core_copy !== mode_model) begin
      fail("configuration copy", $sformatf("core copy 0x%02h, MODE 0x%02h, with both sides settled", core_copy, mode_model));
    end
    apb_access(1'b0, ADDR_STATUS, '0);
    apb_access(1'b0, 8'(ADDR_FRAME_COUNT + 4 * $urandom_range(2)), '0);
    apb_access(1'b0, ADDR_MODE, '0);

    $display("%0.3f ns: %s: %s", $realtime, scenario_name,
             failures == failures_before ? "ok" : $sformatf("%0d failures", failures - failures_before));
  endtask

  // Mix in the other accesses of the register map
  task automatic other_accesses();
    case ($urandom_range(5))
      0: apb_access(1'b0, ADDR_INFO, '0);
      1: apb_access(1'($urandom_range(1)), 8'(8'h18 + 4 * $urandom_range(57)), 32'($urandom));
      2: apb_access(1'b1, 8'(ADDR_FRAME_COUNT + 4 * $urandom_range(3)), 32'($urandom));
      3: apb_access(1'b1, ADDR_MODE, 32'($urandom_range(31) & MODE_MASK));
      4: apb_access(1'b1, ADDR_STATUS, 32'($urandom_range(3)));
      default: apb_access(1'b0, 8'(ADDR_STATUS + 4 * $urandom_range(3)), '0);
    endcase
    repeat (20) @(posedge pclk);
  endtask

  // Sequence
  int rounds = 8;

  initial begin
    void'($value$plusargs("rounds=%d", rounds));
    void'($value$plusargs("read_least=%d", read_least));
    void'($value$plusargs("read_most=%d", read_most));
    void'($value$plusargs("copy_pclk=%d", copy_pclk));
    #0;
    $display("Register crossing test: %0d rounds of 48 scenarios, %s, pclk period %0.3f ns, clk period %0.3f ns",
             rounds, START_CREDITS ? "MODE with START_CREDITS" : "MODE without START_CREDITS",
             2 * pclk_half, 2 * clk_half);
    $display("Reads of core registers ready in s+%0d to s+%0d, core copy equal to MODE %0d pclk cycles after a reset",
             read_least, read_most, copy_pclk);

    // Reset both domains at start
    #1;
    presetn = 1'b0;
    rst_n = 1'b0;
    #200;
    presetn = 1'b1;
    rst_n = 1'b1;
    repeat (40) @(posedge pclk);
    apb_access(1'b1, ADDR_MODE, 32'h1);
    repeat (20) @(posedge pclk);

    for (int round = 0; round < rounds; round++) begin
      for (int kind = 0; kind < 3; kind++) begin
        for (int handshake = 0; handshake < 2; handshake++) begin
          for (int phase = 0; phase < 4; phase++) begin
            for (int rising = 1; rising >= 0; rising--) begin
              other_accesses();
              run_scenario(reset_kind_t'(kind), handshake_t'(handshake), phase_t'(phase), rising[0]);
            end
          end
        end
      end
    end

    finish_run();
  end

  // Stop a run that hangs, at about four times the expected length
  initial begin
    #1;
    #(rounds * 400_000.0 + 1_000_000.0);
    fail("time-out", "the sequence did not finish in time");
    finish_run();
  end

  // Summarize and give the verdict
  task automatic finish_run();
    string handshake_name;

    $display("Phases met by the resets (rising request / falling request):");
    for (int kind = 0; kind < 3; kind++) begin
      for (int handshake = 0; handshake < 2; handshake++) begin
        handshake_name = handshake == CONFIGURATION ? "configuration" : "snapshot";
        $display("  %s against %s: request sent %0d/%0d, request seen %0d/%0d, acknowledge sent %0d/%0d, acknowledge seen %0d/%0d",
                 reset_label(reset_kind_t'(kind)), handshake_name,
                 phase_hits[kind][handshake][1][0], phase_hits[kind][handshake][0][0],
                 phase_hits[kind][handshake][1][1], phase_hits[kind][handshake][0][1],
                 phase_hits[kind][handshake][1][2], phase_hits[kind][handshake][0][2],
                 phase_hits[kind][handshake][1][3], phase_hits[kind][handshake][0][3]);
        for (int rising = 0; rising < 2; rising++) begin
          for (int phase = 0; phase < 4; phase++) begin
            if (phase_hits[kind][handshake][rising][phase] == 0) begin
              fail("phase coverage", $sformatf("%s against the %s handshake never met a %s request in phase %s",
                                               reset_label(reset_kind_t'(kind)), handshake_name,
                                               rising != 0 ? "rising" : "falling", phase_label(phase_t'(phase))));
            end
          end
        end
      end
    end
    $display("Transfers: %0d, %0d given up at an APB reset; core reads ready in s+%0d to s+%0d away from resets",
             accesses, aborted_accesses, read_latency_least, read_latency_most);
    foreach (failure_counts[check]) begin
      $display("  %s: %0d failures", check, failure_counts[check]);
    end
    if (failures == 0) begin
      $display("CDC test: PASS (%0d scenarios)", scenario_count);
      $finish;
    end else begin
      $display("First failure: %s", first_failure);
      $display("CDC test: FAIL (%0d failures in %0d scenarios)", failures, scenario_count);
      $fatal(1, "register crossing checks failed");
    end
  endtask

endmodule
