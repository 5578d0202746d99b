// Reset synchronizer with test bypass
module gpm_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic synced_n;

  gpm_sync u_sync (
    .clk (clk),
    .d   (rst_in_n),
    .q   (synced_n)
  );

  // take the port directly in test mode so that scan controls the reset
  assign rst_out_n = test_mode ? rst_in_n : synced_n;

endmodule
