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
  logic signed [7:0] low_start;
  logic signed [7:0] high_start;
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

  // rotate both prefix lines to the band edges
  assign low_start = 8'(boundary) - 8'sd9;
  assign high_start = 8'(boundary);

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      low_by16[i] = low_start[4] ? prefix0[(i + 16) % 32] : prefix0[i];
    end
  end

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      low_by8[i] = low_start[3] ? low_by16[(i + 8) % 32] : low_by16[i];
    end
  end

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      low_by4[i] = low_start[2] ? low_by8[(i + 4) % 32] : low_by8[i];
    end
  end

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      low_by2[i] = low_start[1] ? low_by4[(i + 2) % 32] : low_by4[i];
    end
  end

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      low_by1[i] = low_start[0] ? low_by2[(i + 1) % 32] : low_by2[i];
    end
  end

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      high_by16[i] = high_start[4] ? prefix1[(i + 16) % 32] : prefix1[i];
    end
  end

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      high_by8[i] = high_start[3] ? high_by16[(i + 8) % 32] : high_by16[i];
    end
  end

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      high_by4[i] = high_start[2] ? high_by8[(i + 4) % 32] : high_by8[i];
    end
  end

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      high_by2[i] = high_start[1] ? high_by4[(i + 2) % 32] : high_by4[i];
    end
  end

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      high_by1[i] = high_start[0] ? high_by2[(i + 1) % 32] : high_by2[i];
    end
  end

  // Indices below 0 read 0 and indices past 31 read the line total.
  // A0(b - h) is entry b - h - 1, at 8 - h from b - 9, and A1(b + h) is entry b + h - 1, at h - 1 from b.
  always_comb begin
    for (int width = 0; width < 4; width++) begin
      int low_offset;
      int high_offset;
      logic signed [7:0] low_index;
      logic signed [7:0] high_index;
      low_offset = 8 - (1 << width);
      high_offset = (1 << width) - 1;
      low_index = low_start + 8'(low_offset);
      high_index = high_start + 8'(high_offset);
      if (low_index < 0) begin
        low_entry[width] = 15'd0;
      end else if (low_index > 31) begin
        low_entry[width] = prefix0[31];
      end else begin
        low_entry[width] = low_by1[low_offset];
      end
      if (high_index < 0) begin
        high_entry[width] = 15'd0;
      end else if (high_index > 31) begin
        high_entry[width] = prefix1[31];
      end else begin
        high_entry[width] = high_by1[high_offset];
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

endmodule
