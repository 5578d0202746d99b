// Job sequencer
module gpm_sequencer
  import gpm_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      job_start,
  input  logic                      job_error,
  input  logic [1:0]                job_cause,
  input  logic [3:0]                job_size,
  input  logic [7:0]                job_tag,
  input  logic                      job_buffer,
  input  logic [4:0]                job_count,
  input  logic [PAIR_LIST_BITS-1:0] job_pairs,

  input  logic                      res_valid,
  output logic                      engine_free,
  output logic                      engine_free_next,
  output logic                      engine_idle,

  output logic [4:0]                phase,
  output logic                      load,
  output logic                      load_slot,
  output logic [2:0]                load_p0,
  output logic [2:0]                load_p1,
  output logic [3:0]                shape,
  output logic                      buffer,

  output logic                      seq_next_start,
  output logic                      seq_next_slot,
  output logic [4:0]                seq_next_pair,

  output logic                      error_start,
  output logic [1:0]                error_cause,
  output logic [7:0]                tag,
  output logic [4:0]                count,
  output logic [PAIR_LIST_BITS-1:0] pairs
);

  logic        free;
  logic        result_next;
  logic        result_due;
  logic        error_follow;
  logic        running;
  logic        tail;
  logic [10:0] visit_timer;
  logic [4:0]  visit_index;
  logic [4:0]  load_index;
  logic        slot_base;
  logic        slot_parity;
  logic        job_clk;
  logic [1:0]  longest_code;
  logic [10:0] visit_reload;
  logic        last_visit;

  // The engine is free at the edge that samples a job's res_valid high and
  // at every edge after it until the next job starts. The edge is predicted
  // from the job's own schedule, so that the writer can register mc_ready.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free <= 1'b1;
    end else begin
      free <= engine_free_next && !job_start;
    end
  end

  assign result_next      = (tail && (visit_timer == 11'd0)) || error_follow;
  assign engine_free      = free;
  assign engine_free_next = free || result_next;
  assign engine_idle      = free && !result_due;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_due   <= 1'b0;
      error_follow <= 1'b0;
    end else begin
      result_due   <= result_next;
      error_follow <= error_start;
    end
  end

  // The hazard phase restarts at every job so that it lines up with the
  // partitions' read edges of that job's visits.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 5'd0;
    end else if (job_start) begin
      phase <= 5'd0;
    end else begin
      phase <= phase + 5'd1;
    end
  end

  // job registers
  gpm_clock_gate u_job_gate (
    .clk         (clk),
    .enable      (job_start),
    .test_enable (scan_en),
    .gated_clk   (job_clk)
  );

  always_ff @(posedge job_clk) begin
    shape  <= job_size;
    tag    <= job_tag;
    count  <= job_count;
    pairs  <= job_pairs;
    buffer <= job_buffer;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_start <= 1'b0;
      error_cause <= 2'd0;
    end else begin
      error_start <= job_start && job_error;
      error_cause <= job_cause;
    end
  end

  // reload for one visit of 32 cycles a line
  assign longest_code = (shape[1:0] > shape[3:2]) ? shape[1:0] : shape[3:2];
  assign visit_reload = (11'd256 << longest_code) - 11'd1;

  // Partitions sample seq_start at FIRST_VISIT_EDGE + 32 j Lmax after the job
  // start, one edge after the seq register launches it, so the timer starts at
  // FIRST_VISIT_EDGE - 2. After the last visit the timer runs on for the
  // LATENCY_BASE - FIRST_VISIT_EDGE edges of the result path, and ends one
  // edge before res_valid.
  assign seq_next_start = running && (visit_timer == 11'd0);
  assign seq_next_slot  = slot_base ^ visit_index[0];
  assign seq_next_pair  = visit_index;
  assign last_visit     = (visit_index == count - 5'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running     <= 1'b0;
      tail        <= 1'b0;
      visit_timer <= 11'd0;
      visit_index <= 5'd0;
      load        <= 1'b0;
      load_index  <= 5'd0;
      slot_base   <= 1'b0;
      slot_parity <= 1'b0;
    end else if (job_start && !job_error) begin
      running     <= 1'b1;
      tail        <= 1'b0;
      visit_timer <= 11'(FIRST_VISIT_EDGE - 2);
      visit_index <= 5'd0;
      load        <= 1'b1;
      load_index  <= 5'd0;
      slot_base   <= slot_parity;
      slot_parity <= slot_parity ^ job_count[0];
    end else if (seq_next_start) begin
      running     <= !last_visit;
      tail        <= last_visit;
      visit_timer <= last_visit ? visit_reload + 11'(LATENCY_BASE - FIRST_VISIT_EDGE) : visit_reload;
      visit_index <= visit_index + 5'd1;
      load        <= !last_visit;
      load_index  <= visit_index + 5'd1;
    end else begin
      tail        <= tail && (visit_timer != 11'd0);
      visit_timer <= (visit_timer == 11'd0) ? 11'd0 : visit_timer - 11'd1;
      load        <= 1'b0;
    end
  end

  // pair to load
  assign load_slot = slot_base ^ load_index[0];
  assign load_p0   = pairs[6*load_index +: 3];
  assign load_p1   = pairs[6*load_index + 3 +: 3];

  // schedule check
  // The check starts at the first reset, because a simulation from a random
  // start state holds no schedule before it.
  logic schedule_known = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      schedule_known <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && schedule_known) begin
      assert (res_valid == result_due);
    end
  end

endmodule
