// Partition scan shift testbench
`timescale 1ns / 1ps
module gpm_part_scan_tb;

  `include "chains.svh"

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  // shift at 100 MHz
  always #5 clk = ~clk;

  gpm_part dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .part_id    (2'd0),
    .bist_start (1'b0),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  scan_checker #(.LEVEL("gpm_part")) u_checker (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
