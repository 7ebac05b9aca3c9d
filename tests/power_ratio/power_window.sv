// Value change dump of one activity window of the testbench
module power_window;

  timeunit 1ns;
  timeprecision 1ps;

  real start_ns;
  real end_ns;
  string file;

  // The testbench prints each window time on a rising core_clk edge, rounded to whole nanoseconds,
  // so the dump starts and stops on the edge within half a nanosecond of the figure.
  initial begin
    if ($value$plusargs("window_start_ns=%f", start_ns) && $value$plusargs("window_end_ns=%f", end_ns)
        && $value$plusargs("vcd=%s", file)) begin
      #(start_ns - 0.501);
      @(posedge revati_qm_tb.core_clk);
      $dumpfile(file);
      $dumpvars;
      $display("POWER WINDOW START %0.3f", $realtime);
      #(end_ns - start_ns - 0.002);
      @(posedge revati_qm_tb.core_clk);
      $display("POWER WINDOW END %0.3f", $realtime);
      $finish;
    end
  end

endmodule
