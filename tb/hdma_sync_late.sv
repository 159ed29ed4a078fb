// Synchronizer test model with a late first stage

// The register crossing testbench compiles this file in place of the RTL
// synchronizer, so it keeps the RTL module's name, ports and reset.
module hdma_sync #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [STAGES-1:0][WIDTH-1:0] stage;
  logic [WIDTH-1:0] held;
  int unsigned late_percent = 50;
  int unsigned changes = 0;
  int unsigned late_changes = 0;

  initial begin
    void'($value$plusargs("late_percent=%d", late_percent));
  end

  // Resolve each changed bit now or one edge later
  // A bit held back once always takes its input at the next edge, so a first
  // stage is never more than one edge late, and a pulse shorter than a clock
  // period can vanish, as it can in a real first stage.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage <= '0;
      held <= '0;
    end else begin
      for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
        if (d[bit_index] !== stage[0][bit_index] && !held[bit_index]) begin
          changes++;
          if ($urandom_range(99) < late_percent) begin
            late_changes++;
            held[bit_index] <= 1'b1;
          end else begin
            stage[0][bit_index] <= d[bit_index];
          end
        end else begin
          stage[0][bit_index] <= d[bit_index];
          held[bit_index] <= 1'b0;
        end
      end
      for (int i = 1; i < STAGES; i++) begin
        stage[i] <= stage[i-1];
      end
    end
  end

  assign q = stage[STAGES-1];

  // Report how often the first stage was late
  final begin
    $display("Late model %m: %0d changes, %0d resolved late", changes, late_changes);
  end

endmodule
