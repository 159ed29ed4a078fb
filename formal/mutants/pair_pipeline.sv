// Accumulator pipeline of a lane beside its mutant
module pair_pipeline (
  input logic        clk,
  input logic        reset_n,
  input logic [2:0]  reset_edges,
  input logic [76:0] free,
  output logic         outputs_match,
  output logic         state_match,
  output logic         mutation_seen
);

  logic        ev_valid;
  logic [1:0]  ev_zone;
  logic [7:0]  ev_bin;
  logic        count_open;
  logic        count_bank;
  logic [31:0] bank0_word;
  logic [31:0] bank1_word;
  logic [85:0] ref_out;
  logic [85:0] mut_out;

  // Drive the inputs from registers on clk, as ports sampled at its edges (Terms)
  always_ff @(posedge clk) begin
    {ev_valid, ev_zone, ev_bin, count_open, count_bank, bank0_word, bank1_word} <= free;
  end

  pipeline_ref u_ref (
    .clk        (clk),
    .reset_n    (reset_n),
    .ev_valid   (ev_valid),
    .ev_zone    (ev_zone),
    .ev_bin     (ev_bin),
    .count_open (count_open),
    .count_bank (count_bank),
    .bank0_word (bank0_word),
    .bank1_word (bank1_word),
    .observed   (ref_out)
  );

  pipeline_mut u_mut (
    .clk        (clk),
    .reset_n    (reset_n),
    .ev_valid   (ev_valid),
    .ev_zone    (ev_zone),
    .ev_bin     (ev_bin),
    .count_open (count_open),
    .count_bank (count_bank),
    .bank0_word (bank0_word),
    .bank1_word (bank1_word),
    .observed   (mut_out)
  );

  // Compare every output at every step
  assign outputs_match = ref_out == mut_out;

  // Strengthen the induction
  // Every register matches, except the mutant's transport valid bit, which matches
  // once the reset has seen two clock edges.
  always_comb begin
    state_match = 1'b1;
    if (reset_n || reset_edges >= 3'd2) begin
      state_match &= (u_ref.u_intake.transport_valid == u_mut.u_intake.transport_valid);
    end
    state_match &= (
      u_ref.u_intake.port_valid == u_mut.u_intake.port_valid
      && u_ref.u_intake.port_zone == u_mut.u_intake.port_zone
      && u_ref.u_intake.port_bin == u_mut.u_intake.port_bin
      && u_ref.u_intake.transport_zone == u_mut.u_intake.transport_zone
      && u_ref.u_intake.transport_bin == u_mut.u_intake.transport_bin
      && u_ref.u_intake.a1_valid == u_mut.u_intake.a1_valid
      && u_ref.u_intake.a1_bank == u_mut.u_intake.a1_bank
      && u_ref.u_intake.a1_addr == u_mut.u_intake.a1_addr
      && u_ref.u_intake.a1_half == u_mut.u_intake.a1_half);
    state_match &= (
      u_ref.u_accumulator.a2_valid == u_mut.u_accumulator.a2_valid
      && u_ref.u_accumulator.a2_bank == u_mut.u_accumulator.a2_bank
      && u_ref.u_accumulator.a2_addr == u_mut.u_accumulator.a2_addr
      && u_ref.u_accumulator.a2_half == u_mut.u_accumulator.a2_half
      && u_ref.u_accumulator.a2_forward_two == u_mut.u_accumulator.a2_forward_two
      && u_ref.u_accumulator.a3_valid == u_mut.u_accumulator.a3_valid
      && u_ref.u_accumulator.a3_bank == u_mut.u_accumulator.a3_bank
      && u_ref.u_accumulator.a3_addr == u_mut.u_accumulator.a3_addr
      && u_ref.u_accumulator.a3_half == u_mut.u_accumulator.a3_half
      && u_ref.u_accumulator.a3_forward_one == u_mut.u_accumulator.a3_forward_one
      && u_ref.u_accumulator.a3_forward_two == u_mut.u_accumulator.a3_forward_two
      && u_ref.u_accumulator.held_word == u_mut.u_accumulator.held_word
      && u_ref.u_accumulator.written_word == u_mut.u_accumulator.written_word);
  end

  // Show that the transport valid bit can part from the reference
  assign mutation_seen = u_ref.u_intake.transport_valid != u_mut.u_intake.transport_valid;

endmodule

// Pipeline clock gate, intake and accumulator wired as in the lane
// Hold scan_en at 0 in functional mode (Power and test)
`define PIPELINE(NAME, GATE, INTAKE, ACCUMULATOR) \
module NAME ( \
  input  logic        clk, \
  input  logic        reset_n, \
  input  logic        ev_valid, \
  input  logic [1:0]  ev_zone, \
  input  logic [7:0]  ev_bin, \
  input  logic        count_open, \
  input  logic        count_bank, \
  input  logic [31:0] bank0_word, \
  input  logic [31:0] bank1_word, \
  output logic [85:0] observed \
); \
  logic        pipe_clk; \
  logic        intake_active; \
  logic        accumulator_active; \
  logic        a1_valid; \
  logic        a1_bank; \
  logic [8:0]  a1_addr; \
  logic        a1_half; \
  logic        read_enable; \
  logic        read_bank; \
  logic [8:0]  read_addr; \
  logic        write_enable; \
  logic        write_bank; \
  logic [8:0]  write_addr; \
  logic [31:0] write_data; \
  logic [31:0] write_mask; \
  GATE u_pipe_gate ( \
    .clk (clk), .enable (intake_active | accumulator_active), .test_enable (1'b0), .gated_clk (pipe_clk)); \
  INTAKE u_intake ( \
    .clk (clk), .pipe_clk (pipe_clk), .reset_n (reset_n), .ev_valid (ev_valid), .ev_zone (ev_zone), \
    .ev_bin (ev_bin), .count_open (count_open), .count_bank (count_bank), .a1_valid (a1_valid), \
    .a1_bank (a1_bank), .a1_addr (a1_addr), .a1_half (a1_half), .active (intake_active)); \
  ACCUMULATOR u_accumulator ( \
    .clk (pipe_clk), .reset_n (reset_n), .a1_valid (a1_valid), .a1_bank (a1_bank), .a1_addr (a1_addr), \
    .a1_half (a1_half), .read_enable (read_enable), .read_bank (read_bank), .read_addr (read_addr), \
    .bank0_word (bank0_word), .bank1_word (bank1_word), .write_enable (write_enable), \
    .write_bank (write_bank), .write_addr (write_addr), .write_data (write_data), \
    .write_mask (write_mask), .active (accumulator_active)); \
  assign observed = {read_enable, read_bank, read_addr, write_enable, write_bank, write_addr, \
                     write_data, write_mask}; \
endmodule

`PIPELINE(pipeline_ref, hdma_clock_gate, hdma_intake, hdma_accumulator)
`PIPELINE(pipeline_mut, hdma_clock_gate_mut, hdma_intake_mut, hdma_accumulator_mut)
