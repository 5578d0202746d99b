// Segment prefix, first stage
module gpm_part_quad_prefix (
  input  logic [15:0][9:0]  distance,
  output logic [15:0][11:0] partial,
  output logic [12:0] half_sum,
  output logic [12:0] half_carry,
  output logic [13:0] three_sum,
  output logic [13:0] three_carry
);

  function automatic logic [14:0] save_sum(logic [14:0] a, logic [14:0] b, logic [14:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [14:0] save_carry(logic [14:0] a, logic [14:0] b, logic [14:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  logic [15:0][14:0] value;
  logic [2:0][14:0] level1_sum;
  logic [2:0][14:0] level1_carry;
  logic [2:0][14:0] level2_sum;
  logic [2:0][14:0] level2_carry;
  logic [14:0] level3_sum;
  logic [14:0] level3_carry;
  logic [14:0] level3_upper_sum;
  logic [14:0] level3_upper_carry;
  logic [14:0] level4_sum;
  logic [14:0] level4_carry;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      value[k] = 15'(distance[k]);
    end
  end

  // prefix sums within each group of four
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      logic [14:0] sum;
      logic [14:0] carry;
      logic [14:0] sum_all;
      logic [14:0] carry_all;
      partial[4 * g] = 12'(distance[4 * g]);
      partial[4 * g + 1] = 12'(value[4 * g] + value[4 * g + 1]);
      sum = save_sum(value[4 * g], value[4 * g + 1], value[4 * g + 2]);
      carry = save_carry(value[4 * g], value[4 * g + 1], value[4 * g + 2]);
      partial[4 * g + 2] = 12'(sum + carry);
      sum_all = save_sum(sum, carry, value[4 * g + 3]);
      carry_all = save_carry(sum, carry, value[4 * g + 3]);
      partial[4 * g + 3] = 12'(sum_all + carry_all);
    end
  end

  // Offsets of groups 2 and 3 (samples 0 to 7 and 0 to 11) in carry-save form, so that the next stage
  // needs only two carry-save rows before its carry-propagate add. The two trees share their first levels.
  assign level1_sum[0] = save_sum(value[0], value[1], value[2]);
  assign level1_carry[0] = save_carry(value[0], value[1], value[2]);
  assign level1_sum[1] = save_sum(value[3], value[4], value[5]);
  assign level1_carry[1] = save_carry(value[3], value[4], value[5]);
  assign level1_sum[2] = save_sum(value[8], value[9], value[10]);
  assign level1_carry[2] = save_carry(value[8], value[9], value[10]);

  assign level2_sum[0] = save_sum(level1_sum[0], level1_carry[0], level1_sum[1]);
  assign level2_carry[0] = save_carry(level1_sum[0], level1_carry[0], level1_sum[1]);
  assign level2_sum[1] = save_sum(level1_carry[1], value[6], value[7]);
  assign level2_carry[1] = save_carry(level1_carry[1], value[6], value[7]);
  assign level2_sum[2] = save_sum(level1_sum[2], level1_carry[2], value[11]);
  assign level2_carry[2] = save_carry(level1_sum[2], level1_carry[2], value[11]);

  assign level3_sum = save_sum(level2_sum[0], level2_carry[0], level2_sum[1]);
  assign level3_carry = save_carry(level2_sum[0], level2_carry[0], level2_sum[1]);
  assign level3_upper_sum = save_sum(level2_carry[1], level2_sum[2], level2_carry[2]);
  assign level3_upper_carry = save_carry(level2_carry[1], level2_sum[2], level2_carry[2]);

  // Both halves of a pair are below their total, which fits the narrower width.
  assign half_sum = 13'(save_sum(level3_sum, level3_carry, level2_carry[1]));
  assign half_carry = 13'(save_carry(level3_sum, level3_carry, level2_carry[1]));

  assign level4_sum = save_sum(level3_sum, level3_carry, level3_upper_sum);
  assign level4_carry = save_carry(level3_sum, level3_carry, level3_upper_sum);
  assign three_sum = 14'(save_sum(level4_sum, level4_carry, level3_upper_carry));
  assign three_carry = 14'(save_carry(level4_sum, level4_carry, level3_upper_carry));

endmodule
