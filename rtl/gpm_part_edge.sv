// Partition prefix register and edge unit
module gpm_part_edge (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               line_load,
  input  logic [3:0][255:0]  prefix_data,
  input  logic               edge_load,
  input  logic signed [6:0]  boundary,
  output logic [3:0][14:0]   outside
);

  function automatic logic [14:0] save_sum(logic [14:0] a, logic [14:0] b, logic [14:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [14:0] save_carry(logic [14:0] a, logic [14:0] b, logic [14:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  logic        prefix_clk;
  logic        edge_clk;
  logic [31:0][14:0] prefix0;
  logic [31:0][14:0] prefix1;
  logic signed [6:0] band_boundary;
  logic [4:0]  rotation;
  logic [31:0][14:0] low_by16;
  logic [31:0][14:0] low_by8;
  logic [31:0][14:0] low_by4;
  logic [31:0][14:0] low_by2;
  logic [31:0][14:0] low_by1;
  logic [31:0][14:0] high_by16;
  logic [31:0][14:0] high_by8;
  logic [31:0][14:0] high_by4;
  logic [31:0][14:0] high_by2;
  logic [31:0][14:0] high_by1;
  logic [3:0][14:0] low_entry;
  logic [3:0][14:0] high_entry;
  logic [3:0][14:0] outside_cost;

  // prefix register
  gpm_clock_gate u_prefix_gate (
    .clk         (clk),
    .enable      (line_load),
    .test_enable (scan_en),
    .gated_clk   (prefix_clk)
  );

  always_ff @(posedge prefix_clk) begin
    for (int k = 0; k < 16; k++) begin
      prefix0[k] <= prefix_data[0][16 * k +: 15];
      prefix1[k] <= prefix_data[1][16 * k +: 15];
      prefix0[16 + k] <= prefix_data[2][16 * k +: 15];
      prefix1[16 + k] <= prefix_data[3][16 * k +: 15];
    end
  end

  // Copy the boundary in every cycle and use the copy. The boundary holds for both cycles of a split and
  // the edge unit loads only in the second, so the copy is equal then, and the far visit register drives
  // only these seven flops instead of the rotators.
  always_ff @(posedge clk) begin
    band_boundary <= boundary;
  end

  // Rotate both prefix lines by the boundary itself. The band offsets are constants, so they are
  // applied when the entries are picked and no adder sits in front of the rotators.
  assign rotation = band_boundary[4:0];

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      low_by16[i] = rotation[4] ? prefix0[(i + 16) % 32] : prefix0[i];
    end
  end

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      low_by8[i] = rotation[3] ? low_by16[(i + 8) % 32] : low_by16[i];
    end
  end

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      low_by4[i] = rotation[2] ? low_by8[(i + 4) % 32] : low_by8[i];
    end
  end

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      low_by2[i] = rotation[1] ? low_by4[(i + 2) % 32] : low_by4[i];
    end
  end

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      low_by1[i] = rotation[0] ? low_by2[(i + 1) % 32] : low_by2[i];
    end
  end

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      high_by16[i] = rotation[4] ? prefix1[(i + 16) % 32] : prefix1[i];
    end
  end

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      high_by8[i] = rotation[3] ? high_by16[(i + 8) % 32] : high_by16[i];
    end
  end

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      high_by4[i] = rotation[2] ? high_by8[(i + 4) % 32] : high_by8[i];
    end
  end

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      high_by2[i] = rotation[1] ? high_by4[(i + 2) % 32] : high_by4[i];
    end
  end

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      high_by1[i] = rotation[0] ? high_by2[(i + 1) % 32] : high_by2[i];
    end
  end

  // Indices below 0 read 0 and indices past 31 read the line total.
  // A0(b - h) is entry b - h - 1 and A1(b + h) is entry b + h - 1, both compared with the boundary directly.
  always_comb begin
    for (int width = 0; width < 4; width++) begin
      int half;
      half = 1 << width;
      if (band_boundary < 7'(half + 1)) begin
        low_entry[width] = 15'd0;
      end else if (band_boundary > 7'(half + 32)) begin
        low_entry[width] = prefix0[31];
      end else begin
        low_entry[width] = low_by1[31 - half];
      end
      if (band_boundary < 7'(1 - half)) begin
        high_entry[width] = 15'd0;
      end else if (band_boundary > 7'(32 - half)) begin
        high_entry[width] = prefix1[31];
      end else begin
        high_entry[width] = high_by1[half - 1];
      end

      // A0 + T1 - A1, the subtraction as an inverted operand and a carry into bit 0
      outside_cost[width] = save_sum(low_entry[width], prefix1[31], ~high_entry[width]) + (save_carry(low_entry[width], prefix1[31], ~high_entry[width]) | 15'd1);
    end
  end

  // outside costs, held for both cycles of the split
  gpm_clock_gate u_edge_gate (
    .clk         (clk),
    .enable      (edge_load),
    .test_enable (scan_en),
    .gated_clk   (edge_clk)
  );

  always_ff @(posedge edge_clk) begin
    outside <= outside_cost;
  end

  // the copy matches wherever it is used
  always_ff @(posedge clk) begin
    if (edge_load) begin
      assert (band_boundary == boundary);
    end
  end

endmodule
