// Top scan shift testbench
`timescale 1ns / 1ps
module gpm_top_scan_tb;

  `include "chains.svh"

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  // shift clk and ring_clk in phase at 100 MHz
  always #5 clk = ~clk;

  gpm_top dut (
    .clk        (clk),
    .ring_clk   (clk),
    .rst_n      (1'b1),
    .ring_rst_n (1'b1),
    .tck        (1'b0),
    .trst_n     (1'b0),
    .tms        (1'b1),
    .tdi        (1'b0),
    .mc_valid   (1'b0),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  scan_checker #(.LEVEL("gpm_top")) u_checker (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
