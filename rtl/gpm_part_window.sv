// Partition line register and window select
module gpm_part_window (
  input  logic                clk,
  input  logic                scan_en,
  input  logic                line_load,
  input  logic [3:0][255:0]   line_data,
  input  logic                window_load,
  input  logic signed [6:0]   boundary,
  input  logic [1:0]          boundary_length,
  output logic [15:0][21:0]   window_sample,
  output logic [15:0]         window_valid
);

  logic              line_clk;
  logic              window_clk;
  logic [31:0][21:0] line_sample;
  logic [4:0]        rotation;
  logic [31:0][21:0] rotated_by16;
  logic [31:0][21:0] rotated_by8;
  logic [31:0][21:0] rotated_by4;
  logic [31:0][21:0] rotated_by2;
  logic [15:0][21:0] rotated_by1;
  logic [15:0]       on_line;

  // line register, error and step of each sample
  gpm_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (line_load),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    for (int k = 0; k < 16; k++) begin
      line_sample[k] <= {line_data[1][11 * k +: 11], line_data[0][11 * k +: 11]};
      line_sample[16 + k] <= {line_data[3][11 * k +: 11], line_data[2][11 * k +: 11]};
    end
  end

  // Rotate by the boundary rather than by the window start, which is 8 samples earlier, so that no
  // adder sits in front of the rotator. The last level picks the window 8 positions back.
  assign rotation = boundary[4:0];

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      rotated_by16[i] = rotation[4] ? line_sample[(i + 16) % 32] : line_sample[i];
    end
  end

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      rotated_by8[i] = rotation[3] ? rotated_by16[(i + 8) % 32] : rotated_by16[i];
    end
  end

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      rotated_by4[i] = rotation[2] ? rotated_by8[(i + 4) % 32] : rotated_by8[i];
    end
  end

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      rotated_by2[i] = rotation[1] ? rotated_by4[(i + 2) % 32] : rotated_by4[i];
    end
  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      rotated_by1[i] = rotation[0] ? rotated_by2[(i + 25) % 32] : rotated_by2[(i + 24) % 32];
    end
  end

  // Sample q of the window is at b - 8 + q, which must lie inside 0 to n - 1.
  always_comb begin
    for (int q = 0; q < 16; q++) begin
      on_line[q] = boundary >= 7'(8 - q) && 8'(boundary) < 8'(8 - q) + 8'(8 << boundary_length);
    end
  end

  // window register, held for both cycles of a split
  gpm_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_load),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window_sample <= rotated_by1;
    window_valid <= on_line;
  end

endmodule
