// Scan chain shift checker
module scan_checker #(
  parameter string LEVEL = "gpm_part"
) (
  input  logic clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  // chain count, lengths and inversions from the chain description
  `include "chains.svh"

  localparam int MARGIN = 300;

  function automatic int longest();
    int result = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LENGTH[chain] > result) begin
        result = LENGTH[chain];
      end
    end
    return result;
  endfunction

  localparam int CYCLES = longest() + MARGIN;

  bit          sent [CHAINS][CYCLES];
  int unsigned state [CHAINS];
  int          errors [CHAINS];
  int          checked;
  int          failed_chains;

  initial begin
    scan_in = '0;
    checked = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e37_79b9 ^ (chain * 32'h0101_0101 + 1);
      errors[chain] = 0;
    end
    $display("scan %s: shifting %0d chains for %0d cycles", LEVEL, CHAINS, CYCLES);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin

      // drive each chain from its own xorshift stream after the falling edge
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] ^= state[chain] << 13;
        state[chain] ^= state[chain] >> 17;
        state[chain] ^= state[chain] << 5;
        sent[chain][cycle] = state[chain][0];
        scan_in[chain] = state[chain][0];
      end

      // strobe late in the cycle, where every chain end has settled
      #4;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          checked++;
          if (scan_out[chain] !== (sent[chain][cycle - LENGTH[chain]] ^ INVERTED[chain])) begin
            if (errors[chain] == 0) begin
              $display("scan %s: chain %0d first differs in cycle %0d", LEVEL, chain, cycle);
            end
            errors[chain]++;
          end
        end
      end
      if (cycle % 250 == 249) begin
        $display("scan %s: %0d cycles shifted, %0d bits checked", LEVEL, cycle + 1, checked);
      end
    end

    // report each chain
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] != 0) begin
        failed_chains++;
        $display("scan %s: chain %0d (%0d flops) wrong in %0d of %0d bits", LEVEL, chain,
                 LENGTH[chain], errors[chain], CYCLES - LENGTH[chain]);
      end
    end
    if (failed_chains == 0) begin
      $display("SCAN PASS %s: %0d chains, %0d bits checked", LEVEL, CHAINS, checked);
    end else begin
      $display("SCAN FAIL %s: %0d of %0d chains wrong", LEVEL, failed_chains, CHAINS);
    end
    $finish;
  end

endmodule
