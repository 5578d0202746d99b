// Partition load path
module gpm_part_load (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              scan_en,
  input  logic              segment_valid,
  input  logic              segment_slot,
  input  logic [4:0]        segment_line,
  input  logic              segment_index,
  input  logic              segment_last,
  input  logic [15:0]       segment_mask,
  input  logic [479:0]      segment_data,
  output logic              write_request,
  output logic [5:0]        write_address,
  output logic [7:0]        data_load,
  output logic [255:0]      error_word,
  output logic [255:0]      step_word,
  output logic [255:0]      prefix0_word,
  output logic [255:0]      prefix1_word,
  output logic [255:0]      upper0_word,
  output logic [255:0]      upper1_word
);

  logic [15:0][10:0] error;
  logic [15:0][10:0] step;
  logic [15:0][9:0]  distance0;
  logic [15:0][9:0]  distance1;
  logic [15:0][11:0] local0;
  logic [15:0][11:0] local1;
  logic [1:0][12:0]  half_sum;
  logic [1:0][12:0]  half_carry;
  logic [1:0][13:0]  three_sum;
  logic [1:0][13:0]  three_carry;

  logic        stage_clk;
  logic        stage_valid;
  logic        stage_slot;
  logic [4:0]  stage_line;
  logic        stage_index;
  logic        stage_last;
  logic [15:0][10:0] stage_error;
  logic [15:0][10:0] stage_step;
  logic [15:0][11:0] stage_local0;
  logic [15:0][11:0] stage_local1;
  logic [1:0][12:0]  stage_half_sum;
  logic [1:0][12:0]  stage_half_carry;
  logic [1:0][13:0]  stage_three_sum;
  logic [1:0][13:0]  stage_three_carry;

  logic [14:0] first_total0;
  logic [14:0] first_total1;
  logic [15:0][14:0] prefix0;
  logic [15:0][14:0] prefix1;

  // differences of each sample
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      logic [9:0] source;
      logic [9:0] low;
      logic [9:0] high;
      logic [10:0] low_up;
      logic [9:0]  low_down;
      logic [10:0] high_up;
      logic [9:0]  high_down;
      source = segment_data[10 * k +: 10];
      low = segment_data[160 + 10 * k +: 10];
      high = segment_data[320 + 10 * k +: 10];

      // Form both differences and keep the positive one, which is faster than negating after the subtraction.
      low_up = {1'b0, low} - {1'b0, source};
      low_down = source - low;
      high_up = {1'b0, high} - {1'b0, source};
      high_down = source - high;
      error[k] = low_up;
      step[k] = {1'b0, high} - {1'b0, low};
      distance0[k] = segment_mask[k] ? (low_up[10] ? low_down : low_up[9:0]) : 10'd0;
      distance1[k] = segment_mask[k] ? (high_up[10] ? high_down : high_up[9:0]) : 10'd0;
    end
  end

  // prefix sums within groups of four
  gpm_part_quad_prefix u_quad0 (
    .distance    (distance0),
    .partial     (local0),
    .half_sum    (half_sum[0]),
    .half_carry  (half_carry[0]),
    .three_sum   (three_sum[0]),
    .three_carry (three_carry[0])
  );

  gpm_part_quad_prefix u_quad1 (
    .distance    (distance1),
    .partial     (local1),
    .half_sum    (half_sum[1]),
    .half_carry  (half_carry[1]),
    .three_sum   (three_sum[1]),
    .three_carry (three_carry[1])
  );

  // stage register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= segment_valid;
    end
  end

  gpm_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (segment_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_slot <= segment_slot;
    stage_line <= segment_line;
    stage_index <= segment_index;
    stage_last <= segment_last;
    stage_error <= error;
    stage_step <= step;
    stage_local0 <= local0;
    stage_local1 <= local1;
    stage_half_sum <= half_sum;
    stage_half_carry <= half_carry;
    stage_three_sum <= three_sum;
    stage_three_carry <= three_carry;
  end

  // Keep the total of a first segment for the segment that follows it, and 0 after any other cycle,
  // so that the carry into a second segment needs no select.
  always_ff @(posedge clk) begin
    if (stage_valid && !stage_last) begin
      first_total0 <= prefix0[15];
      first_total1 <= prefix1[15];
    end else begin
      first_total0 <= 15'd0;
      first_total1 <= 15'd0;
    end
  end

  gpm_part_prefix u_prefix0 (
    .carry       (first_total0),
    .partial     (stage_local0),
    .half_sum    (stage_half_sum[0]),
    .half_carry  (stage_half_carry[0]),
    .three_sum   (stage_three_sum[0]),
    .three_carry (stage_three_carry[0]),
    .prefix      (prefix0)
  );

  gpm_part_prefix u_prefix1 (
    .carry       (first_total1),
    .partial     (stage_local1),
    .half_sum    (stage_half_sum[1]),
    .half_carry  (stage_half_carry[1]),
    .three_sum   (stage_three_sum[1]),
    .three_carry (stage_three_carry[1]),
    .prefix      (prefix1)
  );

  // macro words
  always_comb begin
    error_word = '0;
    step_word = '0;
    prefix0_word = '0;
    prefix1_word = '0;
    for (int k = 0; k < 16; k++) begin
      error_word[11 * k +: 11] = stage_error[k];
      step_word[11 * k +: 11] = stage_step[k];
      prefix0_word[16 * k +: 15] = prefix0[k];
      prefix1_word[16 * k +: 15] = prefix1[k];
    end
  end

  // A line of one segment fills entries 16 to 31 with its total.
  assign upper0_word = stage_index ? prefix0_word : {16{1'b0, prefix0[15]}};
  assign upper1_word = stage_index ? prefix1_word : {16{1'b0, prefix1[15]}};

  // writes
  assign write_request = stage_valid && stage_last;
  assign write_address = {stage_slot, stage_line};

  always_comb begin
    data_load = 8'd0;
    if (stage_valid) begin
      if (stage_index) begin
        data_load = 8'b1100_1100;
      end else begin
        data_load = stage_last ? 8'b1111_0011 : 8'b0011_0011;
      end
    end
  end

  // the last segment follows its first segment in the next cycle
  always_ff @(posedge clk) begin
    if (reset_n && stage_valid && !stage_last) begin
      assert (segment_valid && segment_index && segment_last && segment_line == stage_line && segment_slot == stage_slot);
    end
  end

endmodule
