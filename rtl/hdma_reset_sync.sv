// Reset synchronizer
module hdma_reset_sync (
  input  logic clk,
  input  logic async_reset_n,
  input  logic test_mode,
  output logic reset_n
);

  logic [1:0] release_stage;

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge async_reset_n) begin
    if (!async_reset_n) begin
      release_stage <= 2'b00;
    end else begin
      release_stage <= {release_stage[0], 1'b1};
    end
  end

  // Hand the reset to the tester in test mode
  assign reset_n = test_mode ? async_reset_n : release_stage[1];

endmodule
