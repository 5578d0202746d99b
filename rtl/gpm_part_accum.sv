// Partition line costs and accumulators
module gpm_part_accum (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [3:0][11:0] quad_sum,
  input  logic [3:0][14:0] outside,
  input  logic        combine_valid,
  input  logic        combine_phase,
  input  logic        update,
  input  logic        update_first,
  output logic [3:0][19:0] tail
);

  function automatic logic [14:0] save_sum(logic [14:0] a, logic [14:0] b, logic [14:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [14:0] save_carry(logic [14:0] a, logic [14:0] b, logic [14:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  logic        combine_clk;
  logic [14:0] first_sum;
  logic [14:0] first_carry;
  logic [14:0] second_sum;
  logic [14:0] second_carry;
  logic [14:0] wide_sum;
  logic [14:0] wide_carry;
  logic [14:0] narrow_sum;
  logic [14:0] narrow_carry;
  logic        bank_clk;
  logic [3:0][14:0] line_cost;
  logic [15:0][3:0][19:0] bank;
  logic [3:0][19:0] total;

  // Line cost per width code. The outside costs of the split are taken in its first cycle,
  // because the edge unit moves on to the next split before the narrow bands are summed.
  gpm_clock_gate u_combine_gate (
    .clk         (clk),
    .enable      (combine_valid),
    .test_enable (scan_en),
    .gated_clk   (combine_clk)
  );

  // width 8 from all four groups and the outside cost, width 4 from groups 1 and 2
  assign first_sum = save_sum(15'(quad_sum[0]), 15'(quad_sum[1]), 15'(quad_sum[2]));
  assign first_carry = save_carry(15'(quad_sum[0]), 15'(quad_sum[1]), 15'(quad_sum[2]));
  assign second_sum = save_sum(first_sum, first_carry, 15'(quad_sum[3]));
  assign second_carry = save_carry(first_sum, first_carry, 15'(quad_sum[3]));
  assign wide_sum = save_sum(second_sum, second_carry, outside[3]);
  assign wide_carry = save_carry(second_sum, second_carry, outside[3]);
  assign narrow_sum = save_sum(line_cost[2], 15'(quad_sum[1]), 15'(quad_sum[2]));
  assign narrow_carry = save_carry(line_cost[2], 15'(quad_sum[1]), 15'(quad_sum[2]));

  always_ff @(posedge combine_clk) begin
    if (!combine_phase) begin
      line_cost[3] <= wide_sum + wide_carry;
      line_cost[2] <= outside[2];
      line_cost[1] <= outside[1];
      line_cost[0] <= outside[0];
    end else begin
      line_cost[2] <= narrow_sum + narrow_carry;
      line_cost[1] <= line_cost[1] + 15'(quad_sum[0]);
      line_cost[0] <= line_cost[0] + 15'(quad_sum[3]);
    end
  end

  // The bank shifts by one split per update, so the head always holds the split being updated.
  always_comb begin
    for (int width = 0; width < 4; width++) begin
      total[width] = (update_first ? 20'd0 : bank[0][width]) + 20'(line_cost[width]);
    end
  end

  gpm_clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (update),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    for (int split = 0; split < 15; split++) begin
      bank[split] <= bank[split + 1];
    end
    bank[15] <= total;
  end

  assign tail = bank[15];

endmodule
