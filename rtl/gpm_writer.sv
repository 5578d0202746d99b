// Beat writer
module gpm_writer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         mc_valid,
  output logic         mc_ready,
  input  logic         mc_first,
  input  logic [159:0] mc_data,
  input  logic [3:0]   mc_size,
  input  logic [7:0]   mc_tag,

  input  logic         active_valid,
  input  logic         bist_hold,
  input  logic         bist_end,
  input  logic         engine_free,
  output logic         writer_in_cu,

  output logic         job_start,
  output logic         job_error,
  output logic [1:0]   job_cause,
  output logic [3:0]   job_size,
  output logic [7:0]   job_tag,
  output logic         job_buffer,

  output logic [15:0]  write_enable,
  output logic [6:0]   write_address,
  output logic [2:0]   write_field,
  output logic [159:0] write_samples
);

  typedef enum logic [1:0] {
    DISCARD      = 2'd0,
    EXPECT_FIRST = 2'd1,
    IN_CU        = 2'd2
  } state_t;

  state_t       state;
  logic         ready_enable;
  logic [3:0]   cu_size;
  logic [7:0]   cu_tag;
  logic         buffer;
  logic [2:0]   array_index;
  logic [5:0]   beat_index;
  logic         final_beat;

  logic         beat_valid;
  logic         row_two;
  logic         beat_wide;
  logic [4:0]   beat_row;
  logic         beat_half;
  logic [2:0]   beat_field;
  logic         beat_buffer;
  logic [159:0] beat_data;
  logic         beat_clk;

  logic         in_cu;
  logic         expect_first;
  logic         size_ok;
  logic         beat_match;
  logic         ready_base;
  logic         accept;
  logic         start_cu;
  logic         store_in_cu;
  logic         store_beat;
  logic         cu_done;
  logic         error_early_first;
  logic         error_change;
  logic         error_excess;
  logic         error_size;

  logic [2:0]   area_code;
  logic [5:0]   last_index;
  logic [5:0]   next_beat_index;
  logic [2:0]   next_array_index;
  logic [5:0]   store_index;
  logic [1:0]   store_width;
  logic [4:0]   store_row;

  logic [159:0] lanes;
  logic [4:0]   write_row;
  logic [15:0]  narrow_enable;
  logic [3:0]   lane_select [16];
  logic [159:0] rotate_stage [5];

  // decode the presented beat
  assign in_cu        = (state == IN_CU);
  assign expect_first = (state == EXPECT_FIRST);
  assign size_ok      = (mc_size[1:0] != 2'd3) && (mc_size[3:2] != 2'd3);
  assign beat_match   = (mc_size == cu_size) && (mc_tag == cu_tag);

  // ready
  assign ready_base = ready_enable
                    && active_valid
                    && !(beat_valid && beat_wide)
                    && !(bist_hold && !in_cu);

  // A final or breaking beat is held until the engine is free, so mc_ready
  // depends on the presented mc_first, mc_size and mc_tag. This is a port to
  // port path and must be kept short.
  always_comb begin
    if (in_cu) begin
      mc_ready = ready_base && !mc_first && (engine_free || (!final_beat && beat_match));
    end else if (expect_first) begin
      mc_ready = ready_base && (engine_free || (mc_first && size_ok));
    end else begin
      mc_ready = ready_base && (engine_free || !mc_first || size_ok);
    end
  end

  // Classify the accepted beat. An early first beat is never taken in a CU, and
  // its error job starts without it, so the beat starts the next CU one edge later.
  assign accept            = mc_valid && mc_ready;
  assign start_cu          = accept && !in_cu && mc_first && size_ok;
  assign store_in_cu       = accept && in_cu && beat_match;
  assign store_beat        = start_cu || store_in_cu;
  assign cu_done           = store_in_cu && final_beat;
  assign error_early_first = mc_valid && in_cu && mc_first && engine_free;
  assign error_change      = accept && in_cu && !beat_match;
  assign error_excess      = accept && expect_first && !mc_first;
  assign error_size        = accept && !in_cu && mc_first && !size_ok;

  // job start
  assign job_start  = cu_done || error_early_first || error_change || error_excess || error_size;
  assign job_error  = error_early_first || error_change || error_excess || error_size;
  assign job_buffer = buffer;

  always_comb begin
    if (error_change) begin
      job_cause = 2'd1;
    end else if (error_excess) begin
      job_cause = 2'd2;
    end else if (error_size) begin
      job_cause = 2'd3;
    end else begin
      job_cause = 2'd0;
    end
  end

  always_comb begin
    if (error_excess || error_size) begin
      job_size = mc_size;
      job_tag  = mc_tag;
    end else begin
      job_size = cu_size;
      job_tag  = cu_tag;
    end
  end

  // count beats within the array
  assign area_code  = {1'b0, cu_size[1:0]} + {1'b0, cu_size[3:2]};
  assign last_index = 6'((8'd4 << area_code) - 8'd1);

  always_comb begin
    if (beat_index == last_index) begin
      next_beat_index  = 6'd0;
      next_array_index = array_index + 3'd1;
    end else begin
      next_beat_index  = beat_index + 6'd1;
      next_array_index = array_index;
    end
  end

  // framing state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= DISCARD;
      ready_enable <= 1'b0;
      buffer       <= 1'b0;
      cu_size      <= 4'd0;
      cu_tag       <= 8'd0;
      array_index  <= 3'd0;
      beat_index   <= 6'd0;
      final_beat   <= 1'b0;
    end else begin
      ready_enable <= 1'b1;

      if (bist_end) begin
        state <= DISCARD;
      end else if (start_cu) begin
        state <= IN_CU;
      end else if (cu_done || error_early_first) begin
        state <= EXPECT_FIRST;
      end else if (error_change || error_excess || error_size) begin
        state <= DISCARD;
      end

      if (start_cu) begin
        cu_size     <= mc_size;
        cu_tag      <= mc_tag;
        buffer      <= !buffer;
        array_index <= 3'd0;
        beat_index  <= 6'd1;
        final_beat  <= 1'b0;
      end else if (store_in_cu) begin
        array_index <= next_array_index;
        beat_index  <= next_beat_index;
        final_beat  <= (next_array_index == 3'd5) && (next_beat_index == last_index);
      end
    end
  end

  // place the beat in the CU
  assign store_index = start_cu ? 6'd0 : beat_index;
  assign store_width = start_cu ? mc_size[1:0] : cu_size[1:0];

  always_comb begin
    case (store_width)
      2'd0:    store_row = {store_index[3:0], 1'b0};
      2'd1:    store_row = store_index[4:0];
      default: store_row = store_index[5:1];
    endcase
  end

  // beat register
  gpm_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (store_beat),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data   <= mc_data;
    beat_wide   <= (store_width == 2'd0);
    beat_row    <= store_row;
    beat_half   <= (store_width == 2'd2) && store_index[0];
    beat_field  <= start_cu ? 3'd0 : array_index;
    beat_buffer <= start_cu ? !buffer : buffer;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      row_two    <= 1'b0;
    end else begin
      beat_valid <= store_beat;
      row_two    <= beat_valid && beat_wide;
    end
  end

  // An 8-wide beat holds two rows whose banks overlap, so the second row
  // (samples 8 to 15) is written one cycle after the first.
  assign lanes     = row_two ? {beat_data[79:0], beat_data[159:80]} : beat_data;
  assign write_row = row_two ? (beat_row | 5'd1) : beat_row;

  // rotate lanes up onto banks (r + c) mod 16 in four steps
  always_comb begin
    rotate_stage[0] = lanes;

    for (int step = 0; step < 4; step++) begin
      for (int bank = 0; bank < 16; bank++) begin
        if (write_row[step]) begin
          rotate_stage[step + 1][10*bank +: 10] = rotate_stage[step][10*((bank + 16 - (1 << step)) % 16) +: 10];
        end else begin
          rotate_stage[step + 1][10*bank +: 10] = rotate_stage[step][10*bank +: 10];
        end
      end
    end
  end

  assign write_samples = rotate_stage[4];

  // enable the eight banks of a narrow row
  always_comb begin
    for (int bank = 0; bank < 16; bank++) begin
      lane_select[bank]   = 4'(bank) - write_row[3:0];
      narrow_enable[bank] = (lane_select[bank] < 4'd8);
    end
  end

  always_comb begin
    if (!(beat_valid || row_two)) begin
      write_enable = 16'h0000;
    end else if (beat_wide) begin
      write_enable = narrow_enable;
    end else begin
      write_enable = 16'hffff;
    end
  end

  assign write_address = {beat_buffer, write_row, beat_half};
  assign write_field   = beat_field;
  assign writer_in_cu  = in_cu;

endmodule
