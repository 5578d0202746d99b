// BIST run control
module gpm_bist_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  bist_request,
  input  logic        writer_in_cu,
  input  logic        engine_free,
  output logic        bist_hold,
  output logic        bist_active,
  output logic        bist_start,
  input  logic        store_done,
  input  logic [15:0] store_fail,
  input  logic [3:0]  part_done,
  input  logic [31:0] part_fail,
  output logic        bist_end,
  output logic        status_done,
  output logic        status_tag,
  output logic [47:0] status_fail
);

  // The partitions see the start through a spine register and return done
  // through another, so their done is ignored for this many cycles.
  localparam logic [3:0] SETTLE_CYCLES = 4'd12;
  localparam logic [3:0] RELEASE_CYCLES = 4'd2;

  typedef enum logic [2:0] {
    IDLE,
    WAIT_WRITER,
    WAIT_ENGINE,
    SETTLE,
    RUN,
    RELEASE
  } run_state_t;

  run_state_t state;
  logic [1:0] request_synced;
  logic [1:0] last_request;
  logic [1:0] request_rise;
  logic       start_seen;
  logic       start_pending;
  logic       pending_tag;
  logic       run_tag;
  logic       tag_line_low;
  logic [3:0] wait_count;
  logic       begin_run;
  logic       launch;
  logic       finish;
  logic       release_done;

  // synchronize both request lines
  gpm_sync #(
    .WIDTH (2)
  ) u_sync_request (
    .clk (clk),
    .d   (bist_request),
    .q   (request_synced)
  );

  // Start on a rising line only, so that trst_n, which drops both lines,
  // never starts a run. Follow the lines in reset as well, so that a rise
  // seen during rst_n is absorbed and the release of rst_n starts nothing.
  always_ff @(posedge clk) begin
    last_request <= request_synced;
  end

  assign request_rise = request_synced & ~last_request;
  assign start_seen = |request_rise;

  assign release_done = (state == RELEASE) & (wait_count == 4'd0);
  assign begin_run = start_pending & ((state == IDLE) | release_done);
  assign launch = (state == WAIT_ENGINE) & engine_free;
  assign finish = (state == RUN) & store_done & (&part_done);

  // Hold a rise until a run takes it. A rise after the run has begun sets
  // the flag again, so it begins a new run when the current one ends.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
    end else if (start_seen) begin
      start_pending <= 1'b1;
    end else if (begin_run) begin
      start_pending <= 1'b0;
    end
  end

  // record the line that rose, then the line of the run taking it
  always_ff @(posedge clk) begin
    if (start_seen) begin
      pending_tag <= request_rise[1];
    end
    if (begin_run) begin
      run_tag <= pending_tag;
    end
  end

  // sequence the run
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= 4'd0;
      bist_hold <= 1'b0;
      bist_active <= 1'b0;
      bist_start <= 1'b0;
      bist_end <= 1'b0;
    end else begin
      bist_start <= launch;
      bist_end <= finish;
      case (state)
        IDLE: begin
          if (begin_run) begin
            state <= WAIT_WRITER;
            bist_hold <= 1'b1;
          end
        end
        WAIT_WRITER: begin
          if (!writer_in_cu) begin
            state <= WAIT_ENGINE;
          end
        end
        WAIT_ENGINE: begin
          if (launch) begin
            state <= SETTLE;
            bist_active <= 1'b1;
            wait_count <= SETTLE_CYCLES - 4'd1;
          end
        end
        SETTLE: begin
          if (wait_count == 4'd0) begin
            state <= RUN;
          end else begin
            wait_count <= wait_count - 4'd1;
          end
        end
        RUN: begin
          if (finish) begin
            state <= RELEASE;
            bist_active <= 1'b0;
            wait_count <= RELEASE_CYCLES - 4'd1;
          end
        end
        default: begin
          if (begin_run) begin
            state <= WAIT_WRITER;
          end else if (release_done) begin
            state <= IDLE;
            bist_hold <= 1'b0;
          end else begin
            wait_count <= wait_count - 4'd1;
          end
        end
      endcase
    end
  end

  // The status has no reset, so that rst_n between the end of a run and the
  // copy in the TAP cannot change it. Done falls at every rise, at least two
  // cycles before launch changes the tag, so the TAP never sees the new tag
  // with the old done. It also falls while the line of its tag is low, which
  // clears a stale done before the TAP can raise that line again.
  assign tag_line_low = (request_synced == 2'b00) | ~request_synced[status_tag];

  always_ff @(posedge clk) begin
    if (start_seen || tag_line_low) begin
      status_done <= 1'b0;
    end else if (rst_n && finish && !start_pending) begin
      status_done <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && launch) begin
      status_tag <= run_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && finish && !start_pending) begin
      status_fail <= {part_fail, store_fail};
    end
  end

endmodule
