// Schedule rules of the visit control
module visit_rules (
  input  logic       clk,
  input  logic       reset_n,
  input  logic [1:0] part_id,
  input  logic       start,
  input  logic       start_slot,
  input  logic [3:0] start_shape,
  input  logic [4:0] start_pair,
  output logic       search_sample,
  output logic       search_first,
  output logic [3:0] search_split,
  output logic       result_fire,
  output logic [4:0] result_pair,
  output logic       armed,
  output logic [3:0] quiet
);

  logic              read_request;
  logic              line_load;
  logic signed [6:0] boundary;
  logic [1:0]        boundary_length;
  logic              window_load;
  logic              edge_load;
  logic              blend_valid;
  logic              blend_phase;
  logic              combine_valid;
  logic              combine_phase;

  logic              first = 1'b1;
  logic [1:0]        fixed_part;
  logic [10:0]       since_start;
  logic [10:0]       spacing;

  gpm_part_visit u_visit (
    .clk             (clk),
    .reset_n         (reset_n),
    .part_id         (part_id),
    .start           (start),
    .start_slot      (start_slot),
    .start_shape     (start_shape),
    .start_pair      (start_pair),
    .read_request    (read_request),
    .read_address    (),
    .line_load       (line_load),
    .boundary        (boundary),
    .boundary_length (boundary_length),
    .window_load     (window_load),
    .edge_load       (edge_load),
    .blend_valid     (blend_valid),
    .blend_phase     (blend_phase),
    .band_valid      (),
    .combine_valid   (combine_valid),
    .combine_phase   (combine_phase),
    .update          (),
    .update_first    (),
    .search_sample   (search_sample),
    .search_first    (search_first),
    .search_split    (search_split),
    .result_fire     (result_fire),
    .result_pair     (result_pair)
  );

  // start in reset with a strapped partition number
  always_ff @(posedge clk) begin
    first <= 1'b0;
    fixed_part <= part_id;
  end

  always_comb begin
    if (first) begin
      assume (!reset_n);
    end else begin
      assume (part_id == fixed_part);
    end
  end

  // Visits of valid shapes start 32 Lmax edges apart at the earliest, and a reset ends the visit.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      since_start <= 11'd1024;
      spacing <= 11'd0;
    end else if (start) begin
      since_start <= 11'd1;
      spacing <= 11'(11'd256 << ((start_shape[3:2] > start_shape[1:0]) ? start_shape[3:2] : start_shape[1:0]));
    end else if (since_start != 11'd1024) begin
      since_start <= since_start + 11'd1;
    end
  end

  always_comb begin
    if (start) begin
      assume (start_shape[3:2] != 2'd3 && start_shape[1:0] != 2'd3);
      assume (since_start >= spacing);
    end
  end

  // history of the outputs
  logic              sample_q;
  logic              blend_valid_q;
  logic              blend_phase_q;
  logic              window_load_q;
  logic signed [6:0] boundary_q;
  logic signed [6:0] boundary_qq;
  logic [1:0]        length_q;
  logic [1:0]        length_qq;
  logic              line_load_q;
  logic              line_load_qq;
  logic              read_request_q;
  logic              read_request_qq;
  logic              reset_q;
  logic              reset_qq;
  logic              loaded;
  logic              moved;
  logic              moved_q;
  logic              edge_load_q;
  logic              edge_load_qq;

  always_ff @(posedge clk) begin
    sample_q <= search_sample;
    armed <= reset_n && (armed || (search_sample && search_first));
    quiet <= search_sample ? 4'd1 : (quiet == 4'd15 ? quiet : quiet + 4'd1);
    blend_valid_q <= blend_valid;
    blend_phase_q <= blend_phase;
    window_load_q <= window_load;
    boundary_q <= boundary;
    boundary_qq <= boundary_q;
    length_q <= boundary_length;
    length_qq <= length_q;
    line_load_q <= line_load;
    line_load_qq <= line_load_q;
    read_request_q <= read_request;
    read_request_qq <= read_request_q;
    reset_q <= reset_n;
    reset_qq <= reset_q;
    loaded <= loaded || line_load;

    // A read request reaches the macros one edge later, so the read itself is read_request_q.
    moved <= line_load ? read_request_q : (moved || read_request_q);
    moved_q <= moved;
    edge_load_q <= edge_load;
    edge_load_qq <= edge_load_q;
  end

  // Tie the visit's counters to the count of edges since the start, so that the induction needs no long unrolling.
  always_ff @(posedge clk) begin
    if (u_visit.active) begin
      assert (since_start == 11'(u_visit.position) + 11'd1);
      assert (spacing == 11'(11'd256 << u_visit.longest_code));
      assert (u_visit.longest_code != 2'd3 && u_visit.lines_code <= u_visit.longest_code);
      assert (u_visit.position <= 10'(spacing - 11'd1));
      if (u_visit.line > u_visit.last_line || (u_visit.line == u_visit.last_line && u_visit.position[4:0] >= 5'd9)) begin
        assert (armed);
      end
    end
    if (u_visit.timer_running) begin
      assert (armed && u_visit.timer <= 6'd37);
      assert (!u_visit.active || u_visit.position <= 10'(6'd37 - u_visit.timer));
      if (u_visit.timer <= 6'd30) begin
        assert (quiet == 4'd15 || 6'(quiet) >= 6'd31 - u_visit.timer);
      end
    end
  end

  // rules that the partition's datapath proofs assume
  always_ff @(posedge clk) begin
    if (!first) begin
      assert (!(search_sample && sample_q));
      if (result_fire) begin
        assert (armed && quiet >= 4'd8);
      end
      if (blend_valid && blend_phase) begin
        assert (blend_valid_q && !blend_phase_q && !window_load_q);
        assert (boundary_q == boundary_qq && length_q == length_qq && !line_load_qq);
      end
      if (blend_valid && !blend_phase) begin
        assert (window_load_q);
      end
      if (edge_load) begin
        assert (loaded && (line_load_q || !moved_q));
        assert (boundary == boundary_q);
      end
      if (combine_valid && !combine_phase) begin
        assert (edge_load_qq && !edge_load_q);
      end
      if (line_load) begin
        assert (read_request_qq && reset_qq && reset_q);
      end
    end
  end

endmodule
