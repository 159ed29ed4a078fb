// Top levels of the property checks

// Units on one free-running clock
// Each top turns its harness's matches and input rules into assertions and
// assumptions. A control defines OUTPUTS_ONLY, so that its counterexample is one
// at the outputs, and the cover shows the mutation at work after the first reset.
module check_coder (
  input clk
);
  (* anyseq *) wire          reset_n;
  (* anyseq *) wire [1602:0] free;
  wire outputs_match;
  wire mutation_seen;

  reg released = 1'b0;

  // Reset at power-up (Resets)
  initial assume (!reset_n);

  always @(posedge clk) released <= released | reset_n;

  pair_coder u_pair (.clk(clk), .reset_n(reset_n), .free(free), .outputs_match(outputs_match), .mutation_seen(mutation_seen));

  always @* assert (outputs_match);
  always @* cover (mutation_seen && released);
endmodule

module check_coder_packer (
  input clk
);
  (* anyseq *) wire          reset_n;
  (* anyseq *) wire [1617:0] free;
  wire outputs_match;
  wire mutation_seen;
  wire inputs_allowed;

  reg released = 1'b0;

  // Reset at power-up (Resets)
  initial assume (!reset_n);

  always @(posedge clk) released <= released | reset_n;

  pair_coder_packer u_pair (
    .clk            (clk),
    .reset_n        (reset_n),
    .free           (free),
    .outputs_match  (outputs_match),
    .mutation_seen  (mutation_seen),
    .inputs_allowed (inputs_allowed)
  );

  // Start a drain only on an idle compressor (Frame control)
  always @* assume (inputs_allowed);

  always @* assert (outputs_match);
  always @* cover (mutation_seen && released);
endmodule

// Units behind clock gates, on the core clock and reset
module check_fifo;
  wire       clk;
  wire       reset_n;
  wire [2:0] reset_edges;
  wire       released;
  wire       outputs_match;
  wire       mutation_seen;
  wire       state_match;
  wire       inputs_allowed;
  (* anyseq *) wire [70:0] free;

  core_clock_reset u_environment (.clk(clk), .reset_n(reset_n), .low_edges(reset_edges), .released(released));

  pair_fifo u_pair (
    .clk            (clk),
    .reset_n        (reset_n),
    .reset_edges    (reset_edges),
    .free           (free),
    .outputs_match  (outputs_match),
    .mutation_seen  (mutation_seen),
    .state_match    (state_match),
    .inputs_allowed (inputs_allowed)
  );

  // Push one word, or the header and a word, with at most 14 words held (Compressor timing)
  always @* assume (inputs_allowed);

  always @* assert (outputs_match);
  always @* cover (mutation_seen && released);
`ifndef OUTPUTS_ONLY
  always @* assert (state_match);
`endif
endmodule

module check_fifo_scheduler;
  wire       clk;
  wire       reset_n;
  wire [2:0] reset_edges;
  wire       released;
  wire       outputs_match;
  wire       mutation_seen;
  wire       state_match;
  (* anyseq *) wire [179:0] free;

  core_clock_reset u_environment (.clk(clk), .reset_n(reset_n), .low_edges(reset_edges), .released(released));

  pair_fifo_scheduler u_pair (
    .clk           (clk),
    .reset_n       (reset_n),
    .reset_edges   (reset_edges),
    .free          (free),
    .outputs_match (outputs_match),
    .mutation_seen (mutation_seen),
    .state_match   (state_match)
  );

  always @* assert (outputs_match);
  always @* cover (mutation_seen && released);
`ifndef OUTPUTS_ONLY
  always @* assert (state_match);
`endif
endmodule

module check_pipeline;
  wire       clk;
  wire       reset_n;
  wire [2:0] reset_edges;
  wire       released;
  wire       outputs_match;
  wire       mutation_seen;
  wire       state_match;
  (* anyseq *) wire [76:0] free;

  core_clock_reset u_environment (.clk(clk), .reset_n(reset_n), .low_edges(reset_edges), .released(released));

  pair_pipeline u_pair (
    .clk           (clk),
    .reset_n       (reset_n),
    .reset_edges   (reset_edges),
    .free          (free),
    .outputs_match (outputs_match),
    .mutation_seen (mutation_seen),
    .state_match   (state_match)
  );

  always @* assert (outputs_match);
  always @* cover (mutation_seen && released);
`ifndef OUTPUTS_ONLY
  always @* assert (state_match);
`endif
endmodule

module check_compressor;
  wire       clk;
  wire       reset_n;
  wire [2:0] reset_edges;
  wire       released;
  wire       outputs_match;
  wire       mutation_seen;
  wire       state_match;
  (* anyseq *) wire [55:0] free;

  core_clock_reset u_environment (.clk(clk), .reset_n(reset_n), .low_edges(reset_edges), .released(released));

  pair_compressor u_pair (
    .clk           (clk),
    .reset_n       (reset_n),
    .reset_edges   (reset_edges),
    .free          (free),
    .outputs_match (outputs_match),
    .mutation_seen (mutation_seen),
    .state_match   (state_match)
  );

  always @* assert (outputs_match);
  always @* cover (mutation_seen && released);
`ifndef OUTPUTS_ONLY
  always @* assert (state_match);
`endif
endmodule

// Register crossings on both clocks
module check_crossing;
  wire clk;
  wire pclk;
  wire clk_rise;
  wire pclk_rise;
  wire rst_n;
  wire presetn;
  wire released;
  wire outputs_match;
  wire mutation_seen;
  (* anyseq *) wire [126:0] free;

  two_clocks_two_resets u_environment (
    .clk       (clk),
    .pclk      (pclk),
    .clk_rise  (clk_rise),
    .pclk_rise (pclk_rise),
    .rst_n     (rst_n),
    .presetn   (presetn),
    .released  (released)
  );

  pair_crossing u_pair (
    .clk           (clk),
    .pclk          (pclk),
    .rst_n         (rst_n),
    .presetn       (presetn),
    .free          (free),
    .outputs_match (outputs_match),
    .mutation_seen (mutation_seen)
  );

  always @* assert (outputs_match);
  always @* cover (mutation_seen && released);
endmodule
