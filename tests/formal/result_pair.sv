// Result path of the top with partition results that differ between their pulses
module result_pair #(
  parameter bit HELPERS = 1,
  parameter bit HOLD_AT_PULSE = 1
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic [3:0]                      part_best_valid,
  input  logic [4*gpm_pkg::COST_BITS-1:0] part_best_cost,
  input  logic [23:0]                     part_best_split,
  input  logic [7:0]                      part_best_width,
  input  logic [19:0]                     part_best_pair,
  input  logic [4*gpm_pkg::COST_BITS-1:0] other_cost,
  input  logic [23:0]                     other_split,
  input  logic [7:0]                      other_width,
  input  logic [19:0]                     other_pair,
  input  logic                            error_start,
  input  logic [1:0]                      error_cause,
  input  logic [3:0]                      size,
  input  logic [7:0]                      tag,
  input  logic [4:0]                      count,
  input  logic [gpm_pkg::PAIR_LIST_BITS-1:0] pairs
);

  import gpm_pkg::*;

  logic [3:0]             best_valid;
  logic [4*COST_BITS-1:0] best_cost;
  logic [23:0]            best_split;
  logic [7:0]             best_width;
  logic [19:0]            best_pair;
  logic [3:0]             mutant_valid;
  logic [4*COST_BITS-1:0] mutant_cost;
  logic [23:0]            mutant_split;
  logic [7:0]             mutant_width;
  logic [19:0]            mutant_pair;
  logic                   res_valid;
  logic [63:0]            res_data;
  logic                   mutant_res_valid;
  logic [63:0]            mutant_res_data;

  // Both spines carry the same broadcast, and only their result paths are compared.
  gpm_spine u_original_spine (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .bc_next_valid   (1'b0),
    .bc_next_kind    (1'b0),
    .bc_next_slot    (1'b0),
    .bc_next_line    (5'd0),
    .bc_next_seg     (1'b0),
    .bc_next_last    (1'b0),
    .bc_next_mask    (16'd0),
    .bc_next_data    (480'd0),
    .bc_valid        (),
    .bc_kind         (),
    .bc_slot         (),
    .bc_line         (),
    .bc_seg          (),
    .bc_last         (),
    .bc_mask         (),
    .bc_data         (),
    .seq_next_start  (1'b0),
    .seq_next_slot   (1'b0),
    .seq_next_shape  (4'd0),
    .seq_next_pair   (5'd0),
    .seq_start       (),
    .seq_slot        (),
    .seq_shape       (),
    .seq_pair        (),
    .part_best_valid (part_best_valid),
    .part_best_cost  (part_best_cost),
    .part_best_split (part_best_split),
    .part_best_width (part_best_width),
    .part_best_pair  (part_best_pair),
    .best_valid      (best_valid),
    .best_cost       (best_cost),
    .best_split      (best_split),
    .best_width      (best_width),
    .best_pair       (best_pair),
    .bist_next_start (1'b0),
    .part_bist_done  (4'd0),
    .part_bist_fail  (32'd0),
    .bist_start      (),
    .bist_done       (),
    .bist_fail       ()
  );

  gpm_spine u_mutant_spine (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .bc_next_valid   (1'b0),
    .bc_next_kind    (1'b0),
    .bc_next_slot    (1'b0),
    .bc_next_line    (5'd0),
    .bc_next_seg     (1'b0),
    .bc_next_last    (1'b0),
    .bc_next_mask    (16'd0),
    .bc_next_data    (480'd0),
    .bc_valid        (),
    .bc_kind         (),
    .bc_slot         (),
    .bc_line         (),
    .bc_seg          (),
    .bc_last         (),
    .bc_mask         (),
    .bc_data         (),
    .seq_next_start  (1'b0),
    .seq_next_slot   (1'b0),
    .seq_next_shape  (4'd0),
    .seq_next_pair   (5'd0),
    .seq_start       (),
    .seq_slot        (),
    .seq_shape       (),
    .seq_pair        (),
    .part_best_valid (part_best_valid),
    .part_best_cost  (other_cost),
    .part_best_split (other_split),
    .part_best_width (other_width),
    .part_best_pair  (other_pair),
    .best_valid      (mutant_valid),
    .best_cost       (mutant_cost),
    .best_split      (mutant_split),
    .best_width      (mutant_width),
    .best_pair       (mutant_pair),
    .bist_next_start (1'b0),
    .part_bist_done  (4'd0),
    .part_bist_fail  (32'd0),
    .bist_start      (),
    .bist_done       (),
    .bist_fail       ()
  );

  gpm_merge u_original (
    .clk         (clk),
    .rst_n       (rst_n),
    .best_valid  (best_valid),
    .best_cost   (best_cost),
    .best_split  (best_split),
    .best_width  (best_width),
    .best_pair   (best_pair),
    .error_start (error_start),
    .error_cause (error_cause),
    .size        (size),
    .tag         (tag),
    .count       (count),
    .pairs       (pairs),
    .res_valid   (res_valid),
    .res_data    (res_data)
  );

  gpm_merge u_mutant (
    .clk         (clk),
    .rst_n       (rst_n),
    .best_valid  (mutant_valid),
    .best_cost   (mutant_cost),
    .best_split  (mutant_split),
    .best_width  (mutant_width),
    .best_pair   (mutant_pair),
    .error_start (error_start),
    .error_cause (error_cause),
    .size        (size),
    .tag         (tag),
    .count       (count),
    .pairs       (pairs),
    .res_valid   (mutant_res_valid),
    .res_data    (mutant_res_data)
  );

  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  // Start in reset. Each partition's fields match those of the original whenever its best_valid is high,
  // which the search proof of mutant 99 shows.
  always_comb begin
    if (first) begin
      assume (!rst_n);
    end
    for (int part = 0; part < 4; part++) begin
      if (HOLD_AT_PULSE && part_best_valid[part]) begin
        assume (other_cost[COST_BITS*part +: COST_BITS] == part_best_cost[COST_BITS*part +: COST_BITS]);
        assume (other_split[6*part +: 6] == part_best_split[6*part +: 6]);
        assume (other_width[2*part +: 2] == part_best_width[2*part +: 2]);
        assume (other_pair[5*part +: 5] == part_best_pair[5*part +: 5]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (HELPERS) begin
      assert (mutant_valid == best_valid);
      if (&best_valid) begin
        assert (mutant_cost == best_cost && mutant_split == best_split);
        assert (mutant_width == best_width && mutant_pair == best_pair);
      end
      assert (u_mutant.winner_valid == u_original.winner_valid);
      if (u_original.winner_valid) begin
        assert (u_mutant.winner_cost == u_original.winner_cost && u_mutant.winner_split == u_original.winner_split);
        assert (u_mutant.winner_width == u_original.winner_width && u_mutant.winner_pair == u_original.winner_pair);
      end
      assert (u_mutant.running_last == u_original.running_last);
      assert (u_mutant.running_cost == u_original.running_cost && u_mutant.running_split == u_original.running_split);
      assert (u_mutant.running_width == u_original.running_width && u_mutant.running_pair == u_original.running_pair);
      assert (u_mutant.error_stage == u_original.error_stage && u_mutant.sequence_number == u_original.sequence_number);
    end
    if (!first) begin
      assert (mutant_res_valid == res_valid && mutant_res_data == res_data);
    end
  end

endmodule
