// Register crossing testbench, second revision

package hdma_cdc_revision_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  localparam bit START_CREDITS = 1'b1;
endpackage

// Read the START_CREDITS copy of the core register unit
module hdma_cdc_start_credits (
  output logic [2:0] copy
);
  timeunit 1ns;
  timeprecision 1ps;

  assign copy = hdma_cdc_tb.u_core_regs.cfg_start_credits;

endmodule
