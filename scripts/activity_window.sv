// Workload activity in one window
`timescale 1ns/1ps

module activity_window;

  hdma_tb bench ();

  real from_ns;
  real to_ns;
  string dump_file;

  // Dump the cell pins of the netlist from the window's start, and end the run at its end
  // Depth 2 takes each cell's ports, which is what the power analysis matches by name.
  initial begin
    if ($value$plusargs("window_from_ns=%f", from_ns) && $value$plusargs("window_to_ns=%f", to_ns)
        && $value$plusargs("window_vcd=%s", dump_file)) begin
      #(from_ns);
      $dumpfile(dump_file);
      $dumpvars(2, bench.dut);
      $display("WINDOW start %0.1f ns", $realtime);
      #(to_ns - from_ns);
      $display("WINDOW end %0.1f ns", $realtime);
      $finish;
    end
  end

endmodule
