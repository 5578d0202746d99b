// Result merge
module gpm_merge
  import gpm_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic [3:0]                best_valid,
  input  logic [4*COST_BITS-1:0]    best_cost,
  input  logic [23:0]               best_split,
  input  logic [7:0]                best_width,
  input  logic [19:0]               best_pair,

  input  logic                      error_start,
  input  logic [1:0]                error_cause,
  input  logic [3:0]                size,
  input  logic [7:0]                tag,
  input  logic [4:0]                count,
  input  logic [PAIR_LIST_BITS-1:0] pairs,

  output logic                      res_valid,
  output logic [63:0]               res_data
);

  logic [COST_BITS-1:0] cost [4];
  logic                 less_10;
  logic                 less_20;
  logic                 less_30;
  logic                 less_21;
  logic                 less_31;
  logic                 less_32;
  logic [3:0]           wins;
  logic [COST_BITS-1:0] pick_cost;
  logic [5:0]           pick_split;
  logic [1:0]           pick_width;
  logic [4:0]           pick_pair;

  logic                 winner_valid;
  logic [COST_BITS-1:0] winner_cost;
  logic [5:0]           winner_split;
  logic [1:0]           winner_width;
  logic [4:0]           winner_pair;

  logic                 replace;
  logic                 running_last;
  logic [COST_BITS-1:0] running_cost;
  logic [5:0]           running_split;
  logic [1:0]           running_width;
  logic [4:0]           running_pair;
  logic [2:0]           result_p0;
  logic [2:0]           result_p1;

  logic                 error_stage;
  logic [1:0]           error_stage_cause;
  logic [4:0]           sequence_number;

  // compare the four partitions, ties to the lower one
  always_comb begin
    for (int part = 0; part < 4; part++) begin
      cost[part] = best_cost[COST_BITS*part +: COST_BITS];
    end
  end

  assign less_10 = (cost[1] < cost[0]);
  assign less_20 = (cost[2] < cost[0]);
  assign less_30 = (cost[3] < cost[0]);
  assign less_21 = (cost[2] < cost[1]);
  assign less_31 = (cost[3] < cost[1]);
  assign less_32 = (cost[3] < cost[2]);

  assign wins[0] = !less_10 && !less_20 && !less_30;
  assign wins[1] = less_10 && !less_21 && !less_31;
  assign wins[2] = less_20 && less_21 && !less_32;
  assign wins[3] = less_30 && less_31 && less_32;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      winner_valid <= 1'b0;
    end else begin
      winner_valid <= &best_valid;
    end
  end

  always_comb begin
    pick_cost  = '0;
    pick_split = '0;
    pick_width = '0;
    pick_pair  = '0;

    for (int part = 0; part < 4; part++) begin
      pick_cost  = pick_cost  | ({COST_BITS{wins[part]}} & cost[part]);
      pick_split = pick_split | ({6{wins[part]}} & best_split[6*part +: 6]);
      pick_width = pick_width | ({2{wins[part]}} & best_width[2*part +: 2]);
      pick_pair  = pick_pair  | ({5{wins[part]}} & best_pair[5*part +: 5]);
    end
  end

  always_ff @(posedge clk) begin
    winner_cost  <= pick_cost;
    winner_split <= pick_split;
    winner_width <= pick_width;
    winner_pair  <= pick_pair;
  end

  // keep the CU's best over pairs, ties to the earlier pair
  assign replace = winner_valid && ((winner_pair == 5'd0) || (winner_cost < running_cost));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running_last <= 1'b0;
    end else begin
      running_last <= winner_valid && (winner_pair == count - 5'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (replace) begin
      running_cost  <= winner_cost;
      running_split <= winner_split;
      running_width <= winner_width;
      running_pair  <= winner_pair;
    end
  end

  // The pair's predictions are looked up from the running best one edge later,
  // at the output register, where the pair list still holds the CU's pairs as
  // it holds its count.
  assign result_p0 = pairs[6*running_pair +: 3];
  assign result_p1 = pairs[6*running_pair + 3 +: 3];

  // An error result skips the compare stages, so that it is presented three
  // edges after its job starts.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_stage <= 1'b0;
    end else begin
      error_stage <= error_start;
    end
  end

  always_ff @(posedge clk) begin
    error_stage_cause <= error_cause;
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid       <= 1'b0;
      res_data        <= 64'd0;
      sequence_number <= 5'd0;
    end else begin
      res_valid <= running_last || error_stage;

      if (running_last) begin
        res_data        <= {sequence_number, 2'd0, 1'b0, count, tag, size,
                            result_p1, result_p0, running_pair, running_width, running_split, running_cost};
        sequence_number <= sequence_number + 5'd1;
      end else if (error_stage) begin
        res_data        <= {sequence_number, error_stage_cause, 1'b1, count, tag, size, 39'd0};
        sequence_number <= sequence_number + 5'd1;
      end
    end
  end

endmodule
