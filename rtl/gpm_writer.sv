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
  input  logic         engine_free_next,
  output logic         writer_busy,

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
  state_t       next_state;
  logic [3:0]   cu_size;
  logic [7:0]   cu_tag;
  logic         buffer;
  logic [2:0]   array_index;
  logic [5:0]   beat_index;
  logic         final_beat;

  logic         pending;
  logic [1:0]   pending_cause;
  logic [3:0]   pending_size;
  logic [7:0]   pending_tag;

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
  logic         accept;
  logic         start_cu;
  logic         store_in_cu;
  logic         store_beat;
  logic         cu_done;
  logic         error_early_first;
  logic         error_change;
  logic         error_excess;
  logic         error_size;
  logic         error_seen;
  logic         error_job_start;

  logic         next_pending;
  logic         cu_wide;
  logic         stay_in_cu;
  logic         ready_idle;
  logic         ready_store;
  logic         ready_done;
  logic         ready_start;
  logic         ready_drop;
  logic         next_ready;

  logic [2:0]   area_code;
  logic [5:0]   last_index;
  logic [5:0]   next_beat_index;
  logic [2:0]   next_array_index;
  logic         next_is_final;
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

  // classify the accepted beat
  assign accept            = mc_valid && mc_ready;
  assign start_cu          = accept && mc_first && size_ok;
  assign store_in_cu       = accept && in_cu && !mc_first && beat_match;
  assign store_beat        = start_cu || store_in_cu;
  assign cu_done           = store_in_cu && final_beat;
  assign error_early_first = accept && in_cu && mc_first;
  assign error_change      = accept && in_cu && !mc_first && !beat_match;
  assign error_excess      = accept && expect_first && !mc_first;
  assign error_size        = accept && !in_cu && mc_first && !size_ok;
  assign error_seen        = error_early_first || error_change || error_excess || error_size;

  // An error job waits in the pending register for the engine. mc_ready is
  // low while it waits, so a CU can never finish in the same cycle.
  assign error_job_start = pending && engine_free;

  // job start
  assign job_start  = cu_done || error_job_start;
  assign job_error  = pending;
  assign job_cause  = pending_cause;
  assign job_size   = pending ? pending_size : cu_size;
  assign job_tag    = pending ? pending_tag : cu_tag;
  assign job_buffer = buffer;

  // hold the error job
  assign next_pending = error_seen || (pending && !engine_free);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= next_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (error_seen) begin
      pending_cause <= error_change ? 2'd1 : error_excess ? 2'd2 : error_size ? 2'd3 : 2'd0;
      pending_size  <= (error_excess || error_size) ? mc_size : cu_size;
      pending_tag   <= (error_excess || error_size) ? mc_tag : cu_tag;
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

  assign next_is_final = (next_array_index == 3'd5) && (next_beat_index == last_index);

  // framing state
  always_comb begin
    if (bist_end) begin
      next_state = DISCARD;
    end else if (start_cu) begin
      next_state = IN_CU;
    end else if (cu_done) begin
      next_state = EXPECT_FIRST;
    end else if (error_seen) begin
      next_state = DISCARD;
    end else begin
      next_state = state;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= DISCARD;
      buffer      <= 1'b0;
      cu_size     <= 4'd0;
      cu_tag      <= 8'd0;
      array_index <= 3'd0;
      beat_index  <= 6'd0;
      final_beat  <= 1'b0;
    end else begin
      state <= next_state;

      // An early first beat takes over the broken CU's buffer, because the
      // other one may still be read by the engine.
      if (start_cu) begin
        cu_size     <= mc_size;
        cu_tag      <= mc_tag;
        buffer      <= in_cu ? buffer : !buffer;
        array_index <= 3'd0;
        beat_index  <= 6'd1;
        final_beat  <= 1'b0;
      end else if (store_in_cu) begin
        array_index <= next_array_index;
        beat_index  <= next_beat_index;
        final_beat  <= next_is_final;
      end
    end
  end

  // mc_ready for each outcome of this cycle
  assign cu_wide     = (cu_size[1:0] == 2'd0);
  assign stay_in_cu  = in_cu && !bist_end;
  assign ready_idle  = active_valid
                    && !(bist_hold && !stay_in_cu)
                    && !(pending && !engine_free)
                    && !(stay_in_cu && final_beat && !(engine_free_next && !error_job_start));
  assign ready_store = active_valid && !cu_wide && !(next_is_final && !engine_free_next);
  assign ready_done  = active_valid && !cu_wide && !bist_hold;
  assign ready_start = active_valid && (mc_size[1:0] != 2'd0);
  assign ready_drop  = active_valid && !bist_hold;

  // Compute mc_ready one cycle ahead so that it leaves a flop. A final beat
  // is offered only at an edge at which the engine will be free, and a beat
  // that causes an error closes mc_ready until its job starts.
  always_comb begin
    if (!accept) begin
      next_ready = ready_idle;
    end else if (store_in_cu) begin
      next_ready = final_beat ? ready_done : ready_store;
    end else if (start_cu && !in_cu) begin
      next_ready = ready_start;
    end else if (error_seen) begin
      next_ready = 1'b0;
    end else begin
      next_ready = ready_drop;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mc_ready <= 1'b0;
    end else begin
      mc_ready <= next_ready;
    end
  end

  // A beat can still be taken while mc_ready is high, so BIST control counts
  // that cycle as busy as well as a CU or a waiting error job.
  assign writer_busy = in_cu || pending || mc_ready;

  // place the beat in the CU
  assign store_index = mc_first ? 6'd0 : beat_index;
  assign store_width = mc_first ? mc_size[1:0] : cu_size[1:0];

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
    beat_field  <= mc_first ? 3'd0 : array_index;
    beat_buffer <= in_cu ? buffer : !buffer;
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

endmodule
