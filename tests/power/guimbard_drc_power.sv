// Power activity harness

module guimbard_drc_power;

  guimbard_drc_tb bench ();

  // Dump the activity of the design under test
  initial begin
    string path;
    if (!$value$plusargs("activity=%s", path)) begin
      $display("POWER FAIL: no activity file given, run with +activity=FILE");
      $finish;
    end
    $dumpfile(path);
    $dumpvars(0, bench.dut);
  end

  // Stop at a window bound, a quarter period before core edge N, where no clock or input changes.
  // The activity file is written only at $finish and always counts from time 0, so a window is
  // the difference of two runs stopped at its two bounds.
  initial begin
    int stop_cycle;
    real period_ns;
    if ($value$plusargs("stop_cycle=%d", stop_cycle)) begin
      if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
      if (stop_cycle < 1) begin
        $display("POWER FAIL: +stop_cycle=%0d is not a core edge after the first", stop_cycle);
        $finish;
      end
      repeat (stop_cycle) @(posedge bench.clk);
      #(0.75 * period_ns);
      $display("POWER STOP at core cycle %0d, %0.3f ns", stop_cycle, $realtime);
      $finish;
    end
  end

endmodule
