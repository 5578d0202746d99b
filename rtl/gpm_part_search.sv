// Partition best search and result register
module gpm_part_search (
  input  logic        clk,
  input  logic        reset_n,
  input  logic [1:0]  part_id,
  input  logic [3:0][19:0] tail,
  input  logic        sample,
  input  logic        sample_first,
  input  logic [3:0]  sample_split,
  input  logic        fire,
  input  logic [4:0]  fire_pair,
  output logic        best_valid,
  output logic [19:0] best_cost,
  output logic [5:0]  best_split,
  output logic [1:0]  best_width,
  output logic [4:0]  best_pair
);

  logic        compare_valid;
  logic        compare_first;
  logic [3:0]  compare_split;
  logic [19:0] narrow_cost;
  logic        narrow_width;
  logic [19:0] wide_cost;
  logic        wide_width;

  logic        split_valid;
  logic        split_first;
  logic [3:0]  split_index;
  logic [19:0] split_cost;
  logic [1:0]  split_width;

  logic [19:0] running_cost;
  logic [1:0]  running_width;
  logic [3:0]  running_split;

  // compare widths 0 with 1 and 2 with 3, ties to the lower
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= sample;
    end
  end

  always_ff @(posedge clk) begin
    if (sample) begin
      compare_first <= sample_first;
      compare_split <= sample_split;
      narrow_width <= tail[1] < tail[0];
      narrow_cost <= (tail[1] < tail[0]) ? tail[1] : tail[0];
      wide_width <= tail[3] < tail[2];
      wide_cost <= (tail[3] < tail[2]) ? tail[3] : tail[2];
    end
  end

  // pick the best width of the split
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      split_valid <= 1'b0;
    end else begin
      split_valid <= compare_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (compare_valid) begin
      split_first <= compare_first;
      split_index <= compare_split;
      if (wide_cost < narrow_cost) begin
        split_cost <= wide_cost;
        split_width <= {1'b1, wide_width};
      end else begin
        split_cost <= narrow_cost;
        split_width <= {1'b0, narrow_width};
      end
    end
  end

  // Splits arrive in increasing order, so only a strictly lower cost replaces the best.
  always_ff @(posedge clk) begin
    if (split_valid && (split_first || split_cost < running_cost)) begin
      running_cost <= split_cost;
      running_width <= split_width;
      running_split <= split_index;
    end
  end

  // result register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      best_valid <= 1'b0;
      best_cost <= 20'd0;
      best_split <= 6'd0;
      best_width <= 2'd0;
      best_pair <= 5'd0;
    end else begin
      best_valid <= fire;
      if (fire) begin
        best_cost <= running_cost;
        best_split <= {part_id, running_split};
        best_width <= running_width;
        best_pair <= fire_pair;
      end
    end
  end

endmodule
