// Event intake
module hdma_intake (
  input  logic       clk,
  input  logic       pipe_clk,
  input  logic       reset_n,
  input  logic       ev_valid,
  input  logic [1:0] ev_zone,
  input  logic [7:0] ev_bin,
  input  logic       count_open,
  input  logic       count_bank,
  output logic       a1_valid,
  output logic       a1_bank,
  output logic [8:0] a1_addr,
  output logic       a1_half,
  output logic       active
);

  logic       port_valid;
  logic [1:0] port_zone;
  logic [7:0] port_bin;
  logic       transport_valid;
  logic [1:0] transport_zone;
  logic [7:0] transport_bin;

  // Register the port on the free clock
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= ev_valid;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      port_zone <= '0;
      port_bin <= '0;
    end else if (ev_valid) begin
      port_zone <= ev_zone;
      port_bin <= ev_bin;
    end
  end

  // Load the first transport stage
  always_ff @(posedge pipe_clk or negedge reset_n) begin
    if (!reset_n) begin
      transport_valid <= 1'b0;
    end else begin
      transport_valid <= port_valid;
    end
  end

  always_ff @(posedge pipe_clk or negedge reset_n) begin
    if (!reset_n) begin
      transport_zone <= '0;
      transport_bin <= '0;
    end else if (port_valid) begin
      transport_zone <= port_zone;
      transport_bin <= port_bin;
    end
  end

  // Load A1 from the second transport stage
  // The frame controller gives the state it holds in the next cycle, so the event counts only if a frame is open in its A1 cycle, and it carries that cycle's bank.
  always_ff @(posedge pipe_clk or negedge reset_n) begin
    if (!reset_n) begin
      a1_valid <= 1'b0;
    end else begin
      a1_valid <= transport_valid & count_open;
    end
  end

  always_ff @(posedge pipe_clk or negedge reset_n) begin
    if (!reset_n) begin
      a1_bank <= 1'b0;
      a1_addr <= '0;
      a1_half <= 1'b0;
    end else if (transport_valid) begin
      a1_bank <= count_bank;
      a1_addr <= {transport_zone, transport_bin[7:1]};
      a1_half <= transport_bin[0];
    end
  end

  // Report pipeline activity
  assign active = port_valid | transport_valid;

endmodule
