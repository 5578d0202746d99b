// Window register against one that loads in every cycle
module window_pair #(
  parameter bit HELPERS = 1,
  parameter bit VISIT_RULES = 1
) (
  input  logic              clk,
  input  logic              line_load,
  input  logic [3:0][255:0] line_data,
  input  logic              window_load,
  input  logic signed [6:0] boundary,
  input  logic [1:0]        boundary_length,
  input  logic              blend_valid,
  input  logic              blend_phase
);

  logic [15:0][21:0] window_sample;
  logic [15:0]       window_valid;
  logic [15:0][21:0] mutant_sample;
  logic [15:0]       mutant_valid;

  gpm_part_window u_original (
    .clk             (clk),
    .scan_en         (1'b0),
    .line_load       (line_load),
    .line_data       (line_data),
    .window_load     (window_load),
    .boundary        (boundary),
    .boundary_length (boundary_length),
    .window_sample   (window_sample),
    .window_valid    (window_valid)
  );

  // Mutant 0 holds the visit's window_load at 1, and the window is its only reader.
  gpm_part_window u_mutant (
    .clk             (clk),
    .scan_en         (1'b0),
    .line_load       (line_load),
    .line_data       (line_data),
    .window_load     (1'b1),
    .boundary        (boundary),
    .boundary_length (boundary_length),
    .window_sample   (mutant_sample),
    .window_valid    (mutant_valid)
  );

  // history of the strobes
  logic              first = 1'b1;
  logic              blend_valid_q;
  logic              blend_phase_q;
  logic              window_load_q;
  logic signed [6:0] boundary_q;
  logic signed [6:0] boundary_qq;
  logic [1:0]        length_q;
  logic [1:0]        length_qq;
  logic              line_load_q;
  logic              line_load_qq;

  always_ff @(posedge clk) begin
    first <= 1'b0;
    blend_valid_q <= blend_valid;
    blend_phase_q <= blend_phase;
    window_load_q <= window_load;
    boundary_q <= boundary;
    boundary_qq <= boundary_q;
    length_q <= boundary_length;
    length_qq <= length_q;
    line_load_q <= line_load;
    line_load_qq <= line_load_q;
  end

  // rules proved on the visit control (visit_rules)
  always_comb begin
    if (first) begin
      assume (!blend_valid);
    end
    if (blend_valid && !blend_phase) begin
      assume (window_load_q);
    end
    if (blend_valid && blend_phase) begin
      assume (blend_valid_q && !blend_phase_q && !window_load_q);
      if (VISIT_RULES) begin
        assume (boundary_q == boundary_qq && length_q == length_qq && !line_load_qq);
      end
    end
  end

  // Both line registers load alike, which the induction needs to know.
  always_ff @(posedge clk) begin
    if (HELPERS) begin
      assert (u_mutant.line_sample == u_original.line_sample);
    end
  end

  // the lanes read the window only in blend cycles
  always_ff @(posedge clk) begin
    if (blend_valid) begin
      assert (mutant_sample == window_sample);
      assert (mutant_valid == window_valid);
    end
  end

endmodule
