// Datapath unit testbench
`timescale 1ns / 1ps

module gpm_datapath_tb;

  import gpm_pkg::*;

  typedef enum int {
    ROLE_STORE,
    ROLE_FINAL,
    ROLE_DROP,
    ROLE_EARLY_FIRST,
    ROLE_EARLY_DROP,
    ROLE_CHANGE,
    ROLE_EXCESS,
    ROLE_BAD_SIZE
  } role_t;

  typedef struct {
    int           gap;
    logic         first;
    logic [3:0]   size;
    logic [7:0]   tag;
    logic [159:0] data;
    role_t        role;
    int           cu;
  } beat_t;

  typedef struct {
    logic       error;
    logic [1:0] cause;
    logic [3:0] size;
    logic [7:0] tag;
    int         count;
    int         start;
    int         due;
    int         cu;
  } job_t;

  typedef struct {
    logic       kind;
    logic       slot;
    int         line;
    logic       seg;
    logic       last;
    logic [15:0] mask;
    int         pair;
    int         cu;
    int         p0;
    int         p1;
  } segment_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;
  int   errors = 0;

  logic         mc_valid = 1'b0;
  logic         mc_ready;
  logic         mc_first = 1'b0;
  logic [159:0] mc_data = '0;
  logic [3:0]   mc_size = '0;
  logic [7:0]   mc_tag = '0;

  logic [4:0]   cfg_count = 5'd2;
  logic [119:0] cfg_pairs = '0;

  logic         writer_busy;
  logic         engine_free;
  logic         engine_free_next;
  logic         engine_idle;
  logic         job_start;
  logic         job_error;
  logic [1:0]   job_cause;
  logic [3:0]   job_size;
  logic [7:0]   job_tag;
  logic         job_buffer;
  logic [15:0]  write_enable;
  logic [6:0]   write_address;
  logic [2:0]   write_field;
  logic [159:0] write_samples;
  logic         read_enable;
  logic [111:0] read_address;
  logic [1023:0] bank_rdata;

  logic [4:0]   phase;
  logic         load;
  logic         load_slot;
  logic [2:0]   load_p0;
  logic [2:0]   load_p1;
  logic [3:0]   shape;
  logic         buffer;
  logic         seq_next_start;
  logic         seq_next_slot;
  logic [4:0]   seq_next_pair;
  logic         error_start;
  logic [1:0]   error_cause;
  logic [7:0]   tag;
  logic [4:0]   count;
  logic [119:0] pairs;

  logic         bc_next_valid;
  logic         bc_next_kind;
  logic         bc_next_slot;
  logic [4:0]   bc_next_line;
  logic         bc_next_seg;
  logic         bc_next_last;
  logic [15:0]  bc_next_mask;
  logic [479:0] bc_next_data;
  logic         bc_valid;
  logic         bc_kind;
  logic         bc_slot;
  logic [4:0]   bc_line;
  logic         bc_seg;
  logic         bc_last;
  logic [15:0]  bc_mask;
  logic [479:0] bc_data;
  logic         seq_start;
  logic         seq_slot;
  logic [3:0]   seq_shape;
  logic [4:0]   seq_pair;

  logic [3:0]   part_best_valid = '0;
  logic [79:0]  part_best_cost = '0;
  logic [23:0]  part_best_split = '0;
  logic [7:0]   part_best_width = '0;
  logic [19:0]  part_best_pair = '0;
  logic [3:0]   best_valid;
  logic [79:0]  best_cost;
  logic [23:0]  best_split;
  logic [7:0]   best_width;
  logic [19:0]  best_pair;
  logic         spine_bist_start;
  logic [3:0]   spine_bist_done;
  logic [31:0]  spine_bist_fail;

  logic         res_valid;
  logic [63:0]  res_data;

  beat_t        stream [$];
  job_t         jobs [$];
  job_t         done_jobs [$];
  segment_t     expected [$];
  logic [9:0]   cu_samples [64][6][32][32];
  logic [3:0]   cu_size [64];
  int           cu_total = 0;
  int           results = 0;
  int           last_result_edge = -1000;
  int           last_wide_accept = -1000;
  int           free_edge = 0;
  int           hold_from = -1;
  int           hold_until = -1;
  logic         model_in_cu = 1'b0;
  int           model_count = 0;
  int           model_total = 0;
  logic         ready_after_edge;
  int           pair_slot [20];

  // current job seen by the partition model
  int           job_cu = -1;
  int           job_start_edge = 0;
  int           job_count = 0;
  int           job_lmax = 8;
  int           job_pairs_list [20][2];
  int           pair_loads = 0;
  int           visit_edge [20];
  int           visit_lines [2];
  int           write_first [20];
  int           write_last [20];
  int           pending_due [$];
  int           pending_pair [$];
  logic [19:0]  job_best_cost;
  int           job_best_split;
  int           job_best_width;
  int           job_best_pair;

  role_t        current_role;
  int           current_cu;
  int           broken_cu_size;
  int           broken_cu_tag;
  int           presented_at;
  int           model_winner_part;
  logic [19:0]  model_winner_cost;
  int           model_winner_pair;
  int           model_winner_due = -1;

  // clock
  always #0.4715 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // design under test
  gpm_writer u_writer (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .mc_valid (mc_valid), .mc_ready (mc_ready), .mc_first (mc_first), .mc_data (mc_data),
    .mc_size (mc_size), .mc_tag (mc_tag),
    .active_valid (1'b1), .bist_hold (1'b0), .bist_end (1'b0), .engine_free (engine_free),
    .engine_free_next (engine_free_next), .writer_busy (writer_busy),
    .job_start (job_start), .job_error (job_error), .job_cause (job_cause), .job_size (job_size),
    .job_tag (job_tag), .job_buffer (job_buffer),
    .write_enable (write_enable), .write_address (write_address), .write_field (write_field),
    .write_samples (write_samples)
  );

  gpm_store u_store (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .write_enable (write_enable), .write_address (write_address), .write_field (write_field),
    .write_samples (write_samples), .read_enable (read_enable), .read_address (read_address),
    .bist_active (1'b0), .bist_wen (1'b0), .bist_waddr ('0), .bist_wdata ('0), .bist_wmask ('0),
    .bist_ren (1'b0), .bist_raddr ('0), .bank_rdata (bank_rdata)
  );

  gpm_sequencer u_sequencer (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .job_start (job_start), .job_error (job_error), .job_cause (job_cause), .job_size (job_size),
    .job_tag (job_tag), .job_buffer (job_buffer), .job_count (cfg_count), .job_pairs (cfg_pairs),
    .res_valid (res_valid), .engine_free (engine_free), .engine_free_next (engine_free_next),
    .engine_idle (engine_idle),
    .phase (phase), .load (load), .load_slot (load_slot), .load_p0 (load_p0), .load_p1 (load_p1),
    .shape (shape), .buffer (buffer),
    .seq_next_start (seq_next_start), .seq_next_slot (seq_next_slot), .seq_next_pair (seq_next_pair),
    .error_start (error_start), .error_cause (error_cause), .tag (tag), .count (count), .pairs (pairs)
  );

  gpm_pair_reader u_reader (
    .clk (clk), .rst_n (rst_n),
    .load (load), .load_slot (load_slot), .load_p0 (load_p0), .load_p1 (load_p1),
    .shape (shape), .buffer (buffer), .phase (phase),
    .read_enable (read_enable), .read_address (read_address), .bank_rdata (bank_rdata),
    .bc_next_valid (bc_next_valid), .bc_next_kind (bc_next_kind), .bc_next_slot (bc_next_slot),
    .bc_next_line (bc_next_line), .bc_next_seg (bc_next_seg), .bc_next_last (bc_next_last),
    .bc_next_mask (bc_next_mask), .bc_next_data (bc_next_data)
  );

  gpm_spine u_spine (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .bc_next_valid (bc_next_valid), .bc_next_kind (bc_next_kind), .bc_next_slot (bc_next_slot),
    .bc_next_line (bc_next_line), .bc_next_seg (bc_next_seg), .bc_next_last (bc_next_last),
    .bc_next_mask (bc_next_mask), .bc_next_data (bc_next_data),
    .bc_valid (bc_valid), .bc_kind (bc_kind), .bc_slot (bc_slot), .bc_line (bc_line),
    .bc_seg (bc_seg), .bc_last (bc_last), .bc_mask (bc_mask), .bc_data (bc_data),
    .seq_next_start (seq_next_start), .seq_next_slot (seq_next_slot), .seq_next_shape (shape),
    .seq_next_pair (seq_next_pair),
    .seq_start (seq_start), .seq_slot (seq_slot), .seq_shape (seq_shape), .seq_pair (seq_pair),
    .part_best_valid (part_best_valid), .part_best_cost (part_best_cost),
    .part_best_split (part_best_split), .part_best_width (part_best_width),
    .part_best_pair (part_best_pair),
    .best_valid (best_valid), .best_cost (best_cost), .best_split (best_split),
    .best_width (best_width), .best_pair (best_pair),
    .bist_next_start (1'b0), .part_bist_done (4'hf), .part_bist_fail ('0),
    .bist_start (spine_bist_start), .bist_done (spine_bist_done), .bist_fail (spine_bist_fail)
  );

  gpm_merge u_merge (
    .clk (clk), .rst_n (rst_n),
    .best_valid (best_valid), .best_cost (best_cost), .best_split (best_split),
    .best_width (best_width), .best_pair (best_pair),
    .error_start (error_start), .error_cause (error_cause),
    .size (shape), .tag (tag), .count (count), .pairs (pairs),
    .res_valid (res_valid), .res_data (res_data)
  );

  // helpers
  function automatic int width_of(logic [3:0] size);
    return 8 << size[1:0];
  endfunction

  function automatic int height_of(logic [3:0] size);
    return 8 << size[3:2];
  endfunction

  function automatic int latency_of(logic [3:0] size, int pair_count);
    int longest;
    longest = (width_of(size) > height_of(size)) ? width_of(size) : height_of(size);
    return LATENCY_BASE + 32 * pair_count * longest;
  endfunction

  task automatic fail(string text);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, text);
  endtask

  // build a CU of random samples, or only its first beats when partial is not zero
  task automatic add_cu(logic [3:0] size, logic [7:0] cu_tag, int partial, int gap);
    int width;
    int height;
    int beats;
    int cu;
    beat_t beat;

    width  = width_of(size);
    height = height_of(size);
    beats  = 6 * width * height / 16;
    cu     = cu_total;
    cu_total++;
    cu_size[cu] = size;

    for (int array = 0; array < 6; array++) begin
      for (int row = 0; row < height; row++) begin
        for (int col = 0; col < width; col++) begin
          cu_samples[cu][array][row][col] = 10'($urandom);
        end
      end
    end

    for (int index = 0; index < beats; index++) begin
      int array;
      int local_index;

      array       = index / (beats / 6);
      local_index = index % (beats / 6);
      beat.gap    = (index == 0) ? gap : (($urandom % 8) == 0 ? 1 : 0);
      beat.first  = (index == 0);
      beat.size   = size;
      beat.tag    = cu_tag;
      beat.role   = (index == beats - 1) ? ROLE_FINAL : ROLE_STORE;
      beat.cu     = cu;

      for (int sample = 0; sample < 16; sample++) begin
        int row;
        int col;

        if (width == 32) begin
          row = local_index / 2;
          col = 16 * (local_index % 2) + sample;
        end else if (width == 16) begin
          row = local_index;
          col = sample;
        end else begin
          row = 2 * local_index + sample / 8;
          col = sample % 8;
        end

        beat.data[10*sample +: 10] = cu_samples[cu][array][row][col];
      end

      if (partial == 0 || index < partial) begin
        stream.push_back(beat);
      end
    end
  endtask

  task automatic add_beat(logic first, logic [3:0] size, logic [7:0] beat_tag, role_t role);
    beat_t beat;
    beat.gap   = 0;
    beat.first = first;
    beat.size  = size;
    beat.tag   = beat_tag;
    beat.data  = {5{$urandom}};
    beat.role  = role;
    beat.cu    = -1;
    stream.push_back(beat);
  endtask

  // mark the first beat of the last CU added as an early first beat
  task automatic mark_early_first();
    for (int index = stream.size() - 1; index >= 0; index--) begin
      if (stream[index].first) begin
        stream[index].role = ROLE_EARLY_FIRST;
        break;
      end
    end
  endtask

  task automatic set_pairs(int pair_count);
    cfg_count = 5'(pair_count);

    for (int pair = 0; pair < 20; pair++) begin
      cfg_pairs[6*pair +: 3]     = 3'($urandom % 5);
      cfg_pairs[6*pair + 3 +: 3] = 3'($urandom % 5);
    end
  endtask

  // driver
  task automatic drive_stream();
    while (stream.size() > 0) begin
      beat_t beat;
      beat = stream.pop_front();

      repeat (beat.gap) begin
        @(negedge clk);
        mc_valid = 1'b0;
      end

      @(negedge clk);
      mc_valid = 1'b1;
      mc_first = beat.first;
      mc_size  = beat.size;
      mc_tag   = beat.tag;
      mc_data  = beat.data;
      current_role = beat.role;
      current_cu   = beat.cu;

      do begin
        @(posedge clk);
      end while (!mc_ready);
    end

    @(negedge clk);
    mc_valid = 1'b0;
  endtask

  // check that mc_ready changes only at clock edges
  always @(posedge clk) begin
    #0.1;
    ready_after_edge = mc_ready;
  end

  always @(negedge clk) begin
    #0.3;
    if (rst_n && mc_ready !== ready_after_edge) begin
      fail("mc_ready changed between clock edges");
    end
  end

  // acceptance monitor
  always @(posedge clk) begin
    if (rst_n && mc_valid && !mc_ready && presented_at < 0) begin
      presented_at = cycle;
    end

    if (rst_n && mc_ready && cycle >= hold_from && cycle <= hold_until) begin
      fail($sformatf("mc_ready high while the error job waits to start at %0d", hold_until));
    end

    if (rst_n && mc_valid && mc_ready) begin
      job_t job;
      logic at_final;
      int   release_edge;

      if (cycle == last_wide_accept + 1) begin
        fail("beat accepted in the cycle after an 8-wide beat");
      end

      if (mc_size[1:0] == 2'd0 && current_role inside {ROLE_STORE, ROLE_FINAL, ROLE_EARLY_FIRST}) begin
        last_wide_accept = cycle;
      end

      // check that a beat held by an error job is taken as soon as it may be
      at_final = model_in_cu && (model_count == model_total - 1);
      release_edge = hold_until + 1;

      if (at_final && free_edge > release_edge) begin
        release_edge = free_edge;
      end

      if (presented_at >= 0 && presented_at <= hold_until && cycle != release_edge) begin
        fail($sformatf("beat held by an error job accepted at %0d, expected %0d", cycle, release_edge));
      end

      job.count = int'(cfg_count);
      job.cu    = current_cu;

      case (current_role)
        ROLE_FINAL: begin
          job.error = 1'b0;
          job.cause = 2'd0;
          job.size  = mc_size;
          job.tag   = mc_tag;
          job.start = cycle;
          job.due   = cycle + latency_of(mc_size, job.count);
          jobs.push_back(job);
          start_job(job);
        end

        ROLE_EARLY_FIRST, ROLE_EARLY_DROP, ROLE_CHANGE, ROLE_EXCESS, ROLE_BAD_SIZE: begin
          job.error = 1'b1;
          job.start = (cycle + 1 > free_edge) ? cycle + 1 : free_edge;
          job.due   = job.start + 3;

          case (current_role)
            ROLE_EARLY_FIRST, ROLE_EARLY_DROP: job.cause = 2'd0;
            ROLE_CHANGE:                       job.cause = 2'd1;
            ROLE_EXCESS:                       job.cause = 2'd2;
            default:                           job.cause = 2'd3;
          endcase

          if (current_role inside {ROLE_EARLY_FIRST, ROLE_EARLY_DROP, ROLE_CHANGE}) begin
            job.size = 4'(broken_cu_size);
            job.tag  = 8'(broken_cu_tag);
          end else begin
            job.size = mc_size;
            job.tag  = mc_tag;
          end

          jobs.push_back(job);
          hold_from  = cycle + 1;
          hold_until = job.start;
        end

        default: begin
        end
      endcase

      // check that a job start waits for the engine and no longer
      if (current_role == ROLE_FINAL) begin
        if (job.start < free_edge) begin
          fail($sformatf("job started at %0d before the engine was free at %0d", job.start, free_edge));
        end

        if (presented_at >= 0 && presented_at < free_edge && job.start != free_edge) begin
          fail($sformatf("held beat started its job at %0d, engine free at %0d", job.start, free_edge));
        end
      end

      if (current_role inside {ROLE_FINAL, ROLE_CHANGE, ROLE_EXCESS, ROLE_BAD_SIZE, ROLE_EARLY_FIRST, ROLE_EARLY_DROP}) begin
        free_edge = job.due;
      end

      if (mc_first && current_role inside {ROLE_STORE, ROLE_EARLY_FIRST}) begin
        broken_cu_size = int'(mc_size);
        broken_cu_tag  = int'(mc_tag);
      end

      // follow the writer's framing
      case (current_role)
        ROLE_STORE, ROLE_EARLY_FIRST: begin
          if (mc_first) begin
            model_in_cu = 1'b1;
            model_count = 1;
            model_total = 6 * width_of(mc_size) * height_of(mc_size) / 16;
          end else begin
            model_count++;
          end
        end

        ROLE_FINAL, ROLE_EARLY_DROP, ROLE_CHANGE: begin
          model_in_cu = 1'b0;
        end

        default: begin
        end
      endcase

      presented_at = -1;
    end
  end

  // expected broadcast of every pair of a job
  task automatic start_job(job_t job);
    job_cu         = job.cu;
    job_start_edge = job.start;
    job_count      = job.count;
    job_lmax       = (width_of(job.size) > height_of(job.size)) ? width_of(job.size) : height_of(job.size);
    visit_lines[0] = height_of(job.size);
    visit_lines[1] = width_of(job.size);

    for (int pair = 0; pair < 20; pair++) begin
      job_pairs_list[pair][0] = int'(cfg_pairs[6*pair +: 3]);
      job_pairs_list[pair][1] = int'(cfg_pairs[6*pair + 3 +: 3]);
      write_first[pair]       = -1;
      write_last[pair]        = -1;
      visit_edge[pair]        = -1;
    end

    queue_pair(0);
  endtask

  task automatic queue_pair(int pair);
    int width;
    int height;
    segment_t segment;

    width  = width_of(cu_size[job_cu]);
    height = height_of(cu_size[job_cu]);

    for (int kind = 0; kind < 2; kind++) begin
      int lines;
      int length;
      lines  = (kind == 0) ? height : width;
      length = (kind == 0) ? width : height;

      for (int line = 0; line < lines; line++) begin
        for (int seg = 0; seg < (length == 32 ? 2 : 1); seg++) begin
          segment.kind = 1'(kind);
          segment.slot = 1'(pair_loads % 2);
          segment.line = line;
          segment.seg  = 1'(seg);
          segment.last = (length != 32) || (seg == 1);
          segment.mask = (length == 8) ? 16'h00ff : 16'hffff;
          segment.pair = pair;
          segment.cu   = job_cu;
          segment.p0   = job_pairs_list[pair][0];
          segment.p1   = job_pairs_list[pair][1];
          expected.push_back(segment);
        end
      end
    end

    pair_slot[pair] = pair_loads % 2;
    pair_loads++;
  endtask

  // broadcast checker, at the partitions' input register edge
  always @(posedge clk) begin
    if (rst_n && bc_valid) begin
      segment_t segment;

      if (expected.size() == 0) begin
        fail("unexpected broadcast segment");
      end else begin
        segment = expected.pop_front();

        if (bc_kind != segment.kind || bc_slot != segment.slot || int'(bc_line) != segment.line
            || bc_seg != segment.seg || bc_last != segment.last || bc_mask != segment.mask) begin
          fail($sformatf("segment fields kind %0d slot %0d line %0d seg %0d last %0d mask %h, expected %0d %0d %0d %0d %0d %h",
                         bc_kind, bc_slot, bc_line, bc_seg, bc_last, bc_mask,
                         segment.kind, segment.slot, segment.line, segment.seg, segment.last, segment.mask));
        end

        for (int lane = 0; lane < 16; lane++) begin
          if (segment.mask[lane]) begin
            int row;
            int col;
            row = segment.kind ? 16 * int'(segment.seg) + lane : segment.line;
            col = segment.kind ? segment.line : 16 * int'(segment.seg) + lane;

            if (bc_data[10*lane +: 10] != cu_samples[segment.cu][0][row][col]
                || bc_data[160 + 10*lane +: 10] != cu_samples[segment.cu][1 + segment.p0][row][col]
                || bc_data[320 + 10*lane +: 10] != cu_samples[segment.cu][1 + segment.p1][row][col]) begin
              fail($sformatf("data of kind %0d line %0d seg %0d lane %0d", segment.kind, segment.line, segment.seg, lane));
            end
          end
        end

        if (segment.last) begin
          int write_edge;
          int visit;
          write_edge = cycle + 3;

          if (write_first[segment.pair] < 0) begin
            write_first[segment.pair] = write_edge;
          end

          write_last[segment.pair] = write_edge;

          // a line write must not meet a line read of the visit in progress
          for (visit = 0; visit < job_count; visit++) begin
            if (visit_edge[visit] >= 0) begin
              int offset;
              offset = write_edge - visit_edge[visit] - 2;

              if (offset >= 0 && offset % 32 == 0 && offset / 32 < visit_lines[segment.kind]) begin
                fail($sformatf("line write at %0d meets a read of visit %0d", write_edge, visit));
              end
            end
          end
        end
      end
    end
  end

  // partition model: visits and results
  always @(posedge clk) begin
    part_best_valid <= 4'd0;

    if (rst_n && seq_start) begin
      int pair;
      pair = int'(seq_pair);

      if (cycle != job_start_edge + FIRST_VISIT_EDGE + 32 * pair * job_lmax) begin
        fail($sformatf("visit of pair %0d sampled at %0d, expected %0d", pair, cycle,
                       job_start_edge + FIRST_VISIT_EDGE + 32 * pair * job_lmax));
      end

      if (seq_shape != cu_size[job_cu] || seq_slot != 1'(pair_slot[pair])) begin
        fail($sformatf("visit of pair %0d has shape %h slot %0d", pair, seq_shape, seq_slot));
      end

      if (write_last[pair] < 0 || write_last[pair] >= cycle + 2) begin
        fail($sformatf("pair %0d loads end at %0d, first read at %0d", pair, write_last[pair], cycle + 2));
      end

      if (pair > 0 && write_first[pair] <= visit_edge[pair - 1]) begin
        fail($sformatf("pair %0d loads began before the visit of pair %0d", pair, pair - 1));
      end

      visit_edge[pair] = cycle;
      pending_due.push_back(cycle + 32 * job_lmax + PART_RESULT_EDGE);
      pending_pair.push_back(pair);

      if (pair + 1 < job_count) begin
        queue_pair(pair + 1);
      end
    end

    if (pending_due.size() > 0 && cycle == pending_due[0]) begin
      int pair;
      logic [19:0] costs [4];
      int winner;
      void'(pending_due.pop_front());
      pair = pending_pair.pop_front();

      // small costs make ties between partitions and pairs common
      for (int part = 0; part < 4; part++) begin
        costs[part] = ($urandom % 3 == 0) ? 20'($urandom % 4) : 20'($urandom);
        part_best_cost[20*part +: 20]  <= costs[part];
        part_best_split[6*part +: 6]   <= 6'(16 * part + ($urandom % 16));
        part_best_width[2*part +: 2]   <= 2'($urandom);
        part_best_pair[5*part +: 5]    <= 5'(pair);
      end

      part_best_valid <= 4'hf;
      winner = 0;

      for (int part = 1; part < 4; part++) begin
        if (costs[part] < costs[winner]) begin
          winner = part;
        end
      end

      model_winner_part = winner;
      model_winner_cost = costs[winner];
      model_winner_pair = pair;
      model_winner_due  = cycle + 1;
    end

    if (cycle == model_winner_due) begin
      if (model_winner_pair == 0 || model_winner_cost < job_best_cost) begin
        job_best_cost  = model_winner_cost;
        job_best_split = int'(part_best_split[6*model_winner_part +: 6]);
        job_best_width = int'(part_best_width[2*model_winner_part +: 2]);
        job_best_pair  = model_winner_pair;
      end
    end
  end

  // result checker
  always @(posedge clk) begin
    if (rst_n && res_valid) begin
      int edge_seen;
      job_t job;
      logic [63:0] expected_data;
      edge_seen = cycle;

      if (jobs.size() == 0) begin
        fail("result without a job");
      end else begin
        job = jobs.pop_front();

        if (job.error) begin
          expected_data = {5'(results), job.cause, 1'b1, 5'(job.count), job.tag, job.size, 39'd0};
        end else begin
          expected_data = {5'(results), 2'd0, 1'b0, 5'(job.count), job.tag, job.size,
                           3'(job_pairs_list[job_best_pair][1]), 3'(job_pairs_list[job_best_pair][0]),
                           5'(job_best_pair), 2'(job_best_width), 6'(job_best_split), job_best_cost};

          if (expected.size() != 0 && expected[0].cu == job.cu) begin
            fail($sformatf("segments of CU %0d never broadcast", job.cu));
          end
        end

        if (edge_seen != job.due) begin
          fail($sformatf("result of job started at %0d presented at %0d, expected %0d", job.start, edge_seen, job.due));
        end

        if (res_data != expected_data) begin
          fail($sformatf("result %h, expected %h", res_data, expected_data));
        end

        $display("result %0d: %s cause %0d size %h count %0d at D = %0d", results,
                 job.error ? "error" : "cu", job.cause, job.size, job.count, edge_seen - job.start);
      end

      results++;
      last_result_edge = edge_seen;
    end
  end

  // watchdog
  initial begin
    #(2_000_000);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // stimulus
  initial begin
    string test;
    int    wait_cycles;

    presented_at = -1;
    if (!$value$plusargs("test=%s", test)) begin
      test = "shapes";
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    if (test == "shapes") begin
      $display("shapes: nine CU shapes, two pairs each");
      set_pairs(2);
      add_beat(1'b0, 4'h5, 8'h11, ROLE_DROP);
      add_beat(1'b0, 4'h5, 8'h11, ROLE_DROP);

      for (int height = 0; height < 3; height++) begin
        for (int width = 0; width < 3; width++) begin
          add_cu(4'(4 * height + width), 8'(16 * height + width), 0, 0);
        end
      end
    end else if (test == "pairs") begin
      $display("pairs: 32x32 and 8x32 CUs with twenty pairs");
      set_pairs(20);
      add_cu(4'ha, 8'h5a, 0, 0);
      add_cu(4'h8, 8'h08, 0, 0);
      add_cu(4'h2, 8'h02, 0, 3);
    end else if (test == "framing") begin
      $display("framing: error causes 0 to 3 and recovery");
      set_pairs(1);
      add_cu(4'h0, 8'h01, 0, 0);
      add_cu(4'h5, 8'h02, 10, 0);
      add_cu(4'h0, 8'h03, 0, 0);
      mark_early_first();
      add_cu(4'h6, 8'h04, 7, 0);
      add_beat(1'b0, 4'h6, 8'h44, ROLE_CHANGE);
      add_beat(1'b0, 4'h6, 8'h04, ROLE_DROP);
      add_beat(1'b0, 4'h6, 8'h04, ROLE_DROP);
      add_cu(4'h9, 8'h05, 0, 0);
      add_beat(1'b0, 4'h9, 8'h05, ROLE_EXCESS);
      add_beat(1'b1, 4'h3, 8'h06, ROLE_BAD_SIZE);
      add_beat(1'b1, 4'hc, 8'h07, ROLE_BAD_SIZE);
      add_cu(4'h1, 8'h08, 5, 0);
      add_beat(1'b0, 4'h4, 8'h08, ROLE_CHANGE);
      add_cu(4'h4, 8'h09, 0, 0);
      add_beat(1'b1, 4'hf, 8'h0b, ROLE_BAD_SIZE);
      add_cu(4'h0, 8'h0a, 0, 0);
      add_cu(4'h0, 8'h0c, 23, 0);
      add_cu(4'h0, 8'h0d, 0, 0);
      mark_early_first();
      add_cu(4'h1, 8'h0e, 6, 0);
      add_beat(1'b1, 4'h7, 8'h0f, ROLE_EARLY_DROP);
      add_beat(1'b0, 4'h7, 8'h0f, ROLE_DROP);
      add_beat(1'b0, 4'h7, 8'h0f, ROLE_DROP);
      add_cu(4'h4, 8'h10, 0, 0);
      add_cu(4'h5, 8'h12, 4, 700);
      add_beat(1'b0, 4'h5, 8'h13, ROLE_CHANGE);
      add_beat(1'b0, 4'h5, 8'h12, ROLE_DROP);
      add_cu(4'h0, 8'h14, 0, 0);
      add_cu(4'h5, 8'h15, 0, 0);
      add_cu(4'h5, 8'h16, 0, 0);
    end else begin
      fail($sformatf("unknown test %s", test));
    end

    $display("%s: %0d beats queued", test, stream.size());
    drive_stream();

    wait_cycles = 0;

    while (jobs.size() > 0 && wait_cycles < 40000) begin
      @(posedge clk);
      wait_cycles++;
    end

    if (jobs.size() > 0) begin
      fail($sformatf("%0d jobs without a result", jobs.size()));
    end

    repeat (10) @(posedge clk);

    if (errors == 0) begin
      $display("%s: %0d results checked", test, results);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end

    $finish;
  end

endmodule
