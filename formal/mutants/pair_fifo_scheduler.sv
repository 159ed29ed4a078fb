// Stream FIFO of lane 3 and the scheduler beside their mutant
`ifdef SECOND_REVISION
`define START_CREDITS_PORT , .start_credits (start_credits)
`else
`define START_CREDITS_PORT
`endif

module pair_fifo_scheduler (
  input logic         clk,
  input logic         reset_n,
  input logic [2:0]   reset_edges,
  input logic [179:0] free,
  output logic         outputs_match,
  output logic         state_match,
  output logic         mutation_seen
);

  logic [1:0]   push_count;
  logic [33:0]  push_entry0;
  logic [33:0]  push_entry1;
  logic [2:0]   lanes_valid;
  logic [101:0] lanes_entry;
  logic         link_credit;
  logic         clear_credit_error;
  logic [2:0]   start_credits;
  logic [45:0]  ref_out;
  logic [45:0]  mut_out;

  // Drive the inputs from registers on clk, as ports sampled at its edges (Terms)
  always_ff @(posedge clk) begin
    {push_count, push_entry0, push_entry1, lanes_valid, lanes_entry, link_credit, clear_credit_error, start_credits} <= free;
  end

  fifo_scheduler_ref u_ref (
    .clk                (clk),
    .reset_n            (reset_n),
    .push_count         (push_count),
    .push_entry0        (push_entry0),
    .push_entry1        (push_entry1),
    .lanes_valid        (lanes_valid),
    .lanes_entry        (lanes_entry),
    .link_credit        (link_credit),
    .clear_credit_error (clear_credit_error),
    .start_credits      (start_credits),
    .observed           (ref_out)
  );

  fifo_scheduler_mut u_mut (
    .clk                (clk),
    .reset_n            (reset_n),
    .push_count         (push_count),
    .push_entry0        (push_entry0),
    .push_entry1        (push_entry1),
    .lanes_valid        (lanes_valid),
    .lanes_entry        (lanes_entry),
    .link_credit        (link_credit),
    .clear_credit_error (clear_credit_error),
    .start_credits      (start_credits),
    .observed           (mut_out)
  );

  // Compare every output at every step
  assign outputs_match = ref_out == mut_out;

  // Strengthen the induction
  // Every register matches, except the mutant's sent flag, which matches once the
  // reset has seen two clock edges.
  always_comb begin
    state_match = 1'b1;
    if (reset_n || reset_edges >= 3'd2) begin
      state_match &= (u_ref.u_fifo.xfer_valid == u_mut.u_fifo.xfer_valid);
    end
    state_match &= (u_ref.u_fifo.write_pointer == u_mut.u_fifo.write_pointer
                   && u_ref.u_fifo.read_pointer == u_mut.u_fifo.read_pointer
                   && u_ref.u_fifo.fifo_count == u_mut.u_fifo.fifo_count
                   && u_ref.u_fifo.credit_count == u_mut.u_fifo.credit_count
                   && u_ref.u_fifo.xfer_entry == u_mut.u_fifo.xfer_entry);
    for (int row = 0; row < 8; row++) begin
      state_match &= (u_ref.u_fifo.even_bank[row] == u_mut.u_fifo.even_bank[row]);
      state_match &= (u_ref.u_fifo.odd_bank[row] == u_mut.u_fifo.odd_bank[row]);
    end
    state_match &= (u_ref.u_scheduler.credit_port == u_mut.u_scheduler.credit_port
                   && u_ref.u_scheduler.credit_count == u_mut.u_scheduler.credit_count
                   && u_ref.u_scheduler.in_packet == u_mut.u_scheduler.in_packet
                   && u_ref.u_scheduler.packet_count == u_mut.u_scheduler.packet_count
                   && u_ref.u_scheduler.word_sent == u_mut.u_scheduler.word_sent);
    for (int entry = 0; entry < 4; entry++) begin
      state_match &= (u_ref.u_scheduler.u_prefetch0.storage[entry] == u_mut.u_scheduler.u_prefetch0.storage[entry]);
      state_match &= (u_ref.u_scheduler.u_prefetch1.storage[entry] == u_mut.u_scheduler.u_prefetch1.storage[entry]);
      state_match &= (u_ref.u_scheduler.u_prefetch2.storage[entry] == u_mut.u_scheduler.u_prefetch2.storage[entry]);
      state_match &= (u_ref.u_scheduler.u_prefetch3.storage[entry] == u_mut.u_scheduler.u_prefetch3.storage[entry]);
    end
    state_match &= (
      u_ref.u_scheduler.u_prefetch0.write_pointer == u_mut.u_scheduler.u_prefetch0.write_pointer
      && u_ref.u_scheduler.u_prefetch0.read_pointer == u_mut.u_scheduler.u_prefetch0.read_pointer
      && u_ref.u_scheduler.u_prefetch0.fill == u_mut.u_scheduler.u_prefetch0.fill
      && u_ref.u_scheduler.u_prefetch1.write_pointer == u_mut.u_scheduler.u_prefetch1.write_pointer
      && u_ref.u_scheduler.u_prefetch1.read_pointer == u_mut.u_scheduler.u_prefetch1.read_pointer
      && u_ref.u_scheduler.u_prefetch1.fill == u_mut.u_scheduler.u_prefetch1.fill
      && u_ref.u_scheduler.u_prefetch2.write_pointer == u_mut.u_scheduler.u_prefetch2.write_pointer
      && u_ref.u_scheduler.u_prefetch2.read_pointer == u_mut.u_scheduler.u_prefetch2.read_pointer
      && u_ref.u_scheduler.u_prefetch2.fill == u_mut.u_scheduler.u_prefetch2.fill
      && u_ref.u_scheduler.u_prefetch3.write_pointer == u_mut.u_scheduler.u_prefetch3.write_pointer
      && u_ref.u_scheduler.u_prefetch3.read_pointer == u_mut.u_scheduler.u_prefetch3.read_pointer
      && u_ref.u_scheduler.u_prefetch3.fill == u_mut.u_scheduler.u_prefetch3.fill);
  end

  // Show that the sent flag can part from the reference
  assign mutation_seen = u_ref.u_fifo.xfer_valid != u_mut.u_fifo.xfer_valid;

endmodule

// Stream FIFO of lane 3 wired to the scheduler, the other lanes as inputs
// Hold scan_en at 0 in functional mode (Power and test)
`define FIFO_SCHEDULER(NAME, FIFO, SCHEDULER) \
module NAME ( \
  input  logic         clk, \
  input  logic         reset_n, \
  input  logic [1:0]   push_count, \
  input  logic [33:0]  push_entry0, \
  input  logic [33:0]  push_entry1, \
  input  logic [2:0]   lanes_valid, \
  input  logic [101:0] lanes_entry, \
  input  logic         link_credit, \
  input  logic         clear_credit_error, \
  input  logic [2:0]   start_credits, \
  output logic [45:0]  observed \
); \
  logic [4:0]  fifo_count; \
  logic        xfer_valid; \
  logic [33:0] xfer_entry; \
  logic [3:0]  xfer_credit; \
  logic [31:0] link_data; \
  logic        link_valid; \
  logic        link_sop; \
  logic        link_eop; \
  logic        set_done; \
  logic        status_credit_error; \
  FIFO u_fifo ( \
    .clk (clk), .reset_n (reset_n), .scan_en (1'b0), .push_count (push_count), \
    .push_entry0 (push_entry0), .push_entry1 (push_entry1), .fifo_count (fifo_count), \
    .xfer_valid (xfer_valid), .xfer_entry (xfer_entry), .xfer_credit (xfer_credit[3])); \
  SCHEDULER u_scheduler ( \
    .clk (clk), .reset_n (reset_n), .scan_en (1'b0), .xfer_valid ({xfer_valid, lanes_valid}), \
    .xfer_entry ({xfer_entry, lanes_entry}), .xfer_credit (xfer_credit), .link_credit (link_credit), \
    .link_data (link_data), .link_valid (link_valid), .link_sop (link_sop), .link_eop (link_eop), \
    .set_done (set_done), .status_credit_error (status_credit_error), \
    .clear_credit_error (clear_credit_error) `START_CREDITS_PORT); \
  assign observed = {fifo_count, xfer_credit, status_credit_error, set_done, link_eop, link_sop, \
                     link_valid, link_data}; \
endmodule

`FIFO_SCHEDULER(fifo_scheduler_ref, hdma_stream_fifo, hdma_scheduler)
`FIFO_SCHEDULER(fifo_scheduler_mut, hdma_stream_fifo_mut, hdma_scheduler_mut)
