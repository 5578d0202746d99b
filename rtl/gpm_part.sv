// Search partition
module gpm_part
  import gpm_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [1:0]                  part_id,
  input  logic                        bc_valid,
  input  logic                        bc_kind,
  input  logic                        bc_slot,
  input  logic [4:0]                  bc_line,
  input  logic                        bc_seg,
  input  logic                        bc_last,
  input  logic [15:0]                 bc_mask,
  input  logic [479:0]                bc_data,
  input  logic                        seq_start,
  input  logic                        seq_slot,
  input  logic [3:0]                  seq_shape,
  input  logic [4:0]                  seq_pair,
  output logic                        best_valid,
  output logic [19:0]                 best_cost,
  output logic [5:0]                  best_split,
  output logic [1:0]                  best_width,
  output logic [4:0]                  best_pair,
  input  logic                        bist_start,
  output logic                        bist_done,
  output logic [7:0]                  bist_fail,
  input  logic                        test_mode,
  input  logic                        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // read by the scan chains that are stitched after synthesis
  input  logic [SCAN_PART_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_PART_CHAINS-1:0] scan_out
);

  logic         reset_n;
  logic [1:0]   part_number;
  logic         segment_valid;
  logic         segment_kind;
  logic         segment_slot;
  logic [4:0]   segment_line;
  logic         segment_index;
  logic         segment_last;
  logic         segment_clk;
  logic [15:0]  segment_mask;
  logic [479:0] segment_data;
  logic         start;
  logic         start_slot;
  logic [3:0]   start_shape;
  logic [4:0]   start_pair;
  logic         bist_go;

  logic         write_request;
  logic [5:0]   write_address;
  logic [7:0]   data_load;
  logic [255:0] error_word;
  logic [255:0] step_word;
  logic [255:0] prefix0_word;
  logic [255:0] prefix1_word;
  logic [255:0] upper0_word;
  logic [255:0] upper1_word;
  logic [7:0][255:0] macro_data;
  logic [7:0][255:0] read_data;

  logic         read_request;
  logic [5:0]   read_address;
  logic         line_load;
  logic signed [6:0] boundary;
  logic [1:0]   boundary_length;
  logic         window_load;
  logic         edge_load;
  logic         blend_valid;
  logic         blend_phase;
  logic         band_valid;
  logic         combine_valid;
  logic         combine_phase;
  logic         update;
  logic         update_first;
  logic         search_sample;
  logic         search_first;
  logic [3:0]   search_split;
  logic         result_fire;
  logic [4:0]   result_pair;

  logic [15:0][21:0] window_sample;
  logic [15:0]  window_valid;
  logic [3:0][14:0] outside;
  logic [3:0][11:0] quad_sum;
  logic [3:0][19:0] tail;

  logic         bist_select;
  logic         bist_request;
  logic         bist_write;
  logic [5:0]   bist_address;
  logic [255:0] bist_write_data;

  // reset and input registers
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      segment_valid <= 1'b0;
      start <= 1'b0;
      bist_go <= 1'b0;
    end else begin
      segment_valid <= bc_valid;
      start <= seq_start;
      bist_go <= bist_start;
    end
  end

  always_ff @(posedge clk) begin
    part_number <= part_id;
    segment_kind <= bc_kind;
    segment_slot <= bc_slot;
    segment_line <= bc_line;
    segment_index <= bc_seg;
    segment_last <= bc_last;
    start_slot <= seq_slot;
    start_shape <= seq_shape;
    start_pair <= seq_pair;
  end

  gpm_clock_gate u_segment_gate (
    .clk         (clk),
    .enable      (bc_valid),
    .test_enable (scan_en),
    .gated_clk   (segment_clk)
  );

  always_ff @(posedge segment_clk) begin
    segment_mask <= bc_mask;
    segment_data <= bc_data;
  end

  // load path
  gpm_part_load u_load (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .segment_valid (segment_valid && segment_kind == part_number[1]),
    .segment_slot  (segment_slot),
    .segment_line  (segment_line),
    .segment_index (segment_index),
    .segment_last  (segment_last),
    .segment_mask  (segment_mask),
    .segment_data  (segment_data),
    .write_request (write_request),
    .write_address (write_address),
    .data_load     (data_load),
    .error_word    (error_word),
    .step_word     (step_word),
    .prefix0_word  (prefix0_word),
    .prefix1_word  (prefix1_word),
    .upper0_word   (upper0_word),
    .upper1_word   (upper1_word)
  );

  // visit control
  gpm_part_visit u_visit (
    .clk             (clk),
    .reset_n         (reset_n),
    .part_id         (part_number),
    .start           (start),
    .start_slot      (start_slot),
    .start_shape     (start_shape),
    .start_pair      (start_pair),
    .read_request    (read_request),
    .read_address    (read_address),
    .line_load       (line_load),
    .boundary        (boundary),
    .boundary_length (boundary_length),
    .window_load     (window_load),
    .edge_load       (edge_load),
    .blend_valid     (blend_valid),
    .blend_phase     (blend_phase),
    .band_valid      (band_valid),
    .combine_valid   (combine_valid),
    .combine_phase   (combine_phase),
    .update          (update),
    .update_first    (update_first),
    .search_sample   (search_sample),
    .search_first    (search_first),
    .search_split    (search_split),
    .result_fire     (result_fire),
    .result_pair     (result_pair)
  );

  // The line macros hold P0 - s (macros 0 and 2) and P1 - P0 (macros 1 and 3) of samples 0 to 15 and 16 to 31,
  // 11 bits each, because the lanes need only these two differences. Macros 4 to 7 hold the prefix sums.
  assign macro_data[0] = error_word;
  assign macro_data[1] = step_word;
  assign macro_data[2] = error_word;
  assign macro_data[3] = step_word;
  assign macro_data[4] = prefix0_word;
  assign macro_data[5] = prefix1_word;
  assign macro_data[6] = upper0_word;
  assign macro_data[7] = upper1_word;

  gpm_part_ram u_ram0 (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .request         (write_request || read_request),
    .write           (write_request),
    .address         (write_request ? write_address : read_address),
    .data_load       (data_load[0]),
    .write_data      (macro_data[0]),
    .bist_select     (bist_select),
    .bist_request    (bist_request),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data),
    .read_data       (read_data[0])
  );

  gpm_part_ram u_ram1 (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .request         (write_request || read_request),
    .write           (write_request),
    .address         (write_request ? write_address : read_address),
    .data_load       (data_load[1]),
    .write_data      (macro_data[1]),
    .bist_select     (bist_select),
    .bist_request    (bist_request),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data),
    .read_data       (read_data[1])
  );

  gpm_part_ram u_ram2 (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .request         (write_request || read_request),
    .write           (write_request),
    .address         (write_request ? write_address : read_address),
    .data_load       (data_load[2]),
    .write_data      (macro_data[2]),
    .bist_select     (bist_select),
    .bist_request    (bist_request),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data),
    .read_data       (read_data[2])
  );

  gpm_part_ram u_ram3 (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .request         (write_request || read_request),
    .write           (write_request),
    .address         (write_request ? write_address : read_address),
    .data_load       (data_load[3]),
    .write_data      (macro_data[3]),
    .bist_select     (bist_select),
    .bist_request    (bist_request),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data),
    .read_data       (read_data[3])
  );

  gpm_part_ram u_ram4 (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .request         (write_request || read_request),
    .write           (write_request),
    .address         (write_request ? write_address : read_address),
    .data_load       (data_load[4]),
    .write_data      (macro_data[4]),
    .bist_select     (bist_select),
    .bist_request    (bist_request),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data),
    .read_data       (read_data[4])
  );

  gpm_part_ram u_ram5 (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .request         (write_request || read_request),
    .write           (write_request),
    .address         (write_request ? write_address : read_address),
    .data_load       (data_load[5]),
    .write_data      (macro_data[5]),
    .bist_select     (bist_select),
    .bist_request    (bist_request),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data),
    .read_data       (read_data[5])
  );

  gpm_part_ram u_ram6 (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .request         (write_request || read_request),
    .write           (write_request),
    .address         (write_request ? write_address : read_address),
    .data_load       (data_load[6]),
    .write_data      (macro_data[6]),
    .bist_select     (bist_select),
    .bist_request    (bist_request),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data),
    .read_data       (read_data[6])
  );

  gpm_part_ram u_ram7 (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .request         (write_request || read_request),
    .write           (write_request),
    .address         (write_request ? write_address : read_address),
    .data_load       (data_load[7]),
    .write_data      (macro_data[7]),
    .bist_select     (bist_select),
    .bist_request    (bist_request),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data),
    .read_data       (read_data[7])
  );

  // window, lanes and edge unit
  gpm_part_window u_window (
    .clk             (clk),
    .scan_en         (scan_en),
    .line_load       (line_load),
    .line_data       (read_data[3:0]),
    .window_load     (window_load),
    .boundary        (boundary),
    .boundary_length (boundary_length),
    .window_sample   (window_sample),
    .window_valid    (window_valid)
  );

  gpm_part_lanes u_lanes (
    .clk           (clk),
    .scan_en       (scan_en),
    .window_sample (window_sample),
    .window_valid  (window_valid),
    .blend_valid   (blend_valid),
    .blend_phase   (blend_phase),
    .band_valid    (band_valid),
    .quad_sum      (quad_sum)
  );

  gpm_part_edge u_edge (
    .clk         (clk),
    .scan_en     (scan_en),
    .line_load   (line_load),
    .prefix_data (read_data[7:4]),
    .edge_load   (edge_load),
    .boundary    (boundary),
    .outside     (outside)
  );

  // accumulators and best search
  gpm_part_accum u_accum (
    .clk           (clk),
    .scan_en       (scan_en),
    .quad_sum      (quad_sum),
    .outside       (outside),
    .combine_valid (combine_valid),
    .combine_phase (combine_phase),
    .update        (update),
    .update_first  (update_first),
    .tail          (tail)
  );

  gpm_part_search u_search (
    .clk          (clk),
    .reset_n      (reset_n),
    .part_id      (part_number),
    .tail         (tail),
    .sample       (search_sample),
    .sample_first (search_first),
    .sample_split (search_split),
    .fire         (result_fire),
    .fire_pair    (result_pair),
    .best_valid   (best_valid),
    .best_cost    (best_cost),
    .best_split   (best_split),
    .best_width   (best_width),
    .best_pair    (best_pair)
  );

  // March engine
  gpm_part_bist u_bist (
    .clk        (clk),
    .reset_n    (reset_n),
    .test_mode  (test_mode),
    .start      (bist_go),
    .read_data  (read_data),
    .select     (bist_select),
    .request    (bist_request),
    .write      (bist_write),
    .address    (bist_address),
    .write_data (bist_write_data),
    .done       (bist_done),
    .fail       (bist_fail)
  );

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // schedule checks
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(write_request && read_request));
      assert (!(search_sample && update));
    end
  end

endmodule
