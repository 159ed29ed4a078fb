// Clocks and resets for the property checks

// Core clock and the core's synchronized reset
// The clock toggles at every step, so a step with clk high is the step of a
// rising edge.
module core_clock_reset (
  output reg       clk,
  output wire      reset_n,
  output reg [2:0] low_edges,
  output reg       released
);

  (* anyseq *) wire reset_input;

  reg       past_valid = 1'b0;
  reg       past_reset_n;

  initial clk = 1'b0;
  initial low_edges = 3'd0;
  initial released = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  assign reset_n = reset_input;

  // Count the rising edges of the present reset
  always @($global_clock) begin
    past_valid <= 1'b1;
    past_reset_n <= reset_n;
    released <= released | reset_n;
    if (reset_n) begin
      low_edges <= 3'd0;
    end else if (clk && low_edges != 3'd7) begin
      low_edges <= low_edges + 3'd1;
    end
  end

  // Reset at power-up (Resets)
  initial assume (!reset_n);

  // Release at a clock edge after at least 4 edges (Resets)
  always @* begin
    if (past_valid && !past_reset_n && reset_n) begin
      assume (clk);
      assume (low_edges >= 3'd4);
    end
  end

endmodule

// Both clocks and both raw resets
// The clocks are asynchronous, so each may toggle at any step. The resets are
// raw port inputs and may change at any step.
module two_clocks_two_resets (
  output reg  clk,
  output reg  pclk,
  output wire clk_rise,
  output wire pclk_rise,
  output wire rst_n,
  output wire presetn,
  output reg  released
);

  (* anyseq *) wire clk_toggle;
  (* anyseq *) wire pclk_toggle;
  (* anyseq *) wire rst_n_input;
  (* anyseq *) wire presetn_input;

  reg       past_valid = 1'b0;
  reg       past_clk;
  reg       past_pclk;
  reg       past_rst_n;
  reg       past_presetn;
  reg [2:0] core_clk_edges = 3'd0;
  reg [2:0] core_pclk_edges = 3'd0;
  reg [2:0] apb_clk_edges = 3'd0;
  reg [2:0] apb_pclk_edges = 3'd0;

  initial clk = 1'b0;
  initial pclk = 1'b0;
  initial released = 1'b0;

  always @($global_clock) begin
    clk <= clk ^ clk_toggle;
    pclk <= pclk ^ pclk_toggle;
  end

  assign clk_rise = past_valid && !past_clk && clk;
  assign pclk_rise = past_valid && !past_pclk && pclk;
  assign rst_n = rst_n_input;
  assign presetn = presetn_input;

  // Count the edges of each clock in each reset
  always @($global_clock) begin
    past_valid <= 1'b1;
    past_clk <= clk;
    past_pclk <= pclk;
    past_rst_n <= rst_n;
    past_presetn <= presetn;
    released <= released | (rst_n & presetn);
    core_clk_edges <= rst_n ? 3'd0 : core_clk_edges + {2'd0, clk_rise && core_clk_edges != 3'd7};
    core_pclk_edges <= rst_n ? 3'd0 : core_pclk_edges + {2'd0, pclk_rise && core_pclk_edges != 3'd7};
    apb_clk_edges <= presetn ? 3'd0 : apb_clk_edges + {2'd0, clk_rise && apb_clk_edges != 3'd7};
    apb_pclk_edges <= presetn ? 3'd0 : apb_pclk_edges + {2'd0, pclk_rise && apb_pclk_edges != 3'd7};
  end

  // Both resets at power-up (Resets)
  initial assume (!rst_n && !presetn);

  // Hold each reset for 4 pclk and 4 clk cycles (Resets)
  always @* begin
    if (past_valid && !past_rst_n && rst_n) begin
      assume (core_clk_edges >= 3'd4 && core_pclk_edges >= 3'd4);
    end
    if (past_valid && !past_presetn && presetn) begin
      assume (apb_clk_edges >= 3'd4 && apb_pclk_edges >= 3'd4);
    end
  end

endmodule
