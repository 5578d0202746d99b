// Best search against its mutant
module search_pair #(
  parameter bit HELPERS = 1,
  parameter bit EVERY_CYCLE = 1,
  parameter bit LAGGED = 1
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [1:0]       part_id,
  input  logic [3:0][19:0] tail,
  input  logic             sample,
  input  logic             sample_first,
  input  logic [3:0]       sample_split,
  input  logic             fire,
  input  logic [4:0]       fire_pair
);

  logic        best_valid;
  logic [19:0] best_cost;
  logic [5:0]  best_split;
  logic [1:0]  best_width;
  logic [4:0]  best_pair;
  logic        mutant_valid;
  logic [19:0] mutant_cost;
  logic [5:0]  mutant_split;
  logic [1:0]  mutant_width;
  logic [4:0]  mutant_pair;

  gpm_part_search u_original (
    .clk          (clk),
    .reset_n      (reset_n),
    .part_id      (part_id),
    .tail         (tail),
    .sample       (sample),
    .sample_first (sample_first),
    .sample_split (sample_split),
    .fire         (fire),
    .fire_pair    (fire_pair),
    .best_valid   (best_valid),
    .best_cost    (best_cost),
    .best_split   (best_split),
    .best_width   (best_width),
    .best_pair    (best_pair)
  );

  gpm_part_search_mutant u_mutant (
    .clk          (clk),
    .reset_n      (reset_n),
    .part_id      (part_id),
    .tail         (tail),
    .sample       (sample),
    .sample_first (sample_first),
    .sample_split (sample_split),
    .fire         (fire),
    .fire_pair    (fire_pair),
    .best_valid   (mutant_valid),
    .best_cost    (mutant_cost),
    .best_split   (mutant_split),
    .best_width   (mutant_width),
    .best_pair    (mutant_pair)
  );

  // history of the strobes, as visit_rules keeps it
  logic        first = 1'b1;
  logic [1:0]  fixed_part;
  logic        sample_q;
  logic        armed;
  logic        armed_q;
  logic        armed_qq;
  logic [3:0]  quiet;

  always_ff @(posedge clk) begin
    first <= 1'b0;
    fixed_part <= part_id;
    sample_q <= sample;
    armed <= reset_n && (armed || (sample && sample_first));
    armed_q <= armed;
    armed_qq <= armed_q;
    quiet <= sample ? 4'd1 : (quiet == 4'd15 ? quiet : quiet + 4'd1);
  end

  // Start in reset with a strapped partition number. The visit rules space the splits and fire well after the
  // last one, with the first split of the line in between.
  always_comb begin
    if (first) begin
      assume (!reset_n);
    end else begin
      assume (part_id == fixed_part);
    end
    assume (!(sample && sample_q));
    if (fire) begin
      assume (armed && quiet >= 4'd8);
    end
  end

  // The mutant of 92 applies each split one cycle after the original. From the third cycle after the first
  // split, the original's running best is the mutant's with the mutant's pending split applied.
  logic        replace;
  logic [19:0] next_cost;
  logic [1:0]  next_width;
  logic [3:0]  next_split;

  assign replace = u_mutant.split_valid && (u_mutant.split_first || u_mutant.split_cost < u_mutant.running_cost);
  assign next_cost = replace ? u_mutant.split_cost : u_mutant.running_cost;
  assign next_width = replace ? u_mutant.split_width : u_mutant.running_width;
  assign next_split = replace ? u_mutant.split_index : u_mutant.running_split;

  always_ff @(posedge clk) begin
    if (HELPERS) begin
      assert (u_mutant.compare_valid == u_original.compare_valid);
      assert (u_mutant.compare_first == u_original.compare_first && u_mutant.compare_split == u_original.compare_split);
      assert (u_mutant.narrow_cost == u_original.narrow_cost && u_mutant.narrow_width == u_original.narrow_width);
      assert (u_mutant.wide_cost == u_original.wide_cost && u_mutant.wide_width == u_original.wide_width);
      if (!LAGGED) begin
        assert (u_mutant.split_valid == u_original.split_valid);
        assert (u_mutant.running_cost == u_original.running_cost);
        assert (u_mutant.running_width == u_original.running_width);
        assert (u_mutant.running_split == u_original.running_split);
      end else if (armed && armed_q && armed_qq) begin
        assert (next_cost == u_original.running_cost);
        assert (next_width == u_original.running_width);
        assert (next_split == u_original.running_split);
      end
      if (armed && quiet >= 4'd4) begin
        assert (u_mutant.running_cost == u_original.running_cost);
        assert (u_mutant.running_width == u_original.running_width);
        assert (u_mutant.running_split == u_original.running_split);
      end
    end
  end

  // compare the partition outputs
  always_ff @(posedge clk) begin
    if (!first) begin
      assert (mutant_valid == best_valid);
      if (EVERY_CYCLE || best_valid) begin
        assert (mutant_cost == best_cost);
        assert (mutant_split == best_split);
        assert (mutant_width == best_width);
        assert (mutant_pair == best_pair);
      end
    end
  end

endmodule
