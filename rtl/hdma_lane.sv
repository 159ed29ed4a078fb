// Event lane
module hdma_lane #(
  parameter int BLOCK_BINS = 16,
  parameter int LANE       = 0
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        ev_valid,
  input  logic [1:0]  ev_zone,
  input  logic [7:0]  ev_bin,
  input  logic        count_open,
  input  logic        count_bank,
  input  logic        fill_enable,
  input  logic [8:0]  fill_addr,
  input  logic        drain_start,
  input  logic        drain_bank,
  input  logic        drain_raw,
  input  logic [15:0] drain_frame,
  output logic        xfer_valid,
  output logic [33:0] xfer_entry,
  input  logic        xfer_credit
);

  logic        pipe_clk;
  logic        pipe_enable;
  logic        intake_active;
  logic        accumulator_active;
  logic        a1_valid;
  logic        a1_bank;
  logic [8:0]  a1_addr;
  logic        a1_half;
  logic        accumulator_read_enable;
  logic        accumulator_read_bank;
  logic [8:0]  accumulator_read_addr;
  logic        accumulator_write_enable;
  logic        accumulator_write_bank;
  logic [8:0]  accumulator_write_addr;
  logic [31:0] accumulator_write_data;
  logic [31:0] accumulator_write_mask;
  logic        compressor_read_enable;
  logic [8:0]  compressor_read_addr;
  logic [31:0] compressor_read_word;
  logic        compressor_clear_enable;
  logic [8:0]  compressor_clear_addr;
  logic        compressor_busy;
  logic [4:0]  fifo_count;
  logic [1:0]  push_count;
  logic [33:0] push_entry0;
  logic [33:0] push_entry1;
  logic [1:0]  accumulator_reads;
  logic [1:0]  compressor_reads;
  logic [1:0]  accumulator_writes;
  logic [1:0]  compressor_clears;
  logic [1:0]  read_enable;
  logic [8:0]  read_addr [2];
  logic [31:0] read_word [2];
  logic [1:0]  write_enable;
  logic [8:0]  write_addr [2];
  logic [31:0] write_data [2];
  logic [31:0] write_mask [2];

  // Gate the accumulator pipeline
  assign pipe_enable = intake_active | accumulator_active;

  hdma_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // Count events
  hdma_intake u_intake (
    .clk        (clk),
    .pipe_clk   (pipe_clk),
    .reset_n    (reset_n),
    .ev_valid   (ev_valid),
    .ev_zone    (ev_zone),
    .ev_bin     (ev_bin),
    .count_open (count_open),
    .count_bank (count_bank),
    .a1_valid   (a1_valid),
    .a1_bank    (a1_bank),
    .a1_addr    (a1_addr),
    .a1_half    (a1_half),
    .active     (intake_active)
  );

  hdma_accumulator u_accumulator (
    .clk          (pipe_clk),
    .reset_n      (reset_n),
    .a1_valid     (a1_valid),
    .a1_bank      (a1_bank),
    .a1_addr      (a1_addr),
    .a1_half      (a1_half),
    .read_enable  (accumulator_read_enable),
    .read_bank    (accumulator_read_bank),
    .read_addr    (accumulator_read_addr),
    .bank0_word   (read_word[0]),
    .bank1_word   (read_word[1]),
    .write_enable (accumulator_write_enable),
    .write_bank   (accumulator_write_bank),
    .write_addr   (accumulator_write_addr),
    .write_data   (accumulator_write_data),
    .write_mask   (accumulator_write_mask),
    .active       (accumulator_active)
  );

  // Decode the bank of each request
  assign accumulator_reads = {accumulator_read_enable & accumulator_read_bank, accumulator_read_enable & ~accumulator_read_bank};
  assign compressor_reads = {compressor_read_enable & drain_bank, compressor_read_enable & ~drain_bank};
  assign accumulator_writes = {accumulator_write_enable & accumulator_write_bank, accumulator_write_enable & ~accumulator_write_bank};
  assign compressor_clears = {compressor_clear_enable & drain_bank, compressor_clear_enable & ~drain_bank};

  // Steer port A to the accumulator or the compressor
  assign read_enable = accumulator_reads | compressor_reads;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      read_addr[b] = accumulator_reads[b] ? accumulator_read_addr : compressor_read_addr;
    end
  end

  // Steer port B to the fill, the accumulator or the clear
  assign write_enable = {2{fill_enable}} | accumulator_writes | compressor_clears;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (fill_enable) begin
        write_addr[b] = fill_addr;
      end else if (accumulator_writes[b]) begin
        write_addr[b] = accumulator_write_addr;
      end else begin
        write_addr[b] = compressor_clear_addr;
      end
      write_data[b] = accumulator_writes[b] ? accumulator_write_data : '0;
      write_mask[b] = accumulator_writes[b] ? accumulator_write_mask : '1;
    end
  end

  // Bank SRAMs
  hdma_sram u_bank0 (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .read_enable  (read_enable[0]),
    .read_addr    (read_addr[0]),
    .read_word    (read_word[0]),
    .write_enable (write_enable[0]),
    .write_addr   (write_addr[0]),
    .write_data   (write_data[0]),
    .write_mask   (write_mask[0])
  );

  hdma_sram u_bank1 (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .read_enable  (read_enable[1]),
    .read_addr    (read_addr[1]),
    .read_word    (read_word[1]),
    .write_enable (write_enable[1]),
    .write_addr   (write_addr[1]),
    .write_data   (write_data[1]),
    .write_mask   (write_mask[1])
  );

  // Compress the drained bank
  assign compressor_read_word = drain_bank ? read_word[1] : read_word[0];

  hdma_compressor #(
    .BLOCK_BINS (BLOCK_BINS),
    .LANE       (LANE)
  ) u_compressor (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .drain_start  (drain_start),
    .drain_bank   (drain_bank),
    .drain_raw    (drain_raw),
    .drain_frame  (drain_frame),
    .read_enable  (compressor_read_enable),
    .read_addr    (compressor_read_addr),
    .read_word    (compressor_read_word),
    .clear_enable (compressor_clear_enable),
    .clear_addr   (compressor_clear_addr),
    .fifo_count   (fifo_count),
    .push_count   (push_count),
    .push_entry0  (push_entry0),
    .push_entry1  (push_entry1),
    .busy         (compressor_busy)
  );

  hdma_stream_fifo u_stream_fifo (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .push_count  (push_count),
    .push_entry0 (push_entry0),
    .push_entry1 (push_entry1),
    .fifo_count  (fifo_count),
    .xfer_valid  (xfer_valid),
    .xfer_entry  (xfer_entry),
    .xfer_credit (xfer_credit)
  );

  // Check that each SRAM port has one user per cycle
  assert property (@(posedge clk) disable iff (!reset_n) (accumulator_reads & compressor_reads) == 2'b00);
  assert property (@(posedge clk) disable iff (!reset_n) !(fill_enable && (accumulator_write_enable || compressor_clear_enable)));
  assert property (@(posedge clk) disable iff (!reset_n) (accumulator_writes & compressor_clears) == 2'b00);

  // Check that no drain starts on a busy compressor
  assert property (@(posedge clk) disable iff (!reset_n) !(drain_start && compressor_busy));

endmodule
