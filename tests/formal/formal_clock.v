// Clock of the gated-clock proofs
module formal_clock;

  reg clk = 1'b0;

  // toggle in every step, so that two steps make one cycle
  always @($global_clock) begin
    clk <= !clk;
  end

  harness u_harness (
    .clk (clk)
  );

endmodule
