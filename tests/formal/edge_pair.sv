// Edge unit against its mutant
module edge_pair #(
  parameter bit HELPERS = 1
) (
  input  logic              clk,
  input  logic              line_load,
  input  logic              read_edge,
  input  logic [3:0][255:0] read_value,
  input  logic              edge_load,
  input  logic signed [6:0] boundary,
  input  logic              combine
);

  logic [3:0][255:0] prefix_data;
  logic [3:0][14:0]  outside;
  logic [3:0][14:0]  mutant_outside;

  gpm_part_edge u_original (
    .clk         (clk),
    .scan_en     (1'b0),
    .line_load   (line_load),
    .prefix_data (prefix_data),
    .edge_load   (edge_load),
    .boundary    (boundary),
    .outside     (outside)
  );

  gpm_part_edge_mutant u_mutant (
    .clk         (clk),
    .scan_en     (1'b0),
    .line_load   (line_load),
    .prefix_data (prefix_data),
    .edge_load   (edge_load),
    .boundary    (boundary),
    .outside     (mutant_outside)
  );

  // The prefix macros change their outputs only after a read edge.
  always_ff @(posedge clk) begin
    if (read_edge) begin
      prefix_data <= read_value;
    end
  end

  // history of the strobes, as visit_rules keeps it
  logic first = 1'b1;
  logic loaded;
  logic moved;
  logic moved_q;
  logic line_load_q;
  logic edge_load_q;
  logic edge_load_qq;
  logic signed [6:0] boundary_q;

  always_ff @(posedge clk) begin
    first <= 1'b0;
    loaded <= loaded || line_load;
    moved <= line_load ? read_edge : (moved || read_edge);
    moved_q <= moved;
    line_load_q <= line_load;
    edge_load_q <= edge_load;
    edge_load_qq <= edge_load_q;
    boundary_q <= boundary;
  end

  // The visit reads no line between a line load and the edge loads of that line, and holds the boundary
  // for both cycles of a split (visit_rules). The top runs no March test during a visit. The accumulators take the outside costs in the first cycle of
  // a split, two cycles after the edge unit has loaded them.
  always_comb begin
    if (first) begin
      assume (!edge_load && !combine);
    end
    if (edge_load) begin
      assume (loaded && (line_load_q || !moved_q));
      assume (boundary == boundary_q);
    end
    if (combine) begin
      assume (edge_load_qq && !edge_load_q);
    end
  end

  always_ff @(posedge clk) begin
    if (HELPERS && loaded && (line_load_q || !moved_q)) begin
      assert (u_mutant.prefix0 == u_original.prefix0 && u_mutant.prefix1 == u_original.prefix1);
    end
    if (HELPERS) begin
      assert (u_mutant.band_boundary == u_original.band_boundary);
    end
    if (combine) begin
      assert (mutant_outside == outside);
    end
  end

endmodule
