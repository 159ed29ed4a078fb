// Register crossing testbench, base revision

package hdma_cdc_revision_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  localparam bit START_CREDITS = 1'b0;
endpackage

// Base revision has no START_CREDITS copy
module hdma_cdc_start_credits (
  output logic [2:0] copy
);
  timeunit 1ns;
  timeprecision 1ps;

  assign copy = '0;

endmodule
