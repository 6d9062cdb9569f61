// ==========================================================================
// power_window.sv -- testbench with a switching dump in a window
// ==========================================================================

`timescale 1ns/1ps

module power_window;

  rrs_top_tb bench ();

  real   from_ns;
  real   to_ns;
  string dump_file;

  // Without a window the run is the bench's own, to its verdict
  initial begin
    if ($value$plusargs("power_from_ns=%f", from_ns) &&
        $value$plusargs("power_to_ns=%f", to_ns) &&
        $value$plusargs("power_vcd=%s", dump_file)) begin
      #(from_ns);
      $dumpfile(dump_file);
      $dumpvars(0, bench.dut);
      #(to_ns - from_ns);
      $dumpflush;
      $display("power window %0.1f to %0.1f ns dumped", from_ns, to_ns);
      $finish;
    end
  end

endmodule
