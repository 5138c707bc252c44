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

endmodule
