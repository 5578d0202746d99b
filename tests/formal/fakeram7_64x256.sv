// Read model of the partition macro for the proofs
module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  // A read returns the word that the proof offers in that cycle. The proof gives both copies the same word
  // and checks that they read the same clean address whenever the result is used.
  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= ram_pair.read_value;
    end
  end

endmodule
