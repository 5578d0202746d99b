// Partition visit control and geometry
module gpm_part_visit (
  input  logic              clk,
  input  logic              reset_n,
  input  logic [1:0]        part_id,
  input  logic              start,
  input  logic              start_slot,
  input  logic [3:0]        start_shape,
  input  logic [4:0]        start_pair,
  output logic              read_request,
  output logic [5:0]        read_address,
  output logic              line_load,
  output logic signed [6:0] boundary,
  output logic [1:0]        boundary_length,
  output logic              window_load,
  output logic              edge_load,
  output logic              blend_valid,
  output logic              blend_phase,
  output logic              band_valid,
  output logic              combine_valid,
  output logic              combine_phase,
  output logic              update,
  output logic              update_first,
  output logic              search_sample,
  output logic              search_first,
  output logic [3:0]        search_split,
  output logic              result_fire,
  output logic [4:0]        result_pair
);

  localparam int DEPTH = 7;

  logic        active;
  logic        slot;
  logic [1:0]  length_code;
  logic [1:0]  lines_code;
  logic [1:0]  longest_code;
  logic [4:0]  pair;
  logic [9:0]  position;
  logic [4:0]  line;
  logic [4:0]  last_line;
  logic        visit_end;
  logic        next_read;

  logic        split_valid;
  logic signed [7:0] direction_slope;
  logic signed [7:0] line_from_middle;
  logic signed [7:0] product;
  logic signed [7:0] geometry_product;
  logic [1:0]  geometry_offset;
  logic [1:0]  geometry_length;
  logic [6:0]  crossing_base;
  logic signed [8:0] crossing;

  logic [DEPTH:1] token_valid;
  logic [DEPTH:1] token_phase;
  logic [DEPTH-1:1] token_first;
  logic [DEPTH:1] token_last;
  logic [3:0]  token_split [1:DEPTH];

  logic [1:0]  read_pending;
  logic        timer_running;
  logic [5:0]  timer;

  // visit parameters
  always_ff @(posedge clk) begin
    if (start) begin
      slot <= start_slot;
      pair <= start_pair;
      length_code <= part_id[1] ? start_shape[3:2] : start_shape[1:0];
      lines_code <= part_id[1] ? start_shape[1:0] : start_shape[3:2];
      longest_code <= (start_shape[3:2] > start_shape[1:0]) ? start_shape[3:2] : start_shape[1:0];
    end
  end

  // cycle count of the visit, one less than the edges since the start
  assign line = position[9:5];
  assign last_line = 5'((6'd8 << lines_code) - 6'd1);
  assign visit_end = position == 10'((11'd256 << longest_code) - 11'd1);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active <= 1'b0;
      position <= 10'd0;
    end else if (start) begin
      active <= 1'b1;
      position <= 10'd0;
    end else if (active) begin
      active <= !visit_end;
      position <= position + 10'd1;
    end
  end

  // line reads at edges E0 + 2 + 32 l
  assign next_read = active && position[4:0] == 5'd31 && line < last_line;
  assign read_request = start || next_read;
  assign read_address = start ? {start_slot, 5'd0} : {slot, line + 5'd1};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_pending <= 2'd0;
    end else begin
      read_pending <= {read_pending[0], read_request};
    end
  end

  assign line_load = read_pending[1];

  // crossing of the split in this line
  assign split_valid = active && line <= last_line;

  always_comb begin
    case (part_id)
      2'd0: direction_slope = $signed({6'd0, position[4:3]}) - 8'sd4;
      2'd1: direction_slope = $signed({6'd0, position[4:3]});
      2'd2: direction_slope = $signed({6'd0, position[4:3]}) - 8'sd3;
      default: direction_slope = $signed({6'd0, position[4:3]}) + 8'sd1;
    endcase
  end

  assign line_from_middle = $signed({3'd0, line}) - $signed({3'd0, 5'd4 << lines_code});
  assign product = direction_slope * line_from_middle;

  always_ff @(posedge clk) begin
    geometry_product <= product;
    geometry_offset <= position[2:1];
    geometry_length <= length_code;
  end

  // X = n (2 o + 5) / 4 + slope (l - L / 2), b = floor((X + 2) / 4)
  assign crossing_base = 7'({3'b000, geometry_offset, 1'b1} + 6'd4) << (geometry_length + 2'd1);
  assign crossing = $signed({2'b00, crossing_base}) + 9'(geometry_product) + 9'sd2;

  always_ff @(posedge clk) begin
    boundary <= 7'(crossing >>> 2);
    boundary_length <= geometry_length;
  end

  // tokens follow each split through the pipeline
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      token_valid <= '0;
    end else begin
      token_valid <= {token_valid[DEPTH-1:1], split_valid};
    end
  end

  always_ff @(posedge clk) begin
    token_phase <= {token_phase[DEPTH-1:1], position[0]};
    token_first <= {token_first[DEPTH-2:1], line == 5'd0};
    token_last <= {token_last[DEPTH-1:1], line == last_line};
    token_split[1] <= position[4:1];
    for (int d = 2; d <= DEPTH; d++) begin
      token_split[d] <= token_split[d - 1];
    end
  end

  // stage strobes
  assign window_load = token_valid[2] && !token_phase[2];
  assign edge_load = token_valid[2] && token_phase[2];
  assign blend_valid = token_valid[3];
  assign blend_phase = token_phase[3];
  assign band_valid = token_valid[4];
  assign combine_valid = token_valid[5];
  assign combine_phase = token_phase[5];
  assign update = token_valid[6] && token_phase[6];
  assign update_first = token_first[6];
  assign search_sample = token_valid[7] && token_phase[7] && token_last[7];
  assign search_first = token_split[7] == 4'd0;
  assign search_split = token_split[7];

  // The timer is loaded one edge after the visit ends and the result register follows the cycle in which it
  // reaches zero, so 37 puts the result at edge E0 + 32 Lmax + 39.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      timer_running <= 1'b0;
      timer <= 6'd0;
    end else if (active && visit_end) begin
      timer_running <= 1'b1;
      timer <= 6'd37;
    end else if (timer_running) begin
      timer_running <= timer != 6'd0;
      timer <= timer - 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (active && visit_end) begin
      result_pair <= pair;
    end
  end

  assign result_fire = timer_running && timer == 6'd0;

endmodule
