// Power activity bench
`timescale 1ns/1ps

module power_bench;

  gpm_tb bench ();

  string saif = "";
  string stop = "";
  real period_ns = 0.943;

  // Dump the activity of the whole run
  initial begin
    void'($value$plusargs("power_saif=%s", saif));
    void'($value$plusargs("power_stop=%s", stop));
    void'($value$plusargs("period_ns=%f", period_ns));
    if (saif != "") begin
      $dumpfile(saif);
      $dumpvars(0, bench.dut);
    end
  end

  // Stop at an edge of the March test
  // mc_ready stays low while the March engines hold the store, so its first low
  // spell after the resets marks the test. The activity of the test is the
  // difference between a run stopped at its start and one stopped at its end.
  initial begin
    if (stop == "march_start" || stop == "march_end") begin
      wait (bench.rst_n === 1'b1 && bench.mc_ready === 1'b1);
      @(negedge bench.mc_ready);
      $display("POWER march_start %0.3f ns", $realtime);
      if (stop == "march_start") $finish;
      @(posedge bench.mc_ready);
      $display("POWER march_end %0.3f ns", $realtime);
      $finish;
    end
  end

endmodule
