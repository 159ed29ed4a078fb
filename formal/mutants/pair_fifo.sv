// Stream FIFO beside its mutant
module pair_fifo (
  input logic        clk,
  input logic        reset_n,
  input logic [2:0]  reset_edges,
  input logic [70:0] free,
  output logic       outputs_match,
  output logic       state_match,
  output logic       inputs_allowed,
  output logic       mutation_seen
);

  logic [1:0]  push_count;
  logic [33:0] push_entry0;
  logic [33:0] push_entry1;
  logic        xfer_credit;
  logic [4:0]  ref_fifo_count;
  logic        ref_xfer_valid;
  logic [33:0] ref_xfer_entry;
  logic [4:0]  mut_fifo_count;
  logic        mut_xfer_valid;
  logic [33:0] mut_xfer_entry;
  logic [3:0]  live_end;

  // Drive the inputs from registers on clk, as ports sampled at its edges (Terms)
  always_ff @(posedge clk) begin
    {push_count, push_entry0, push_entry1, xfer_credit} <= free;
  end

  // One word a step, or the header and a word (Compressor timing, stream words)
  // A step needs at most 14 words in the FIFO (Compressor timing, coder steps)
  assign inputs_allowed = push_count != 2'd3 && (push_count == 2'd0 || ref_fifo_count <= 5'd14);

  // Hold scan_en at 0 in functional mode (Power and test)
  hdma_stream_fifo u_ref (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (1'b0),
    .push_count  (push_count),
    .push_entry0 (push_entry0),
    .push_entry1 (push_entry1),
    .fifo_count  (ref_fifo_count),
    .xfer_valid  (ref_xfer_valid),
    .xfer_entry  (ref_xfer_entry),
    .xfer_credit (xfer_credit)
  );

  hdma_stream_fifo_mut u_mut (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (1'b0),
    .push_count  (push_count),
    .push_entry0 (push_entry0),
    .push_entry1 (push_entry1),
    .fifo_count  (mut_fifo_count),
    .xfer_valid  (mut_xfer_valid),
    .xfer_entry  (mut_xfer_entry),
    .xfer_credit (xfer_credit)
  );

  // Compare every output at every step
  assign outputs_match = ref_fifo_count == mut_fifo_count && ref_xfer_valid == mut_xfer_valid
                         && ref_xfer_entry == mut_xfer_entry;

  // Strengthen the induction
  // Every register matches, except an even entry outside the words held, which the
  // mutant may overwrite. A sent word leaves room for the next push.
  always_comb begin
    state_match = u_ref.write_pointer == u_mut.write_pointer && u_ref.read_pointer == u_mut.read_pointer
                  && u_ref.credit_count == u_mut.credit_count
                  && ref_fifo_count <= 5'd16 && u_ref.write_pointer == u_ref.read_pointer + ref_fifo_count[3:0]
                  && (!ref_xfer_valid || ref_fifo_count <= 5'd15);
    for (int row = 0; row < 8; row++) begin
      state_match &= u_ref.odd_bank[row] == u_mut.odd_bank[row];
      if (4'(2 * row - u_ref.read_pointer) < ref_fifo_count) begin
        state_match &= u_ref.even_bank[row] == u_mut.even_bank[row];
      end
    end
  end

  // Show that an even entry can part from the reference
  always_comb begin
    mutation_seen = 1'b0;
    for (int row = 0; row < 8; row++) begin
      mutation_seen |= u_ref.even_bank[row] != u_mut.even_bank[row];
    end
  end

endmodule
