// Partition blend lanes
module gpm_part_lanes (
  input  logic              clk,
  input  logic              scan_en,
  input  logic [15:0][21:0] window_sample,
  input  logic [15:0]       window_valid,
  input  logic              blend_valid,
  input  logic              blend_phase,
  input  logic              band_valid,
  output logic [3:0][11:0]  quad_sum
);

  // Window position and weight of P1 in 1/32 in the second cycle of a split. Lanes 4 to 11 keep
  // their own positions for width 4, so that only lanes 0 to 3 (width 2) and 12 and 13 (width 1) need a position select.
  function automatic int second_position(int lane);
    if (lane < 4) begin
      return lane + 6;
    end
    if (lane < 12) begin
      return lane;
    end
    if (lane < 14) begin
      return lane - 5;
    end
    return lane;
  endfunction

  function automatic int second_weight(int lane);
    if (lane < 4) begin
      return 8 * lane + 4;
    end
    if (lane < 12) begin
      return 4 * (lane - 4) + 2;
    end
    if (lane < 14) begin
      return 16 * (lane - 12) + 8;
    end
    return 0;
  endfunction

  function automatic logic [16:0] save_sum(logic [16:0] a, logic [16:0] b, logic [16:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [16:0] save_carry(logic [16:0] a, logic [16:0] b, logic [16:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  logic             blend_clk;
  logic             band_clk;
  logic [15:0][11:0] difference;
  logic [15:0]      difference_valid;
  logic [15:0][9:0] distance;

  gpm_clock_gate u_blend_gate (
    .clk         (clk),
    .enable      (blend_valid),
    .test_enable (scan_en),
    .gated_clk   (blend_clk)
  );

  for (genvar lane = 0; lane < 16; lane++) begin : g_lane
    localparam int SECOND = second_position(lane);
    localparam logic [4:0] WEIGHT_FIRST = 5'(2 * lane + 1);
    localparam logic [4:0] WEIGHT_SECOND = 5'(second_weight(lane));

    logic [21:0]        sample;
    logic               sample_valid;
    logic [4:0]         weight;
    logic signed [10:0] error;
    logic signed [10:0] step;
    logic [4:0][16:0]   term;
    logic [16:0]        low_sum;
    logic [16:0]        low_carry;
    logic [16:0]        high_sum;
    logic [16:0]        high_carry;
    logic [16:0]        middle_sum;
    logic [16:0]        middle_carry;
    logic [16:0]        last_sum;
    logic [16:0]        last_carry;
    logic [16:0]        round_sum;
    logic [16:0]        round_carry;
    /* verilator lint_off UNUSEDSIGNAL */
    // bits 4 to 0 are the remainder of the division by 32
    logic [16:0]        blend;
    /* verilator lint_on UNUSEDSIGNAL */

    // pick the window position of this cycle
    assign sample = blend_phase ? window_sample[SECOND] : window_sample[lane];
    assign sample_valid = blend_phase ? window_valid[SECOND] && lane < 14 : window_valid[lane];
    assign weight = blend_phase ? WEIGHT_SECOND : WEIGHT_FIRST;
    assign error = $signed(sample[10:0]);
    assign step = $signed(sample[21:11]);

    // 32 (P0 - s) + w (P1 - P0) + 16, so that blend - s is this sum shifted right by five
    for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_term
      assign term[bit_index] = weight[bit_index] ? 17'(step) << bit_index : 17'd0;
    end

    // reduce the seven operands in carry-save form
    assign low_sum = save_sum(17'(error) << 5, term[0], term[1]);
    assign low_carry = save_carry(17'(error) << 5, term[0], term[1]);
    assign high_sum = save_sum(term[2], term[3], term[4]);
    assign high_carry = save_carry(term[2], term[3], term[4]);
    assign middle_sum = save_sum(low_sum, low_carry, high_sum);
    assign middle_carry = save_carry(low_sum, low_carry, high_sum);
    assign last_sum = save_sum(middle_sum, middle_carry, high_carry);
    assign last_carry = save_carry(middle_sum, middle_carry, high_carry);
    assign round_sum = save_sum(last_sum, last_carry, 17'd16);
    assign round_carry = save_carry(last_sum, last_carry, 17'd16);
    assign blend = round_sum + round_carry;

    always_ff @(posedge blend_clk) begin
      difference[lane] <= blend[16:5];
      difference_valid[lane] <= sample_valid;
    end

    assign distance[lane] = difference_valid[lane] ? 10'(difference[lane][11] ? -difference[lane] : difference[lane]) : 10'd0;
  end

  // band sums by groups of four lanes
  gpm_clock_gate u_band_gate (
    .clk         (clk),
    .enable      (band_valid),
    .test_enable (scan_en),
    .gated_clk   (band_clk)
  );

  always_ff @(posedge band_clk) begin
    for (int group = 0; group < 4; group++) begin
      logic [16:0] first_sum;
      logic [16:0] first_carry;
      logic [16:0] second_sum;
      logic [16:0] second_carry;
      first_sum = save_sum(17'(distance[4 * group]), 17'(distance[4 * group + 1]), 17'(distance[4 * group + 2]));
      first_carry = save_carry(17'(distance[4 * group]), 17'(distance[4 * group + 1]), 17'(distance[4 * group + 2]));
      second_sum = save_sum(first_sum, first_carry, 17'(distance[4 * group + 3]));
      second_carry = save_carry(first_sum, first_carry, 17'(distance[4 * group + 3]));
      quad_sum[group] <= 12'(second_sum + second_carry);
    end
  end

endmodule
