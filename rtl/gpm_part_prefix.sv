// Segment prefix, second stage
module gpm_part_prefix (
  input  logic [14:0] carry,
  input  logic [15:0][11:0] partial,
  input  logic [12:0] half_sum,
  input  logic [12:0] half_carry,
  input  logic [13:0] three_sum,
  input  logic [13:0] three_carry,
  output logic [15:0][14:0] prefix
);

  function automatic logic [14:0] save_sum(logic [14:0] a, logic [14:0] b, logic [14:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [14:0] save_carry(logic [14:0] a, logic [14:0] b, logic [14:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  logic [15:0][14:0] entry_sum;
  logic [15:0][14:0] entry_carry;

  // entries, each at most two carry-save rows before one carry-propagate add
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [14:0] sum;
      logic [14:0] carry_out;
      entry_sum[i] = 15'(partial[i]);
      entry_carry[i] = carry;
      entry_sum[4 + i] = save_sum(15'(partial[4 + i]), 15'(partial[3]), carry);
      entry_carry[4 + i] = save_carry(15'(partial[4 + i]), 15'(partial[3]), carry);
      sum = save_sum(15'(partial[8 + i]), 15'(half_sum), 15'(half_carry));
      carry_out = save_carry(15'(partial[8 + i]), 15'(half_sum), 15'(half_carry));
      entry_sum[8 + i] = save_sum(sum, carry_out, carry);
      entry_carry[8 + i] = save_carry(sum, carry_out, carry);
      sum = save_sum(15'(partial[12 + i]), 15'(three_sum), 15'(three_carry));
      carry_out = save_carry(15'(partial[12 + i]), 15'(three_sum), 15'(three_carry));
      entry_sum[12 + i] = save_sum(sum, carry_out, carry);
      entry_carry[12 + i] = save_carry(sum, carry_out, carry);
    end
    for (int i = 0; i < 16; i++) begin
      prefix[i] = entry_sum[i] + entry_carry[i];
    end
  end

endmodule
