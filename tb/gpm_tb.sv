// Search unit top-level testbench
`timescale 1ns/1ps

// reference search for CUs run with a set their vector does not name
package gpm_tb_model;

  typedef logic [5:0][31:0][31:0][9:0] cu_array_t;

  // pair set as written to the ring
  typedef struct packed {
    logic [4:0]      count;
    logic [19:0][2:0] p0;
    logic [19:0][2:0] p1;
  } pair_set_t;

  // size codes
  function automatic int side_of(input logic [1:0] code);
    return 8 << code;
  endfunction

  function automatic logic size_valid(input logic [3:0] size);
    return size[1:0] != 2'd3 && size[3:2] != 2'd3;
  endfunction

  function automatic int beats_of(input logic [3:0] size);
    return 6 * side_of(size[1:0]) * side_of(size[3:2]) / 16;
  endfunction

  function automatic int latency_of(input logic [3:0] size, input int count);
    int width;
    int height;
    width = side_of(size[1:0]);
    height = side_of(size[3:2]);
    return 204 + 32 * count * (width > height ? width : height);
  endfunction

  // slope of split direction in quarter samples per line
  function automatic int slope_of(input int part, input int direction);
    case (part)
      0: return direction - 4;
      1: return direction;
      2: return direction - 3;
      default: return direction + 1;
    endcase
  endfunction

  function automatic int abs_of(input int value);
    return value < 0 ? -value : value;
  endfunction

  // place the 16 samples of one beat in raster order
  function automatic void place_beat(inout cu_array_t cu, input logic [3:0] size, input int beat,
                                     input logic [159:0] data);
    /* verilator no_inline_task */
    int width;
    int per_array;
    int array_index;
    int position;
    width = side_of(size[1:0]);
    per_array = beats_of(size) / 6;
    array_index = beat / per_array;
    for (int k = 0; k < 16; k++) begin
      position = 16 * (beat % per_array) + k;
      cu[array_index][position / width][position % width] = data[10 * k +: 10];
    end
  endfunction

  // search every pair, split and width, with ties to the lower index
  function automatic logic [63:0] best_result(input cu_array_t cu, input logic [3:0] size,
                                              input logic [7:0] tag, input pair_set_t set);
    /* verilator no_inline_task */
    int width;
    int height;
    int best_cost;
    int best_pair;
    int best_split;
    int best_width;
    int line_count;
    int line_length;
    int prefix0 [0:32];
    int prefix1 [0:32];
    int source_line [0:31];
    int low_line [0:31];
    int high_line [0:31];
    int cost [0:63][0:3];
    int x_quarter;
    int edge_b;
    int half;
    int band_low;
    int band_high;
    int position;
    int weight;
    int blend;
    int slope;
    int low_index;
    int high_index;
    logic [63:0] result;

    width = side_of(size[1:0]);
    height = side_of(size[3:2]);
    best_cost = 32'h7fffffff;
    best_pair = 0;
    best_split = 0;
    best_width = 0;

    for (int pair = 0; pair < int'(set.count); pair++) begin
      low_index = 1 + int'(set.p0[pair]);
      high_index = 1 + int'(set.p1[pair]);

      for (int split = 0; split < 64; split++) begin
        for (int code = 0; code < 4; code++) begin
          cost[split][code] = 0;
        end
      end

      for (int split = 0; split < 64; split++) begin
        slope = slope_of(split / 16, (split / 4) % 4);
        line_count = split < 32 ? height : width;
        line_length = split < 32 ? width : height;

        for (int line = 0; line < line_count; line++) begin
          // gather the line and its prefix sums
          prefix0[0] = 0;
          prefix1[0] = 0;
          for (int i = 0; i < line_length; i++) begin
            if (split < 32) begin
              source_line[i] = int'(cu[0][line][i]);
              low_line[i] = int'(cu[low_index][line][i]);
              high_line[i] = int'(cu[high_index][line][i]);
            end else begin
              source_line[i] = int'(cu[0][i][line]);
              low_line[i] = int'(cu[low_index][i][line]);
              high_line[i] = int'(cu[high_index][i][line]);
            end
            prefix0[i + 1] = prefix0[i] + abs_of(source_line[i] - low_line[i]);
            prefix1[i + 1] = prefix1[i] + abs_of(source_line[i] - high_line[i]);
          end

          // locate the boundary sample edge
          x_quarter = 2 * line_length + (2 * (split % 4) - 3) * line_length / 4
                      + slope * (line - line_count / 2);
          edge_b = (x_quarter + 2) >>> 2;

          for (int code = 0; code < 4; code++) begin
            half = 1 << code;
            band_low = edge_b - half;
            band_high = edge_b + half;

            // outside the band
            cost[split][code] += prefix0[band_low < 0 ? 0 : (band_low > line_length ? line_length : band_low)];
            cost[split][code] += prefix1[line_length]
                                 - prefix1[band_high < 0 ? 0 : (band_high > line_length ? line_length : band_high)];

            // inside the band
            for (int j = 0; j < 2 * half; j++) begin
              position = band_low + j;
              if (position >= 0 && position < line_length) begin
                weight = 8 * (2 * j + 1) / half;
                blend = (low_line[position] * (32 - weight) + high_line[position] * weight + 16) >> 5;
                cost[split][code] += abs_of(source_line[position] - blend);
              end
            end
          end
        end
      end

      for (int split = 0; split < 64; split++) begin
        for (int code = 0; code < 4; code++) begin
          if (cost[split][code] < best_cost) begin
            best_cost = cost[split][code];
            best_pair = pair;
            best_split = split;
            best_width = code;
          end
        end
      end
    end

    result = '0;
    result[19:0] = best_cost[19:0];
    result[25:20] = best_split[5:0];
    result[27:26] = best_width[1:0];
    result[32:28] = best_pair[4:0];
    result[35:33] = set.p0[best_pair];
    result[38:36] = set.p1[best_pair];
    result[42:39] = size;
    result[50:43] = tag;
    result[55:51] = set.count;
    return result;
  endfunction

  // error result without its sequence number
  function automatic logic [63:0] error_result(input logic [1:0] cause, input logic [3:0] size,
                                               input logic [7:0] tag, input logic [4:0] count);
    logic [63:0] result;
    result = '0;
    result[42:39] = size;
    result[50:43] = tag;
    result[55:51] = count;
    result[56] = 1'b1;
    result[58:57] = cause;
    return result;
  endfunction

  // ring reset set: ordered pairs of distinct candidates in increasing order
  function automatic pair_set_t reset_set();
    pair_set_t set;
    int index;
    set = '0;
    set.count = 5'd20;
    index = 0;
    for (int low = 0; low < 5; low++) begin
      for (int high = 0; high < 5; high++) begin
        if (low != high) begin
          set.p0[index] = 3'(low);
          set.p1[index] = 3'(high);
          index++;
        end
      end
    end
    return set;
  endfunction

  function automatic logic same_set(input pair_set_t a, input pair_set_t b);
    if (a.count != b.count) begin
      return 1'b0;
    end
    for (int j = 0; j < int'(a.count); j++) begin
      if (a.p0[j] != b.p0[j] || a.p1[j] != b.p1[j]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

endpackage


module gpm_tb;

  import gpm_pkg::*;
  import gpm_tb_model::*;

  localparam int VEC_DEPTH = 16384;
  localparam int MAX_RECORDS = 64;
  localparam int MAX_SETS = 1024;

  // ring register addresses
  localparam logic [7:0] RING_ID = 8'h00;
  localparam logic [7:0] RING_CTRL = 8'h01;
  localparam logic [7:0] RING_COUNT = 8'h02;
  localparam logic [7:0] RING_PAIR = 8'h10;

  // TAP instructions
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL = 4'b0100;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0101;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE_VALUE = 32'h14750001;

  // writer states
  localparam int DISCARD = 0;
  localparam int EXPECT_FIRST = 1;
  localparam int IN_CU = 2;

  // ports
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic trst_n = 1'b0;
  logic mc_valid = 1'b0;
  logic mc_first = 1'b0;
  logic [159:0] mc_data = '0;
  logic [3:0] mc_size = '0;
  logic [7:0] mc_tag = '0;
  wire mc_ready;
  wire res_valid;
  wire [63:0] res_data;
  logic ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  wire ring_out_valid;
  wire [31:0] ring_out_data;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  wire tdo;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_TOP_CHAINS-1:0] scan_in = '0;
  logic [63:0] scan_noise = 64'h9e3779b97f4a7c15;
  wire [SCAN_TOP_CHAINS-1:0] scan_out;

  gpm_top dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .tck            (tck),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .trst_n         (trst_n),
    .mc_valid       (mc_valid),
    .mc_ready       (mc_ready),
    .mc_first       (mc_first),
    .mc_data        (mc_data),
    .mc_size        (mc_size),
    .mc_tag         (mc_tag),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Toggle the scan inputs
  // With scan_en low no flip-flop takes its scan input, so the chain inputs
  // carry noise in every run and each result must still be exact. An LFSR
  // keeps the random streams of the other stimulus unchanged.
  always @(negedge clk) begin
    scan_noise <= {scan_noise[62:0], scan_noise[63] ^ scan_noise[62] ^ scan_noise[60] ^ scan_noise[59]};
    if (!scan_en) begin
      scan_in <= scan_noise[SCAN_TOP_CHAINS-1:0];
    end
  end

  // run settings
  string test_name = "workload";
  int seed = 1;
  int expect_fail = -1;
  int watchdog_cycles = 400000;
  logic model_check = 1'b0;
  logic verbose = 1'b0;
  real clk_period = 0.943;
  real clk_high = 0.471;
  real clk_low = 0.472;
  logic tck_run = 1'b1;
  logic tck_parked = 1'b0;
  logic tck_hold_high = 1'b0;
  logic tck_parked_high = 1'b0;

  // clock and cycle counter
  int cycle = 0;

  // reporting
  string failure = "";
  int failure_cycle = 0;
  int failure_tail = 64;
  logic failure_ready = 1'b0;

  task automatic fail(input string message);
    $display("BENCH FAIL: %s (cycle %0d, %0t)", message, cycle, $realtime);
    $finish;
  endtask

  // Keep logging the ports for a few cycles after a timing mismatch, so that the report
  // shows when the design did act, then fail with the first message.
  task automatic fail_soon(input string message);
    if (failure == "") begin
      failure = message;
      failure_cycle = cycle;
      $display("BENCH FAIL: %s (cycle %0d, %0t)", message, cycle, $realtime);
    end
  endtask

  task automatic phase(input string message);
    $display("[cycle %0d] %s", cycle, message);
  endtask

  // clocks
  initial begin
    int period_ps;
    void'($value$plusargs("period_ns=%f", clk_period));
    period_ps = int'(clk_period * 1000.0);
    clk_high = real'(period_ps / 2) / 1000.0;
    clk_low = real'(period_ps - period_ps / 2) / 1000.0;
    #0.311;
    forever begin
      clk = 1'b1;
      #(clk_high);
      clk = 1'b0;
      #(clk_low);
    end
  end

  // Start the slow clocks at odd offsets so that no edge lines up with clk.
  initial begin
    #1.737;
    forever begin
      ring_clk = 1'b1;
      #2.5;
      ring_clk = 1'b0;
      #2.5;
    end
  end

  initial begin
    #3.293;
    forever begin
      if (!tck_run) begin
        tck_parked = 1'b1;
        wait (tck_run);
        tck_parked = 1'b0;
      end
      tck = 1'b1;
      #10;
      if (tck_hold_high) begin
        tck_parked_high = 1'b1;
        wait (!tck_hold_high);
        tck_parked_high = 1'b0;
      end
      tck = 1'b0;
      #10;
    end
  end

  // vectors
  logic [159:0] vec_mem [0:VEC_DEPTH-1];
  int record_total = 0;
  int record_base [0:MAX_RECORDS-1];
  logic [3:0] record_size [0:MAX_RECORDS-1];
  logic [7:0] record_tag [0:MAX_RECORDS-1];
  int record_beats [0:MAX_RECORDS-1];
  int record_set [0:MAX_RECORDS-1];
  logic [63:0] record_expect [0:MAX_RECORDS-1];
  int record_config_cycle [0:MAX_RECORDS-1];

  // pair sets seen by the bench
  pair_set_t set_table [0:MAX_SETS-1];
  int set_total = 0;

  function automatic int add_set(input pair_set_t set);
    for (int i = 0; i < set_total; i++) begin
      if (same_set(set_table[i], set)) begin
        return i;
      end
    end
    if (set_total == MAX_SETS) begin
      $display("BENCH FAIL: pair set table full");
      $finish;
    end
    set_table[set_total] = set;
    set_total++;
    return set_total - 1;
  endfunction

  task automatic load_vectors(input string set_name);
    string path;
    int word;
    int count;
    int beats;
    pair_set_t set;
    logic [159:0] header;
    logic [159:0] expect_word;
    logic [63:0] modelled;
    int checked;
    cu_array_t samples;

    path = {"tests/cases/", set_name, ".vec"};
    for (int i = 0; i < VEC_DEPTH; i++) begin
      vec_mem[i] = '1;
    end
    $readmemh(path, vec_mem);
    if (vec_mem[0] === '1 || vec_mem[0][159:16] !== '0) begin
      fail({"cannot read ", path});
    end

    count = int'(vec_mem[0][15:0]);
    if (count < 1 || count > MAX_RECORDS) begin
      fail($sformatf("%s holds %0d records", path, count));
    end

    // split the file into records
    word = 1;
    for (int r = 0; r < count; r++) begin
      header = vec_mem[word];
      expect_word = vec_mem[word + 1];
      beats = int'(header[152:137]);
      if (!size_valid(header[3:0]) || beats != beats_of(header[3:0])) begin
        fail($sformatf("%s record %0d: size %h with %0d beats", path, r, header[3:0], beats));
      end
      set = '0;
      set.count = header[16:12];
      if (set.count < 1 || set.count > 20) begin
        fail($sformatf("%s record %0d: pair count %0d", path, r, set.count));
      end
      for (int j = 0; j < 20; j++) begin
        set.p0[j] = header[17 + 6 * j +: 3];
        set.p1[j] = header[20 + 6 * j +: 3];
      end
      if (int'(expect_word[95:64]) != latency_of(header[3:0], int'(set.count))) begin
        fail($sformatf("%s record %0d: D %0d against %0d from the formula", path, r,
                       expect_word[95:64], latency_of(header[3:0], int'(set.count))));
      end
      if (expect_word[63:59] != 5'd0 || expect_word[42:39] != header[3:0] || expect_word[50:43] != header[11:4]) begin
        fail($sformatf("%s record %0d: expected result %h does not match its header", path, r, expect_word[63:0]));
      end
      if (word + 2 + beats > VEC_DEPTH) begin
        fail($sformatf("%s record %0d: file too long for the bench", path, r));
      end
      record_base[r] = word;
      record_size[r] = header[3:0];
      record_tag[r] = header[11:4];
      record_beats[r] = beats;
      record_set[r] = add_set(set);
      record_expect[r] = expect_word[63:0];
      record_config_cycle[r] = -1;
      word = word + 2 + beats;
    end
    if (word >= VEC_DEPTH || vec_mem[word] !== '1) begin
      fail($sformatf("%s holds more words than its %0d records", path, count));
    end
    record_total = count;
    phase($sformatf("loaded %0d records from %s", count, path));

    // check the bench search against the small records
    checked = 0;
    for (int r = 0; r < count; r++) begin
      if (record_beats[r] <= 96 || model_check) begin
        for (int b = 0; b < record_beats[r]; b++) begin
          place_beat(samples, record_size[r], b, record_beat(r, b));
        end
        modelled = best_result(samples, record_size[r], record_tag[r], set_table[record_set[r]]);
        if (modelled != record_expect[r]) begin
          fail($sformatf("bench search gives %h for record %0d of %s, the vector gives %h", modelled, r, path,
                         record_expect[r]));
        end
        checked++;
      end
    end
    phase($sformatf("bench search agrees with %0d records", checked));
  endtask

  function automatic logic [159:0] record_beat(input int r, input int b);
    return vec_mem[record_base[r] + 2 + b];
  endfunction

  // find a record of a shape
  function automatic int find_record(input logic [3:0] size, input int skip);
    int seen;
    seen = 0;
    for (int r = 0; r < record_total; r++) begin
      if (record_size[r] == size) begin
        if (seen == skip) begin
          return r;
        end
        seen++;
      end
    end
    return -1;
  endfunction

  // configuration model
  // ring side
  pair_set_t shadow_set;
  int committed_id = 0;
  logic overrun_model = 1'b0;
  int pending_state = 2;
  int commit_ring_cycle = -100;
  logic commit_inflight = 1'b0;

  // clk side
  int staged_id = 0;
  int staged_alt_id = -1;
  int config_epoch = 0;
  int config_ready_cycle = -1000;

  function automatic pair_set_t one_pair(input int low, input int high);
    pair_set_t set;
    set = '0;
    set.count = 5'd1;
    set.p0[0] = 3'(low);
    set.p1[0] = 3'(high);
    return set;
  endfunction

  function automatic void ring_model_reset();
    shadow_set = reset_set();
    committed_id = add_set(reset_set());
    overrun_model = 1'b0;
    pending_state = 0;
    if (commit_inflight && staged_id != committed_id) begin
      staged_alt_id = -2;
    end
    commit_inflight = 1'b0;
  endfunction

  // scoreboard
  typedef struct packed {
    logic [31:0] due;
    logic [31:0] start;
    logic [63:0] data0;
    logic [63:0] data1;
    logic        two;
    logic [15:0] set0;
    logic [15:0] set1;
    logic [15:0] record;
  } expect_t;

  expect_t expect_queue [$];
  int result_count = 0;
  int results_checked = 0;
  int worst_pair_cycles = 0;
  int last_match_set = -1;
  int last_job_due = 0;

  // writer model
  int writer_state = DISCARD;
  logic [3:0] cu_size = '0;
  logic [7:0] cu_tag = '0;
  int cu_count = 0;
  int cu_total = 0;
  int cu_record = -1;
  logic cu_in_order = 1'b0;
  cu_array_t cu_samples;
  int finals_accepted = 0;
  int errors_started = 0;
  int beats_accepted = 0;
  int beats_dropped = 0;
  int last_accept_cycle = 0;
  int last_final_cycle = 0;

  // checker controls
  logic monitor_on = 1'b0;
  logic strict_ready = 1'b0;
  logic strict_after_accept = 1'b0;
  // Reset histories start as released, so that a reset counts only once it
  // has been sampled low for four cycles, as the design needs to apply it.
  logic [7:0] rst_history = '1;
  // The design's own assertions compare registers that hold no history until
  // reset has reached them; from a random start they would judge before reset.
  // They start with the checks.
  initial $assertoff;
  logic after_narrow = 1'b0;
  logic bist_armed = 1'b0;
  int bist_update_cycle = 0;
  logic bist_request_sent = 1'b0;
  logic bist_request_runs = 1'b0;
  logic bist_timing = 1'b0;
  int bist_low_start = -1;
  int bist_low_end = -1;
  int bist_window_end = -1;

  // error job waiting for the engine
  logic error_waiting = 1'b0;
  int error_accept_cycle = 0;
  logic [1:0] error_cause = '0;
  logic [3:0] error_size = '0;
  logic [7:0] error_tag = '0;

  // beat driver interface
  typedef struct packed {
    logic         first;
    logic [3:0]   size;
    logic [7:0]   tag;
    logic [159:0] data;
    logic         last_of_record;
    logic [15:0]  record;
    logic [15:0]  beat;
  } beat_t;

  beat_t beat_queue [$];
  beat_t current_beat;
  logic beat_taken = 1'b0;
  logic presenting = 1'b0;
  logic driver_hold = 1'b0;
  logic flush_request = 1'b0;
  int gap_percent = 0;
  int gap_max = 0;
  logic idle_noise = 1'b0;

  function automatic logic engine_free(input int edge_number);
    return edge_number >= last_job_due;
  endfunction

  // sets a job can use at its start
  task automatic job_sets(output int first_set, output int second_set);
    first_set = staged_id;
    second_set = -1;
    if (staged_alt_id == -2) begin
      fail("bench: ambiguous staged set was not resolved");
    end
    if (staged_alt_id >= 0) begin
      second_set = staged_alt_id;
    end
    if (commit_inflight && committed_id != staged_id) begin
      if (second_set >= 0) begin
        fail("bench: job start with three possible sets");
      end
      second_set = committed_id;
    end
    if (second_set >= 0 && set_table[second_set].count != set_table[first_set].count) begin
      fail("bench: a job started while its pair count was uncertain");
    end
  endtask

  function automatic logic [63:0] cu_expectation(input int set_id);
    logic [63:0] modelled;
    if (cu_in_order && cu_record >= 0 && record_set[cu_record] == set_id) begin
      if (model_check || cu_total <= 96) begin
        modelled = best_result(cu_samples, cu_size, cu_tag, set_table[set_id]);
        if (modelled != record_expect[cu_record]) begin
          $display("BENCH FAIL: bench search gives %h, vector record %0d gives %h", modelled, cu_record,
                   record_expect[cu_record]);
          $finish;
        end
      end
      return record_expect[cu_record];
    end
    return best_result(cu_samples, cu_size, cu_tag, set_table[set_id]);
  endfunction

  task automatic push_expect(input int start, input int due, input logic [63:0] data0, input logic [63:0] data1,
                             input logic two, input int set0, input int set1, input int record);
    expect_t entry;
    if (!engine_free(start)) begin
      fail($sformatf("job started at %0d while the engine was busy until %0d", start, last_job_due));
    end
    if (expect_queue.size() > 0 && expect_queue[$].due >= due) begin
      fail("bench: results out of order");
    end
    entry.due = due;
    entry.start = start;
    entry.data0 = data0;
    entry.data1 = data1;
    entry.two = two;
    entry.set0 = 16'(set0);
    entry.set1 = 16'(set1);
    entry.record = 16'(record);
    expect_queue.push_back(entry);
    last_job_due = due;
  endtask

  task automatic start_error_job(input int start, input int due, input logic [1:0] cause, input logic [3:0] size,
                                 input logic [7:0] tag);
    int first_set;
    int second_set;
    job_sets(first_set, second_set);
    push_expect(start, due, error_result(cause, size, tag, set_table[first_set].count), '0, 1'b0,
                first_set, -1, -1);
    errors_started++;
  endtask

  task automatic hold_error(input logic [1:0] cause, input logic [3:0] size, input logic [7:0] tag);
    if (error_waiting) begin
      fail($sformatf("error beat taken before the error job of the beat at %0d started", error_accept_cycle));
    end
    error_waiting = 1'b1;
    error_accept_cycle = cycle;
    error_cause = cause;
    error_size = size;
    error_tag = tag;
  endtask

  // start the waiting error job at the first edge after its beat at which the engine is free
  task automatic start_waiting_error();
    if (error_waiting && cycle > error_accept_cycle && engine_free(cycle)) begin
      start_error_job(cycle, cycle + 3, error_cause, error_size, error_tag);
      error_waiting = 1'b0;
    end
  endtask

  task automatic start_cu_job(input int start);
    int first_set;
    int second_set;
    logic [63:0] data0;
    logic [63:0] data1;
    job_sets(first_set, second_set);
    data0 = cu_expectation(first_set);
    data1 = second_set >= 0 ? cu_expectation(second_set) : '0;
    push_expect(start, start + latency_of(cu_size, int'(set_table[first_set].count)), data0, data1,
                second_set >= 0, first_set, second_set, cu_record);
    finals_accepted++;
    last_final_cycle = start;
  endtask

  task automatic begin_cu(input beat_t beat);
    writer_state = IN_CU;
    cu_size = beat.size;
    cu_tag = beat.tag;
    cu_total = beats_of(beat.size);
    cu_count = 1;
    cu_record = beat.record == 16'hffff ? -1 : int'(beat.record);
    cu_in_order = beat.record != 16'hffff && beat.beat == 16'd0;
    place_beat(cu_samples, cu_size, 0, beat.data);
  endtask

  // classify a beat against the writer state: 0 stored, 1 final, 2 error 1-3, 3 early first, 4 dropped
  function automatic int beat_kind(input beat_t beat);
    if (beat.first) begin
      if (writer_state == IN_CU) begin
        return 3;
      end
      return size_valid(beat.size) ? 0 : 2;
    end
    if (writer_state == IN_CU) begin
      if (beat.size != cu_size || beat.tag != cu_tag) begin
        return 2;
      end
      return cu_count + 1 == cu_total ? 1 : 0;
    end
    if (writer_state == EXPECT_FIRST) begin
      return 2;
    end
    return 4;
  endfunction

  task automatic accept_beat(input beat_t beat);
    int kind;
    kind = beat_kind(beat);
    if (verbose) begin
      $display("[cycle %0d] beat first %b size %h tag %h kind %0d (writer %0d, beat %0d of %0d)", cycle, beat.first,
               beat.size, beat.tag, kind, writer_state, cu_count, cu_total);
    end
    beats_accepted++;
    last_accept_cycle = cycle;
    after_narrow = 1'b0;

    case (kind)
      0: begin
        if (beat.first) begin
          begin_cu(beat);
        end else begin
          place_beat(cu_samples, cu_size, cu_count, beat.data);
          cu_in_order = cu_in_order && int'(beat.record) == cu_record && int'(beat.beat) == cu_count;
          cu_count++;
        end
        after_narrow = cu_size[1:0] == 2'd0;
      end
      1: begin
        place_beat(cu_samples, cu_size, cu_count, beat.data);
        cu_in_order = cu_in_order && int'(beat.record) == cu_record && int'(beat.beat) == cu_count;
        cu_count++;
        start_cu_job(cycle);
        writer_state = EXPECT_FIRST;
        after_narrow = cu_size[1:0] == 2'd0;
      end
      2: begin
        if (beat.first) begin
          hold_error(2'd3, beat.size, beat.tag);
        end else if (writer_state == IN_CU) begin
          hold_error(2'd1, cu_size, cu_tag);
        end else begin
          hold_error(2'd2, beat.size, beat.tag);
        end
        writer_state = DISCARD;
      end
      3: begin
        // An early first beat with an invalid size of its own is dropped.
        hold_error(2'd0, cu_size, cu_tag);
        if (size_valid(beat.size)) begin
          begin_cu(beat);
          after_narrow = cu_size[1:0] == 2'd0;
        end else begin
          writer_state = DISCARD;
        end
      end
      default: begin
        beats_dropped++;
      end
    endcase
  endtask

  // check mc_ready at every edge against the writer and engine state
  task automatic check_ready();
    logic expected;
    string reason;
    expected = 1'b1;
    reason = "nothing holds it";
    if (after_narrow) begin
      expected = 1'b0;
      reason = "cycle after an 8-wide beat";
    end else if (error_waiting) begin
      expected = 1'b0;
      reason = $sformatf("error job of the beat at %0d not started", error_accept_cycle);
    end else if (writer_state == IN_CU && cu_count + 1 == cu_total) begin
      expected = engine_free(cycle);
      reason = $sformatf("final beat next, engine busy until %0d", last_job_due);
    end
    if (mc_ready !== expected) begin
      fail_soon($sformatf("mc_ready %b, expected %b (%s; writer state %0d, %0d of %0d beats in, mc_valid %b)",
                          mc_ready, expected, reason, writer_state, cu_count, cu_total, mc_valid));
    end
  endtask

  task automatic check_result();
    expect_t entry;
    logic [63:0] want;
    logic [63:0] other_cu;
    int per_pair;
    int count;
    if (expect_queue.size() > 0 && int'(expect_queue[0].due) == cycle) begin
      entry = expect_queue.pop_front();
      want = entry.data0;
      want[63:59] = 5'(result_count);
      other_cu = entry.data1;
      other_cu[63:59] = 5'(result_count);
      if (!res_valid) begin
        fail_soon($sformatf("result missing: expected %h (record %0d) at %0d, %0d edges after its job start",
                            want, $signed(entry.record), entry.due, entry.due - entry.start));
        return;
      end
      if (res_data == want) begin
        last_match_set = int'(entry.set0);
      end else if (entry.two && res_data == other_cu) begin
        last_match_set = int'(entry.set1);
      end else begin
        $display("  expected cost %0d split %0d width %0d pair %0d p0 %0d p1 %0d size %h tag %h count %0d err %b cause %0d seq %0d",
                 want[19:0], want[25:20], want[27:26], want[32:28], want[35:33], want[38:36], want[42:39],
                 want[50:43], want[55:51], want[56], want[58:57], want[63:59]);
        $display("  got      cost %0d split %0d width %0d pair %0d p0 %0d p1 %0d size %h tag %h count %0d err %b cause %0d seq %0d",
                 res_data[19:0], res_data[25:20], res_data[27:26], res_data[32:28], res_data[35:33],
                 res_data[38:36], res_data[42:39], res_data[50:43], res_data[55:51], res_data[56],
                 res_data[58:57], res_data[63:59]);
        if (entry.two) begin
          $display("  or       %h", other_cu);
        end
        fail($sformatf("result %h, expected %h (record %0d)", res_data, want, $signed(entry.record)));
      end
      result_count++;
      results_checked++;
      if (!want[56] && want[42:39] == 4'b1010) begin
        count = int'(want[55:51]);
        per_pair = (entry.due - entry.start + count - 1) / count;
        if (per_pair > worst_pair_cycles) begin
          worst_pair_cycles = per_pair;
        end
      end
    end else if (res_valid) begin
      fail_soon($sformatf("unexpected result %h", res_data));
    end
  endtask

  // sample every clk edge
  always @(posedge clk) begin
    logic accepted;
    cycle = cycle + 1;
    rst_history = {rst_history[6:0], rst_n};
    accepted = mc_valid && mc_ready;

    // bring the checks up once reset has reached the logic
    if (!monitor_on && rst_history[3:0] == 4'b0000) begin
      monitor_on = 1'b1;
      $asserton;
    end

    if (failure != "") begin
      if (res_valid) begin
        $display("  res_valid at cycle %0d (%0d after the failure) with %h", cycle, cycle - failure_cycle, res_data);
      end
      if (mc_valid && mc_ready) begin
        $display("  beat accepted at cycle %0d (%0d after the failure)", cycle, cycle - failure_cycle);
      end
      if (cycle > failure_cycle + 1 && mc_ready !== failure_ready) begin
        $display("  mc_ready %b at cycle %0d (%0d after the failure)", mc_ready, cycle, cycle - failure_cycle);
      end
      failure_ready = mc_ready;
      if (cycle > failure_cycle + failure_tail) begin
        fail(failure);
      end
    end else if (monitor_on) begin
      if (!rst_n) begin
        // Beats taken before the synchronized reset is seen are lost with the rest of the state.
        if (accepted && rst_history[3:2] == 2'b00) begin
          fail("beat accepted while rst_n is asserted");
        end
        if (res_valid && rst_history[3:2] == 2'b00) begin
          fail("res_valid high while rst_n is asserted");
        end
        expect_queue.delete();
        writer_state = DISCARD;
        last_job_due = 0;
        result_count = 0;
        strict_ready = 1'b0;
        strict_after_accept = 1'b1;
        after_narrow = 1'b0;
        error_waiting = 1'b0;
        bist_armed = 1'b0;
      end else begin
        if (accepted && rst_history[3:2] == 2'b00) begin
          fail("beat accepted before the synchronized rst_n was released");
        end
        if (strict_ready) begin
          check_ready();
        end
        after_narrow = 1'b0;
        check_result();
        start_waiting_error();

        // Allow the request synchronizer, its edge detect and the mc_ready register before beats must stop.
        // The window then lasts as long as the engine is busy plus the shortest March test.
        if (bist_armed && bist_window_end < 0 && cycle > bist_update_cycle + 8 && writer_state != IN_CU) begin
          bist_window_end = (last_job_due > cycle ? last_job_due : cycle) + 1920;
        end
        if (accepted) begin
          if (bist_armed && bist_window_end >= 0 && cycle < bist_window_end) begin
            fail("beat accepted during BIST");
          end
          accept_beat(current_beat);
          if (strict_after_accept) begin
            strict_ready = 1'b1;
          end
        end
      end
    end

    if (accepted) begin
      beat_taken = 1'b1;
    end

    // time the mc_ready low spell of a BIST run
    if (bist_timing) begin
      if (!mc_ready && bist_low_start < 0) begin
        bist_low_start = cycle;
      end else if (mc_ready && bist_low_start >= 0) begin
        bist_low_end = cycle;
        bist_timing = 1'b0;
      end
    end
  end

  // watchdog
  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: %s did not finish within %0d cycles", test_name, watchdog_cycles));
    end
  end

  // beat driver
  function automatic int draw_gap();
    if (gap_max == 0 || $urandom_range(99) >= 32'(gap_percent)) begin
      return 0;
    end
    return int'($urandom_range(32'(gap_max), 1));
  endfunction

  // a final beat waits until its CU's configuration has settled
  function automatic logic beat_allowed(input beat_t beat);
    if (!beat.last_of_record || beat.record == 16'hffff) begin
      return 1'b1;
    end
    return record_config_cycle[int'(beat.record)] != -1 && cycle >= record_config_cycle[int'(beat.record)] + 100;
  endfunction

  initial begin
    int gap_left;
    gap_left = 0;
    forever begin
      @(negedge clk);
      if (flush_request) begin
        beat_queue.delete();
        presenting = 1'b0;
        beat_taken = 1'b0;
        mc_valid = 1'b0;
        flush_request = 1'b0;
        gap_left = 0;
      end
      if (beat_taken) begin
        beat_taken = 1'b0;
        presenting = 1'b0;
        mc_valid = 1'b0;
        gap_left = draw_gap();
      end
      if (!presenting) begin
        if (gap_left > 0) begin
          gap_left--;
        end else if (!driver_hold && beat_queue.size() > 0 && beat_allowed(beat_queue[0])) begin
          current_beat = beat_queue.pop_front();
          presenting = 1'b1;
          mc_valid = 1'b1;
          mc_first = current_beat.first;
          mc_size = current_beat.size;
          mc_tag = current_beat.tag;
          mc_data = current_beat.data;
        end
      end
      if (!presenting && idle_noise) begin
        mc_first = 1'($urandom);
        mc_size = 4'($urandom);
        mc_tag = 8'($urandom);
        mc_data[31:0] = $urandom;
        mc_data[159:128] = $urandom;
      end
    end
  end

  function automatic beat_t make_beat(input logic first, input logic [3:0] size, input logic [7:0] tag,
                                      input logic [159:0] data);
    beat_t beat;
    beat.first = first;
    beat.size = size;
    beat.tag = tag;
    beat.data = data;
    beat.last_of_record = 1'b0;
    beat.record = 16'hffff;
    beat.beat = 16'd0;
    return beat;
  endfunction

  // queue beats from..to-1 of a record
  task automatic queue_record(input int r, input int from, input int to);
    beat_t beat;
    for (int b = from; b < to; b++) begin
      beat.first = b == 0;
      beat.size = record_size[r];
      beat.tag = record_tag[r];
      beat.data = record_beat(r, b);
      beat.last_of_record = b == record_beats[r] - 1;
      beat.record = 16'(r);
      beat.beat = 16'(b);
      beat_queue.push_back(beat);
    end
  endtask

  task automatic flush_beats();
    flush_request = 1'b1;
    while (flush_request) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_beats_sent();
    while (beat_queue.size() != 0 || presenting) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_results();
    wait_beats_sent();
    while (expect_queue.size() != 0) begin
      @(negedge clk);
    end
    @(negedge clk);
  endtask

  task automatic wait_finals(input int count);
    while (finals_accepted < count) begin
      @(negedge clk);
    end
  endtask

  // ring engine
  logic [31:0] ring_posted [$];
  logic [31:0] ring_back [0:63];
  logic ring_back_valid [0:63];
  int ring_ticket = 0;
  int ring_finished = 0;
  int ring_cycle = 0;
  logic ring_checks_on = 1'b0;
  logic [7:0] ring_rst_history = '1;
  logic ring_noise = 1'b0;
  int words_sent = 0;

  always @(posedge ring_clk) begin
    ring_rst_history = {ring_rst_history[6:0], ring_rst_n};
    if (!ring_checks_on && ring_rst_history[3:0] == 4'b0000) begin
      ring_checks_on = 1'b1;
    end
  end

  function automatic logic [31:0] ring_word(input logic write, input logic done, input logic [5:0] hop,
                                            input logic [7:0] address, input logic [15:0] data);
    return {write, done, hop, address, data};
  endfunction

  function automatic logic [15:0] ring_register(input logic [7:0] address);
    if (address == RING_ID) begin
      return 16'h4750;
    end
    if (address == RING_COUNT) begin
      return {11'd0, shadow_set.count};
    end
    if (address >= RING_PAIR && address < RING_PAIR + 8'd20) begin
      return {9'd0, shadow_set.p1[address - RING_PAIR], 1'b0, shadow_set.p0[address - RING_PAIR]};
    end
    return 16'h0000;
  endfunction

  task automatic commit_done();
    pending_state = 0;
    if (commit_inflight) begin
      commit_inflight = 1'b0;
      staged_id = committed_id;
      staged_alt_id = -1;
      config_epoch++;
      config_ready_cycle = cycle;
    end
  endtask

  // check a word that the node has executed, and apply it to the model
  task automatic ring_execute(input logic [31:0] sent, input logic [31:0] back);
    logic [31:0] want;
    logic [15:0] count;
    int index;
    want = sent;
    want[30] = 1'b1;
    if (!sent[31]) begin
      want[15:0] = ring_register(sent[23:16]);
      if (sent[23:16] == RING_CTRL) begin
        want[1] = overrun_model;
        want[0] = back[0];
        if (pending_state == 0 && back[0]) begin
          fail("CTRL reads pending with no commit or fetch under way");
        end
        if (pending_state == 1 && !back[0]) begin
          fail("CTRL pending clear one ring cycle after a commit");
        end
      end
    end
    if (back !== want) begin
      fail($sformatf("ring word %h returned %h, expected %h", sent, back, want));
    end
    if (!sent[31] && sent[23:16] == RING_CTRL && !back[0]) begin
      commit_done();
    end

    // apply a write
    if (sent[31]) begin
      if (sent[23:16] == RING_COUNT) begin
        count = sent[15:0];
        shadow_set.count = count < 16'd1 ? 5'd1 : (count > 16'd20 ? 5'd20 : 5'(count));
      end else if (sent[23:16] >= RING_PAIR && sent[23:16] < RING_PAIR + 8'd20) begin
        index = int'(sent[23:16]) - int'(RING_PAIR);
        shadow_set.p0[index] = sent[2:0] > 3'd4 ? 3'd4 : sent[2:0];
        shadow_set.p1[index] = sent[6:4] > 3'd4 ? 3'd4 : sent[6:4];
      end else if (sent[23:16] == RING_CTRL) begin
        if (sent[0]) begin
          if (pending_state == 1) begin
            overrun_model = 1'b1;
          end else if (pending_state == 0) begin
            committed_id = add_set(shadow_set);
            commit_inflight = 1'b1;
            pending_state = 1;
            commit_ring_cycle = ring_cycle;
          end else begin
            fail("bench: commit written while pending is unknown");
          end
        end
        if (sent[1]) begin
          overrun_model = 1'b0;
        end
      end
    end
  endtask

  task automatic ring_check(input logic [31:0] sent, output logic returned);
    logic [31:0] want;
    logic in_reset;
    logic near_reset;
    // Port history at the edge that sampled the word, two synchronizer stages deep.
    in_reset = ring_rst_history[3:0] == 4'b0000;
    near_reset = ring_rst_history[3:0] != 4'b1111;
    returned = ring_out_valid;
    if (in_reset) begin
      if (ring_out_valid) begin
        fail($sformatf("ring word %h returned while ring_rst_n is asserted", sent));
      end
      return;
    end
    if (!ring_out_valid) begin
      if (!near_reset) begin
        fail($sformatf("ring word %h not returned one ring_clk cycle later", sent));
      end
      return;
    end
    if (sent[30]) begin
      if (ring_out_data !== sent) begin
        fail($sformatf("ring word %h with done set came back as %h", sent, ring_out_data));
      end
    end else if (sent[29:24] != 6'd0) begin
      want = sent;
      want[29:24] = sent[29:24] - 6'd1;
      if (ring_out_data !== want) begin
        fail($sformatf("ring word %h for a later node came back as %h, expected %h", sent, ring_out_data, want));
      end
    end else begin
      ring_execute(sent, ring_out_data);
    end
  endtask

  initial begin
    logic [31:0] sent;
    logic sent_valid;
    logic returned;
    int ticket;
    sent = '0;
    sent_valid = 1'b0;
    ticket = 0;
    forever begin
      @(negedge ring_clk);
      ring_cycle++;
      if (pending_state == 1 && ring_cycle > commit_ring_cycle + 2) begin
        pending_state = 2;
      end

      // look at the word sent one cycle ago
      if (sent_valid) begin
        ring_check(sent, returned);
        ring_back[ticket % 64] = ring_out_data;
        ring_back_valid[ticket % 64] = returned;
        ticket++;
        ring_finished = ticket;
      end else if (ring_checks_on && ring_out_valid) begin
        fail($sformatf("ring word %h appeared with nothing sent", ring_out_data));
      end

      // send the next word
      sent_valid = 1'b0;
      if (ring_posted.size() > 0) begin
        sent = ring_posted.pop_front();
        sent_valid = 1'b1;
        words_sent++;
        ring_in_valid = 1'b1;
        ring_in_data = sent;
      end else begin
        ring_in_valid = 1'b0;
        ring_in_data = ring_noise ? $urandom : 32'd0;
      end
    end
  end

  task automatic ring_post(input logic [31:0] word, output int ticket);
    ticket = ring_ticket;
    ring_ticket++;
    ring_posted.push_back(word);
  endtask

  task automatic ring_wait(input int ticket);
    while (ring_finished <= ticket) begin
      @(negedge ring_clk);
    end
  endtask

  task automatic ring_access(input logic [31:0] word, output logic [31:0] back, output logic returned);
    int ticket;
    ring_post(word, ticket);
    ring_wait(ticket);
    back = ring_back[ticket % 64];
    returned = ring_back_valid[ticket % 64];
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [15:0] data);
    logic [31:0] back;
    logic returned;
    ring_access(ring_word(1'b1, 1'b0, 6'd0, address, data), back, returned);
    if (!returned) begin
      fail($sformatf("ring write to %h lost", address));
    end
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [15:0] data);
    logic [31:0] back;
    logic returned;
    ring_access(ring_word(1'b0, 1'b0, 6'd0, address, 16'h0000), back, returned);
    if (!returned) begin
      fail($sformatf("ring read of %h lost", address));
    end
    data = back[15:0];
  endtask

  task automatic wait_pending_clear();
    logic [15:0] value;
    for (int poll = 0; poll < 400; poll++) begin
      ring_read(RING_CTRL, value);
      if (!value[0]) begin
        return;
      end
    end
    fail("CTRL pending never clears");
  endtask

  // write a set and commit it without waiting
  task automatic post_commit(input pair_set_t set, input logic [15:0] raw_count, output int ticket);
    ring_post(ring_word(1'b1, 1'b0, 6'd0, RING_COUNT, raw_count), ticket);
    for (int j = 0; j < int'(set.count); j++) begin
      ring_post(ring_word(1'b1, 1'b0, 6'd0, RING_PAIR + 8'(j), {9'd0, set.p1[j], 1'b0, set.p0[j]}), ticket);
    end
    ring_post(ring_word(1'b1, 1'b0, 6'd0, RING_CTRL, 16'h0001), ticket);
  endtask

  task automatic commit_set(input pair_set_t set);
    int ticket;
    wait_pending_clear();
    post_commit(set, 16'(set.count), ticket);
    ring_wait(ticket);
    wait_pending_clear();
  endtask

  task automatic ring_reset_pulse(input int length);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_model_reset();
    repeat (length) @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  // TAP
  typedef enum int {
    TEST_LOGIC_RESET, RUN_TEST_IDLE, SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  tap_state_t tap_state = TEST_LOGIC_RESET;
  logic tap_checks_on = 1'b0;
  logic tap_skip_check = 1'b1;
  int tap_update_cycle = 0;
  int tap_capture_cycle = 0;
  logic tap_stop_after_update = 1'b0;
  real tap_hold_update_ns = 0.0;

  function automatic tap_state_t tap_next(input tap_state_t state, input logic mode);
    case (state)
      TEST_LOGIC_RESET: return mode ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: return mode ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return mode ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return mode ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: return mode ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return mode ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return mode ? UPDATE_IR : SHIFT_IR;
      default: return mode ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  endfunction

  task automatic tap_step(input logic mode, input logic data_in, output logic data_out);
    @(negedge tck);
    tms = mode;
    tdi = data_in;
    @(posedge tck);
    data_out = tdo;
    if (tap_checks_on && !tap_skip_check && tap_state != SHIFT_DR && tap_state != SHIFT_IR && tdo !== 1'b0) begin
      fail($sformatf("tdo high outside Shift-DR and Shift-IR (state %s)", tap_state.name()));
    end
    tap_skip_check = 1'b0;
    if (tap_state == CAPTURE_DR) begin
      tap_capture_cycle = cycle;
    end
    tap_state = tap_next(tap_state, mode);
    if (tap_state == UPDATE_DR) begin
      tap_update_cycle = cycle;
      if (tap_stop_after_update) begin
        tck_run = 1'b0;
      end
      if (tap_hold_update_ns > 0.0) begin
        tck_hold_high = 1'b1;
      end
    end
  endtask

  // A BIST start takes effect on the falling edge of tck in Update-DR.
  always @(negedge tck) begin
    if (tap_state == UPDATE_DR && bist_request_sent) begin
      bist_request_sent = 1'b0;
      bist_update_cycle = cycle;
      if (bist_request_runs) begin
        bist_armed = 1'b1;
        bist_window_end = -1;
        strict_ready = 1'b0;
        strict_after_accept = 1'b0;
        bist_timing = 1'b1;
        bist_low_start = -1;
        bist_low_end = -1;
      end
    end
  end

  task automatic tap_reset();
    logic ignored;
    repeat (5) tap_step(1'b1, 1'b0, ignored);
    if (tap_state != TEST_LOGIC_RESET) begin
      fail("bench: TAP model not in Test-Logic-Reset");
    end
    tap_step(1'b0, 1'b0, ignored);
  endtask

  task automatic tap_ir(input logic [3:0] code);
    logic ignored;
    logic [3:0] captured;
    if (tap_state != RUN_TEST_IDLE) begin
      fail("bench: IR scan outside Run-Test/Idle");
    end
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], captured[i]);
    end
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    if (captured !== 4'b0101) begin
      fail($sformatf("Capture-IR shifted out %b, expected 0101", captured));
    end
  endtask

  task automatic tap_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    logic ignored;
    if (tap_state != RUN_TEST_IDLE) begin
      fail("bench: DR scan outside Run-Test/Idle");
    end
    data_out = '0;
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], data_out[i]);
    end
    tap_step(1'b1, 1'b0, ignored);
    if (tck_hold_high) begin
      wait (tck_parked_high);
      phase("tck held high in Update-DR");
      #(tap_hold_update_ns);
      tck_hold_high = 1'b0;
      phase("tck falls in Update-DR");
    end
    if (tap_stop_after_update) begin
      tap_stop_after_update = 1'b0;
      wait (tck_parked);
      phase("tck stopped after Update-DR");
      #20000;
      tck_resume();
      phase("tck restarted");
    end else begin
      tap_step(1'b0, 1'b0, ignored);
    end
  endtask

  task automatic read_idcode_after_reset();
    logic [63:0] value;
    tap_dr(32, 64'h0, value);
    if (value[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE %h, expected %h", value[31:0], IDCODE_VALUE));
    end
  endtask

  task automatic trst_pulse(input real length_ns);
    trst_n = 1'b0;
    #(length_ns);
    trst_n = 1'b1;
    tap_state = TEST_LOGIC_RESET;
    tap_skip_check = 1'b1;
  endtask

  // take the TAP from Test-Logic-Reset to Run-Test/Idle
  task automatic tap_idle();
    logic ignored;
    if (tap_state == TEST_LOGIC_RESET) begin
      tap_step(1'b0, 1'b0, ignored);
    end
  endtask

  // runs is low for a start that the clk side must ignore
  task automatic bist_start(input logic runs);
    logic [63:0] ignored;
    tap_ir(IR_BIST_CTRL);
    bist_request_sent = 1'b1;
    bist_request_runs = runs;
    tap_dr(1, 64'h1, ignored);
    if (bist_request_sent) begin
      fail("bench: the BIST_CTRL scan did not fall in Update-DR");
    end
  endtask

  // start a run and stop tck for 20 us right after Update-DR, then expect done at the first poll
  task automatic bist_paused_start();
    logic [48:0] status;
    int cycles;
    tap_stop_after_update = 1'b1;
    bist_start(1'b1);
    bist_wait_done(1, status, cycles);
    if (status !== expected_status()) begin
      fail($sformatf("BIST_STATUS %h after tck resumed, expected %h", status, expected_status()));
    end
  endtask

  // wait for mc_ready to come back after an idle BIST run and return the low spell
  task automatic bist_spell(output int length);
    int limit;
    limit = cycle + 30000;
    while (bist_timing && cycle < limit) begin
      @(negedge clk);
    end
    if (bist_timing || bist_low_start < 0) begin
      fail("mc_ready did not drop and come back around the March test");
    end
    length = bist_low_end - bist_low_start;
  endtask

  task automatic bist_status(output logic [48:0] status);
    logic [63:0] value;
    tap_ir(IR_BIST_STATUS);
    tap_dr(49, 64'h0, value);
    status = value[48:0];
  endtask

  // poll the status until done, timing the run from Update-DR to the Capture-DR that saw it
  task automatic bist_wait_done(input int limit, output logic [48:0] status, output int cycles);
    logic [63:0] value;
    tap_ir(IR_BIST_STATUS);
    for (int poll = 0; poll < limit; poll++) begin
      tap_dr(49, 64'h0, value);
      if (value[0]) begin
        status = value[48:0];
        cycles = tap_capture_cycle - bist_update_cycle;
        bist_armed = 1'b0;
        strict_after_accept = 1'b1;
        return;
      end
      if (value[48:1] != '0) begin
        fail($sformatf("BIST_STATUS %h shows fail bits before done", value[48:0]));
      end
    end
    fail("BIST never reports done");
  endtask

  function automatic logic [48:0] expected_status();
    logic [48:0] status;
    status = 49'd1;
    if (expect_fail > 0) begin
      status[expect_fail] = 1'b1;
    end
    return status;
  endfunction

  // IR and DR scans through Pause and Exit2, and scans with an empty Shift
  task automatic tap_pause_scans();
    logic ignored;
    logic [3:0] captured;
    logic [63:0] pattern;
    logic [63:0] value;
    if (tap_state != RUN_TEST_IDLE) begin
      fail("bench: pause scans outside Run-Test/Idle");
    end

    // load IDCODE with a pause after two bits
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b0, IR_IDCODE[0], captured[0]);
    tap_step(1'b1, IR_IDCODE[1], captured[1]);
    repeat (4) tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b0, IR_IDCODE[2], captured[2]);
    tap_step(1'b1, IR_IDCODE[3], captured[3]);
    tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    if (captured !== 4'b0101) begin
      fail($sformatf("Capture-IR shifted out %b across Pause-IR, expected 0101", captured));
    end

    // Shift 64 bits through the 32-bit IDCODE register with two pauses. The IDCODE
    // comes out first and then the first half of the pattern.
    pattern = 64'h3c96_e1a5_c3a5_96e1;
    value = '0;
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    for (int i = 0; i < 64; i++) begin
      tap_step(i == 12 || i == 40 || i == 63, pattern[i], value[i]);
      if (i == 12 || i == 40) begin
        repeat (5) tap_step(1'b0, 1'b0, ignored);
        tap_step(1'b1, 1'b0, ignored);
        tap_step(1'b0, 1'b0, ignored);
      end
    end
    tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    if (value !== {pattern[31:0], IDCODE_VALUE}) begin
      fail($sformatf("paused IDCODE scan shifted out %h, expected %h", value, {pattern[31:0], IDCODE_VALUE}));
    end

    // end Capture-DR in Exit1-DR, which updates BIST_CTRL with its captured 0 and must not start a run
    tap_ir(IR_BIST_CTRL);
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);

    // end Capture-IR in Exit1-IR, which loads the captured 0101 (BIST_STATUS)
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    if (tap_state != RUN_TEST_IDLE) begin
      fail("bench: pause scans did not end in Run-Test/Idle");
    end

    // check that no start has cleared the status
    tap_dr(49, 64'h0, value);
    if (value[48:0] !== expected_status()) begin
      fail($sformatf("BIST_STATUS %h after an empty BIST_CTRL scan, expected %h", value[48:0], expected_status()));
    end
  endtask

  // reset helpers
  // wait until no result is due close to the next few edges
  task automatic wait_reset_window();
    while (expect_queue.size() > 0 && int'(expect_queue[0].due) <= cycle + 12) begin
      @(negedge clk);
    end
  endtask

  // The clk side fetches the ring's committed set after rst_n.
  task automatic rst_released();
    rst_n = 1'b1;
    staged_id = committed_id;
    staged_alt_id = -1;
    commit_inflight = 1'b0;
    pending_state = 2;
  endtask

  task automatic rst_pulse(input int length);
    wait_reset_window();
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_released();
  endtask

  // Present a first beat during rst_n, so that it is offered in the first cycle after release.
  task automatic rst_pulse_with_cu(input int length, input int r);
    int saved_gap;
    wait_reset_window();
    rst_n = 1'b0;
    flush_beats();
    repeat (3) @(negedge clk);
    saved_gap = gap_max;
    gap_max = 0;
    queue_record(r, 0, 1);
    repeat (length - 4) @(negedge clk);
    if (!presenting || !current_beat.first) begin
      fail("bench: first beat not presented during rst_n");
    end
    rst_released();
    gap_max = saved_gap;
    queue_record(r, 1, record_beats[r]);
  endtask

  task automatic tck_stop();
    tck_run = 1'b0;
    wait (tck_parked);
  endtask

  // restart tck with tms low, so that its first edge takes the TAP to Run-Test/Idle
  task automatic tck_resume();
    tms = 1'b0;
    tck_run = 1'b1;
    @(posedge tck);
    tap_state = tap_next(tap_state, 1'b0);
    tap_skip_check = 1'b1;
  endtask

  // record runner
  // Commit each CU's pair list after the previous CU's job has started, so that
  // the previous CU keeps its set and this CU picks up its own.
  task automatic run_records(input int first, input int last, input logic always_commit, input logic random_commits);
    int base;
    int previous_set;
    base = finals_accepted;
    for (int r = first; r <= last; r++) begin
      record_config_cycle[r] = -1;
    end
    fork
      begin
        for (int r = first; r <= last; r++) begin
          queue_record(r, 0, record_beats[r]);
        end
      end
      begin
        previous_set = staged_id;
        for (int r = first; r <= last; r++) begin
          if (r > first) begin
            wait_finals(base + r - first);
          end
          if (random_commits) begin
            wait_cycles(int'($urandom_range(300)));
            if ($urandom_range(2) == 0) begin
              commit_set(one_pair(int'($urandom_range(4)), int'($urandom_range(4))));
            end
          end
          if (always_commit || random_commits || record_set[r] != staged_id || commit_inflight) begin
            commit_set(set_table[record_set[r]]);
            record_config_cycle[r] = config_ready_cycle;
          end else begin
            record_config_cycle[r] = -100;
          end
        end
      end
    join
    wait_results();
  endtask

  // power-up
  task automatic power_up();
    shadow_set = reset_set();
    committed_id = add_set(reset_set());
    staged_id = committed_id;
    pending_state = 2;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    trst_n = 1'b0;
    wait_cycles(16);
    #30;
    trst_n = 1'b1;
    tap_state = TEST_LOGIC_RESET;
    @(negedge ring_clk);
    @(negedge ring_clk);
    @(negedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);
    tap_checks_on = 1'b1;
    strict_after_accept = 1'b1;
    phase("resets released");
  endtask

  // tests
  task automatic test_stream(input string set_name, input logic always_commit, input logic random_commits);
    phase($sformatf("streaming %0d CUs", record_total));
    run_records(0, record_total - 1, always_commit, random_commits);
    phase($sformatf("%0d results checked", results_checked));
  endtask

  task automatic test_workload();
    idle_noise = 1'b0;
    gap_max = 0;
    for (int r = 0; r < record_total; r++) begin
      if (record_size[r] != 4'b1010 || set_table[record_set[r]].count != 5'd20) begin
        fail($sformatf("workload record %0d is not a 32x32 CU with N = 20", r));
      end
    end
    phase($sformatf("streaming %0d CUs of 32x32 at N = 20", record_total));
    run_records(0, record_total - 1, 1'b1, 1'b0);
    phase($sformatf("%0d results checked", results_checked));
    $display("FIGURE pair_cycles %0d", worst_pair_cycles);
  endtask

  // malformed beat streams, each followed by good CUs
  task automatic test_malformed();
    int small_cu;
    int large_cu;
    int other_cu;
    int errors_before;
    int dropped_before;
    logic [4:0] set_count;
    pair_set_t new_set;
    beat_t beat;
    small_cu = find_record(4'b0000, 0);
    large_cu = find_record(4'b0101, 0);
    other_cu = find_record(4'b0110, 0);
    if (small_cu < 0 || large_cu < 0 || other_cu < 0) begin
      fail("shapes.vec lacks 8x8, 16x16 or 32x16 CUs");
    end
    gap_percent = 20;
    gap_max = 3;
    commit_set(set_table[record_set[large_cu]]);
    for (int r = 0; r < record_total; r++) begin
      record_config_cycle[r] = -100;
    end

    phase("early first beat while a search runs (cause 0)");
    errors_before = errors_started;
    queue_record(large_cu, 0, record_beats[large_cu]);
    queue_record(other_cu, 0, 20);
    queue_record(small_cu, 0, record_beats[small_cu]);
    wait_results();
    if (errors_started != errors_before + 1) begin
      fail("the early first beat did not give one error result");
    end

    phase("size change and tag change in a CU (cause 1)");
    errors_before = errors_started;
    dropped_before = beats_dropped;
    queue_record(small_cu, 0, 10);
    beat = make_beat(1'b0, 4'b0101, record_tag[small_cu], record_beat(small_cu, 10));
    beat_queue.push_back(beat);
    queue_record(small_cu, 11, record_beats[small_cu]);
    queue_record(large_cu, 0, record_beats[large_cu]);
    queue_record(small_cu, 0, 5);
    beat = make_beat(1'b0, record_size[small_cu], record_tag[small_cu] ^ 8'h5a, record_beat(small_cu, 5));
    beat_queue.push_back(beat);
    queue_record(small_cu, 6, 12);
    queue_record(small_cu, 0, record_beats[small_cu]);
    wait_results();
    if (errors_started != errors_before + 2 || beats_dropped != dropped_before + record_beats[small_cu] - 11 + 6) begin
      fail("size and tag changes did not give two error results and drop the rest of their CUs");
    end

    phase("excess beat after a CU (cause 2), then more non-first beats");
    errors_before = errors_started;
    dropped_before = beats_dropped;
    queue_record(small_cu, 0, record_beats[small_cu]);
    beat = make_beat(1'b0, 4'b1001, 8'hc3, record_beat(large_cu, 7));
    beat_queue.push_back(beat);
    queue_record(large_cu, 40, 48);
    queue_record(small_cu, 0, record_beats[small_cu]);
    wait_results();
    if (errors_started != errors_before + 1 || beats_dropped != dropped_before + 8) begin
      fail("the excess beat did not give one error result and eight dropped beats");
    end

    phase("first beats with invalid size codes (cause 3)");
    errors_before = errors_started;
    beat = make_beat(1'b1, 4'b0011, 8'h11, record_beat(small_cu, 0));
    beat_queue.push_back(beat);
    queue_record(small_cu, 1, 6);
    beat = make_beat(1'b1, 4'b1100, 8'h22, record_beat(small_cu, 0));
    beat_queue.push_back(beat);
    queue_record(other_cu, 0, record_beats[other_cu]);
    beat = make_beat(1'b1, 4'b1111, 8'h33, record_beat(small_cu, 0));
    beat_queue.push_back(beat);
    queue_record(small_cu, 0, record_beats[small_cu]);
    wait_results();
    if (errors_started != errors_before + 3) begin
      fail("invalid size codes did not give three error results");
    end

    phase("early first beat and size change in place of a final beat, engine busy");
    errors_before = errors_started;
    queue_record(large_cu, 0, record_beats[large_cu]);
    queue_record(small_cu, 0, record_beats[small_cu] - 1);
    queue_record(other_cu, 0, record_beats[other_cu]);
    queue_record(small_cu, 0, record_beats[small_cu] - 1);
    beat = make_beat(1'b0, 4'b0001, record_tag[small_cu], record_beat(small_cu, record_beats[small_cu] - 1));
    beat_queue.push_back(beat);
    queue_record(small_cu, 0, record_beats[small_cu]);
    wait_results();
    if (errors_started != errors_before + 2) begin
      fail("the beats in place of final beats did not give two error results");
    end

    phase("early first beat with an invalid size of its own");
    errors_before = errors_started;
    dropped_before = beats_dropped;
    queue_record(small_cu, 0, 10);
    beat = make_beat(1'b1, 4'b0111, 8'h44, record_beat(small_cu, 0));
    beat_queue.push_back(beat);
    queue_record(small_cu, 10, record_beats[small_cu]);
    queue_record(small_cu, 0, record_beats[small_cu]);
    wait_results();
    if (errors_started != errors_before + 1 || beats_dropped != dropped_before + record_beats[small_cu] - 10) begin
      fail("the early first beat with an invalid size did not give one error result and drop the rest");
    end

    // Commit a set of another N during a search, so that the error job is the first to apply it.
    phase("error job applies a staged set");
    errors_before = errors_started;
    queue_record(large_cu, 0, record_beats[large_cu]);
    wait_finals(finals_accepted + 1);
    set_count = set_table[staged_id].count;
    new_set = one_pair(2, 4);
    if (set_count == 5'd1) begin
      new_set.count = 5'd2;
      new_set.p0[1] = 3'd1;
      new_set.p1[1] = 3'd3;
    end
    commit_set(new_set);
    if (expect_queue.size() == 0 || int'(expect_queue[0].due) < cycle + 20) begin
      fail("bench: the commit did not land during the search");
    end
    beat = make_beat(1'b0, 4'b0110, 8'h5c, record_beat(large_cu, 3));
    beat_queue.push_back(beat);
    queue_record(small_cu, 0, record_beats[small_cu]);
    wait_results();
    if (errors_started != errors_before + 1 || set_table[staged_id].count == set_count) begin
      fail("bench: the error job did not meet the new set");
    end
    if (last_match_set != staged_id) begin
      fail("bench: the CU after the error job did not use the new set");
    end

    phase("beats after rst_n before any first beat");
    dropped_before = beats_dropped;
    queue_record(large_cu, 0, 30);
    wait_beats_sent();
    rst_pulse(8);
    queue_record(large_cu, 30, 50);
    queue_record(small_cu, 0, record_beats[small_cu]);
    queue_record(other_cu, 0, record_beats[other_cu]);
    wait_results();
    if (beats_dropped != dropped_before + 20) begin
      fail("beats after rst_n were not dropped");
    end
    phase($sformatf("%0d results checked, %0d error results, %0d beats dropped", results_checked, errors_started,
                    beats_dropped));
  endtask

  // ring registers, commits and overrun
  task automatic test_ring();
    logic [15:0] value;
    logic [31:0] back;
    logic returned;
    int ticket;
    int first;
    int second;
    pair_set_t set_a;
    pair_set_t set_b;
    pair_set_t saturated;
    int sent_before;
    logic [15:0] returned_mask;
    logic [15:0] count_writes [0:10];
    logic [15:0] count_reads [0:10];
    logic [15:0] pair_writes [0:4];
    logic [15:0] pair_reads [0:4];

    gap_percent = 15;
    gap_max = 4;
    ring_noise = 1'b1;
    first = find_record(4'b0101, 0);
    second = find_record(4'b0101, 1);
    if (first < 0 || second < 0) begin
      fail("shapes.vec lacks two 16x16 CUs");
    end

    phase("reset values");
    wait_pending_clear();
    ring_read(RING_ID, value);
    ring_read(RING_CTRL, value);
    ring_read(RING_COUNT, value);
    for (int j = 0; j < 20; j++) begin
      ring_read(RING_PAIR + 8'(j), value);
    end

    phase("unused addresses and the read-only ID");
    ring_write(8'h03, 16'hffff);
    ring_write(8'h24, 16'h1234);
    ring_write(8'hff, 16'h00ff);
    ring_write(RING_ID, 16'h0000);
    ring_read(8'h03, value);
    ring_read(8'h0f, value);
    ring_read(8'h24, value);
    ring_read(8'h80, value);
    ring_read(8'hff, value);
    ring_read(RING_ID, value);
    ring_read(RING_COUNT, value);
    ring_read(RING_PAIR + 8'd3, value);

    phase("PAIR_COUNT clamping and pair index saturation");
    count_writes = '{16'd0, 16'd1, 16'd20, 16'd21, 16'd31, 16'd32, 16'd33, 16'h0101, 16'h8000, 16'hffff, 16'd13};
    count_reads = '{16'd1, 16'd1, 16'd20, 16'd20, 16'd20, 16'd20, 16'd20, 16'd20, 16'd20, 16'd20, 16'd13};
    for (int i = 0; i < 11; i++) begin
      ring_write(RING_COUNT, count_writes[i]);
      ring_read(RING_COUNT, value);
      if (value != count_reads[i]) begin
        fail($sformatf("PAIR_COUNT written %0d reads %0d", count_writes[i], value));
      end
    end
    pair_writes = '{16'h0077, 16'h0065, 16'h0043, 16'h0034, 16'h0056};
    pair_reads = '{16'h0044, 16'h0044, 16'h0043, 16'h0034, 16'h0044};
    for (int i = 0; i < 5; i++) begin
      ring_write(RING_PAIR + 8'd19, pair_writes[i]);
      ring_read(RING_PAIR + 8'd19, value);
      if (value != pair_reads[i]) begin
        fail($sformatf("PAIR_19 written %h reads %h", pair_writes[i], value));
      end
    end

    phase("hop counts and words already done");
    ring_access(ring_word(1'b1, 1'b0, 6'd1, RING_COUNT, 16'd5), back, returned);
    ring_access(ring_word(1'b0, 1'b0, 6'd63, RING_ID, 16'h0000), back, returned);
    ring_access(ring_word(1'b1, 1'b0, 6'd2, RING_PAIR, 16'h0011), back, returned);
    ring_access(ring_word(1'b1, 1'b1, 6'd0, RING_COUNT, 16'd7), back, returned);
    ring_access(ring_word(1'b0, 1'b1, 6'd0, RING_ID, 16'hbeef), back, returned);
    ring_access(ring_word(1'b1, 1'b1, 6'd0, RING_CTRL, 16'h0001), back, returned);
    ring_access(ring_word(1'b1, 1'b0, 6'd5, RING_CTRL, 16'h0001), back, returned);
    ring_read(RING_COUNT, value);
    ring_read(RING_PAIR, value);
    ring_read(RING_CTRL, value);

    // Words on consecutive cycles across the release, of which the first three after it may be lost.
    phase("word train across a ring_rst_n pulse");
    sent_before = words_sent;
    for (int i = 0; i < 16; i++) begin
      ring_post(ring_word(1'b0, 1'b0, 6'd0, RING_ID, 16'h0000), ticket);
    end
    wait_word_on_wire(sent_before + 3);
    ring_reset_pulse(4);
    ring_wait(ticket);
    returned_mask = '0;
    for (int i = 0; i < 16; i++) begin
      returned_mask[i] = ring_back_valid[(ticket - 15 + i) % 64];
    end
    phase($sformatf("words returned around the reset, first word in bit 0: %b", returned_mask));
    ring_read(RING_COUNT, value);
    ring_read(RING_CTRL, value);

    phase("saturated indices and a clamped count in use");
    saturated = '0;
    saturated.count = 5'd1;
    saturated.p0[0] = 3'd7;
    saturated.p1[0] = 3'd5;
    wait_pending_clear();
    post_commit(saturated, 16'd0, ticket);
    ring_wait(ticket);
    wait_pending_clear();
    record_config_cycle[first] = config_ready_cycle;
    queue_record(first, 0, record_beats[first]);
    wait_results();
    if (last_match_set != add_set(one_pair(4, 4))) begin
      fail("bench: the saturated set was not the one checked");
    end

    phase("commit during a CU: the CU keeps its set, the next CU takes the new one");
    commit_set(set_table[record_set[first]]);
    record_config_cycle[first] = config_ready_cycle;
    queue_record(first, 0, record_beats[first]);
    queue_record(second, 0, record_beats[second] - 1);
    wait_finals(finals_accepted + 1);
    set_a = set_table[record_set[second]];
    if (same_set(set_a, set_table[record_set[first]])) begin
      set_a = one_pair(1, 3);
    end
    commit_set(set_a);
    if (expect_queue.size() == 0) begin
      fail("bench: the commit did not land during the search");
    end
    record_config_cycle[second] = config_ready_cycle;
    queue_record(second, record_beats[second] - 1, record_beats[second]);
    wait_results();
    if (last_match_set != add_set(set_a)) begin
      fail("bench: the new set was not the one checked");
    end

    phase("second commit while pending is ignored and sets overrun");
    set_b = one_pair(3, 1);
    wait_pending_clear();
    post_commit(set_b, 16'(set_b.count), ticket);
    ring_post(ring_word(1'b1, 1'b0, 6'd0, RING_PAIR, 16'h0002), ticket);
    ring_post(ring_word(1'b1, 1'b0, 6'd0, RING_CTRL, 16'h0001), ticket);
    ring_wait(ticket);
    if (!overrun_model) begin
      fail("bench: the second commit did not meet a pending commit");
    end
    wait_pending_clear();
    ring_read(RING_CTRL, value);
    if (value != 16'h0002) begin
      fail($sformatf("CTRL reads %h after an overrun, expected 0002", value));
    end
    ring_write(RING_CTRL, 16'h0002);
    ring_read(RING_CTRL, value);
    record_config_cycle[first] = config_ready_cycle;
    queue_record(first, 0, record_beats[first]);
    wait_results();
    if (last_match_set != add_set(set_b)) begin
      fail("bench: the first of two commits was not the one checked");
    end
    commit_set(shadow_set);
    record_config_cycle[first] = config_ready_cycle;
    queue_record(first, 0, record_beats[first]);
    wait_results();
    if (last_match_set != add_set(one_pair(2, 0))) begin
      fail("bench: the changed shadow set was not the one checked");
    end

    phase("rst_n alone after an acknowledged commit");
    commit_set(set_table[record_set[second]]);
    record_config_cycle[second] = -100;
    rst_pulse_with_cu(8, second);
    wait_results();
    if (last_match_set != record_set[second]) begin
      fail("bench: the resent set was not the one checked");
    end
    phase($sformatf("%0d results checked", results_checked));
  endtask

  // measure the ring-to-clk handshake in CTRL polls of two ring_clk cycles
  task automatic measure_handshake(input pair_set_t set, output int length);
    int ticket;
    logic [15:0] value;
    wait_pending_clear();
    post_commit(set, 16'(set.count), ticket);
    ring_wait(ticket);
    length = 0;
    for (int poll = 0; poll < 400; poll++) begin
      ring_read(RING_CTRL, value);
      length = length + 1;
      if (!value[0]) begin
        return;
      end
    end
    fail("CTRL pending never clears");
  endtask

  // wait for the negedge at which the ring engine presents word number count
  task automatic wait_word_on_wire(input int count);
    while (words_sent <= count) begin
      #0.1;
    end
  endtask

  // resets alone, together, at minimum length and across the commit handshake
  task automatic test_resets();
    int small_cu;
    int large_cu;
    int length;
    int ticket;
    int old_count;
    int new_count;
    int sent_before;
    logic [15:0] value;
    logic [31:0] back;
    logic returned;
    logic ignored;
    pair_set_t set_a;
    pair_set_t set_b;
    pair_set_t target;
    int reset_cycle;
    int ring_release_cycle;
    int ready_cycle;

    small_cu = find_record(4'b0000, 0);
    large_cu = find_record(4'b0101, 0);
    if (small_cu < 0 || large_cu < 0) begin
      fail("shapes.vec lacks 8x8 or 16x16 CUs");
    end
    gap_percent = 20;
    gap_max = 3;
    for (int r = 0; r < record_total; r++) begin
      record_config_cycle[r] = -100;
    end
    commit_set(set_table[record_set[large_cu]]);

    // Random register start values are covered by gate-level simulation, which starts from
    // random values. Here the start states come from resets dropped into live traffic and handshakes.
    phase("rst_n alone in mid-traffic, source resumes mid-stream");
    queue_record(large_cu, 0, record_beats[large_cu]);
    queue_record(small_cu, 0, 12);
    wait_finals(finals_accepted + 1);
    while (cu_count < 6 || writer_state != IN_CU) begin
      @(negedge clk);
    end
    rst_pulse(8);
    queue_record(small_cu, 12, record_beats[small_cu]);
    queue_record(small_cu, 0, record_beats[small_cu]);
    wait_results();

    phase("first beat offered in the first cycle after rst_n");
    rst_pulse_with_cu(8, large_cu);
    wait_results();

    phase("ring_rst_n alone in mid-traffic, words sent during it are ignored");
    queue_record(large_cu, 0, record_beats[large_cu]);
    queue_record(small_cu, 0, record_beats[small_cu]);
    wait_finals(finals_accepted + 1);
    fork
      ring_reset_pulse(4);
      begin
        @(negedge ring_clk);
        @(negedge ring_clk);
        ring_access(ring_word(1'b1, 1'b0, 6'd0, RING_COUNT, 16'd9), back, returned);
      end
    join
    ring_access(ring_word(1'b0, 1'b0, 6'd0, RING_ID, 16'h0000), back, returned);
    ring_read(RING_ID, value);
    ring_read(RING_CTRL, value);
    ring_read(RING_COUNT, value);
    ring_read(RING_PAIR + 8'd7, value);
    wait_results();
    queue_record(large_cu, 0, record_beats[large_cu]);
    wait_results();

    phase("trst_n alone in mid-traffic and mid-scan");
    queue_record(large_cu, 0, record_beats[large_cu]);
    queue_record(small_cu, 0, record_beats[small_cu]);
    tap_idle();
    tap_ir(IR_BYPASS);
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    repeat (12) tap_step(1'b0, 1'b1, ignored);
    #4;
    trst_pulse(10.0);
    tap_idle();
    read_idcode_after_reset();
    wait_results();

    phase("all resets together at minimum length");
    queue_record(small_cu, 0, 10);
    wait_beats_sent();
    wait_reset_window();
    fork
      begin
        rst_n = 1'b0;
        repeat (8) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        ring_rst_n = 1'b0;
        ring_model_reset();
        repeat (4) @(negedge ring_clk);
        ring_rst_n = 1'b1;
        ring_access(ring_word(1'b0, 1'b0, 6'd0, RING_ID, 16'h0000), back, returned);
      end
      begin
        trst_pulse(10.0);
        tap_idle();
        read_idcode_after_reset();
      end
    join
    staged_id = add_set(reset_set());
    staged_alt_id = -1;
    commit_inflight = 1'b0;
    pending_state = 2;
    queue_record(small_cu, 0, record_beats[small_cu]);
    wait_results();
    if (last_match_set != add_set(reset_set())) begin
      fail("bench: the reset set was not the one checked");
    end

    // sets for the sweeps, equal in count so that either outcome has the same latency
    set_a = one_pair(0, 1);
    set_b = one_pair(3, 2);
    measure_handshake(set_a, length);
    phase($sformatf("commit handshake takes %0d CTRL polls", length));

    phase("rst_n in each clk cycle of a commit handshake");
    for (int offset = 0; offset <= 12 * length + 12; offset++) begin
      target = same_set(set_table[staged_id], set_a) ? set_b : set_a;
      wait_pending_clear();
      sent_before = words_sent;
      post_commit(target, 16'(target.count), ticket);
      wait_word_on_wire(sent_before + 2);
      @(posedge ring_clk);
      repeat (offset) @(negedge clk);
      rst_pulse_with_cu(8, small_cu);
      ring_wait(ticket);
      wait_results();
      if (last_match_set != add_set(target)) begin
        fail($sformatf("after rst_n at handshake cycle %0d the CU did not use the committed set", offset));
      end
    end

    // The sweep starts at the first word of the commit, two ring_clk cycles before CTRL.
    phase("ring_rst_n in each ring_clk cycle of a commit handshake");
    old_count = 0;
    new_count = 0;
    for (int offset = 0; offset <= 2 * length + 5; offset++) begin
      target = same_set(set_table[staged_id], set_a) ? set_b : set_a;
      wait_pending_clear();
      sent_before = words_sent;
      post_commit(target, 16'(target.count), ticket);
      wait_word_on_wire(sent_before);
      repeat (offset) @(negedge ring_clk);
      ring_rst_n = 1'b0;
      repeat (4) @(negedge ring_clk);
      ring_rst_n = 1'b1;
      ring_wait(ticket);
      ring_model_reset();
      // The commit may or may not have reached the clk side before the reset cancelled it.
      staged_alt_id = add_set(target);
      ring_access(ring_word(1'b0, 1'b0, 6'd0, RING_ID, 16'h0000), back, returned);
      wait_cycles(120);
      queue_record(small_cu, 0, record_beats[small_cu]);
      wait_results();
      staged_id = last_match_set;
      staged_alt_id = -1;
      if (last_match_set == add_set(target)) begin
        new_count++;
      end else begin
        old_count++;
        if (offset > 2 * length + 4) begin
          fail($sformatf("ring_rst_n after the handshake (cycle %0d) lost the commit", offset));
        end
      end
    end
    phase($sformatf("ring_rst_n sweep: %0d points kept the old set, %0d took the new one", old_count, new_count));

    // The node raises its request at the second ring_clk edge after the one that samples the commit word.
    // Both resets start in the first clk cycle after that, before the clk side can capture the request, so
    // rst_n ends while the request is still high and the ring reset has not yet cleared it.
    phase("rst_n and ring_rst_n together at minimum length while a commit request is high");
    target = same_set(set_table[staged_id], set_a) ? set_b : set_a;
    commit_set(target);
    queue_record(small_cu, 0, record_beats[small_cu]);
    wait_results();
    if (last_match_set != add_set(target)) begin
      fail("bench: the first commit was not the one checked");
    end

    // start the second commit
    target = same_set(target, set_a) ? set_b : set_a;
    wait_pending_clear();
    sent_before = words_sent;
    post_commit(target, 16'(target.count), ticket);
    wait_word_on_wire(sent_before + int'(target.count) + 1);
    @(posedge ring_clk);
    @(posedge ring_clk);
    @(negedge clk);

    // assert both resets
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_model_reset();
    reset_cycle = cycle;
    ring_release_cycle = -1;
    fork
      begin
        repeat (8) @(negedge clk);
        rst_released();
      end
      // hold ring_rst_n for four ring_clk periods
      begin
        #20.0;
        ring_rst_n = 1'b1;
        ring_release_cycle = cycle;
      end

      // The clk side takes no request until two cycles after ring_rst_n is released and needs three
      // more to capture one, so mc_ready must stay low for five cycles after the release.
      begin
        repeat (3) @(negedge clk);
        queue_record(small_cu, 0, record_beats[small_cu]);
        while (ring_release_cycle < 0 || cycle < ring_release_cycle + 5) begin
          @(negedge clk);
          if (mc_ready !== 1'b0) begin
            fail_soon($sformatf("mc_ready high %0d cycles after both resets fell, %s", cycle - reset_cycle,
                                ring_release_cycle < 0 ? "with ring_rst_n still asserted" :
                                $sformatf("%0d cycles after ring_rst_n was released", cycle - ring_release_cycle)));
          end
        end
      end
    join

    // Stop here after a failure above, so that the port log runs to its end before the bench fails.
    while (failure != "") begin
      @(negedge clk);
    end

    // check the first CU against the reset set
    while (mc_ready !== 1'b1) begin
      @(negedge clk);
    end
    ready_cycle = cycle;
    wait_results();
    if (last_match_set != add_set(reset_set())) begin
      fail("bench: the reset set was not the one checked after both resets during a commit");
    end
    phase($sformatf("mc_ready rose %0d cycles after both resets fell and %0d after ring_rst_n was released",
                    ready_cycle - reset_cycle, ready_cycle - ring_release_cycle));

    // Without the bypass the writer would hold mc_ready for two more edges, behind the synchronizer.
    phase("rst_n with test_mode high acts at the next clk edge");
    wait_reset_window();
    @(negedge clk);
    test_mode = 1'b1;
    @(negedge clk);
    if (mc_ready !== 1'b1) begin
      fail("mc_ready low before rst_n with test_mode high");
    end
    rst_n = 1'b0;
    @(negedge clk);
    if (mc_ready !== 1'b0) begin
      fail("mc_ready still high one clk edge after rst_n with test_mode high");
    end

    // drop test_mode while rst_n is low, so that the release goes through the synchronizer
    repeat (7) @(negedge clk);
    test_mode = 1'b0;
    @(negedge clk);
    rst_released();
    queue_record(small_cu, 0, record_beats[small_cu]);
    wait_results();
    phase($sformatf("%0d results checked", results_checked));
  endtask

  // BIST through the TAP
  task automatic test_bist();
    logic [48:0] status;
    logic [63:0] value;
    int cycles;
    int half;
    int large_cu;
    int small_cu;
    int wait_limit;
    int run_length;
    int length;
    int first_start;

    large_cu = find_record(4'b0101, 0);
    small_cu = find_record(4'b0000, 0);
    if (large_cu < 0 || small_cu < 0) begin
      fail("shapes.vec lacks 8x8 or 16x16 CUs");
    end
    for (int r = 0; r < record_total; r++) begin
      record_config_cycle[r] = -100;
    end
    gap_percent = 20;
    gap_max = 3;

    phase("IDCODE, BYPASS and the first March test");
    tap_idle();
    read_idcode_after_reset();
    tap_ir(IR_BYPASS);
    tap_dr(8, 64'hb2, value);
    if (value[7:0] !== 8'h64) begin
      fail($sformatf("BYPASS shifted out %h, expected 64", value[7:0]));
    end
    tap_ir(4'b0010);
    tap_dr(8, 64'h5a, value);
    if (value[7:0] !== 8'hb4) begin
      fail($sformatf("unused instruction shifted out %h, expected b4", value[7:0]));
    end
    tap_ir(IR_IDCODE);
    tap_dr(32, 64'h0, value);
    if (value[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE %h, expected %h", value[31:0], IDCODE_VALUE));
    end
    wait_pending_clear();
    bist_start(1'b1);
    bist_wait_done(40, status, cycles);
    if (status !== expected_status()) begin
      fail($sformatf("BIST_STATUS %h, expected %h", status, expected_status()));
    end
    bist_spell(run_length);
    phase($sformatf("mc_ready low for %0d cycles around the March test", run_length));
    if (run_length >= 20002) begin
      fail($sformatf("March test with mc_ready low for %0d cycles, limit 20000 plus two", run_length));
    end
    $display("FIGURE bist_cycles %0d", cycles);
    wait_limit = cycles + 4000;

    phase("Pause-IR and Pause-DR scans, empty BIST_CTRL and IR scans");
    tap_pause_scans();

    phase("rst_n alone after done");
    rst_pulse(8);
    bist_status(status);
    if (status !== expected_status()) begin
      fail($sformatf("BIST_STATUS %h after rst_n, expected %h", status, expected_status()));
    end
    queue_record(small_cu, 0, record_beats[small_cu]);
    wait_results();

    // The mc_ready checks stay on, so a run started by trst_n shows as mc_ready low.
    phase("trst_n pulsed while tck is stopped, traffic running");
    for (int repeat_index = 0; repeat_index < 3; repeat_index++) begin
      queue_record(large_cu, 0, record_beats[large_cu]);
      queue_record(small_cu, 0, record_beats[small_cu]);
    end
    wait_cycles(50);
    tck_stop();
    #100;
    trst_pulse(10.0);
    #100;
    tck_resume();
    read_idcode_after_reset();
    bist_status(status);
    if (status !== 49'd0) begin
      fail($sformatf("BIST_STATUS %h after trst_n, expected 0", status));
    end
    wait_results();
    first_start = cycle;
    while (cycle < first_start + run_length + 2000) begin
      @(negedge clk);
    end
    bist_status(status);
    if (status !== 49'd0) begin
      fail($sformatf("BIST_STATUS %h a run length after trst_n, expected 0", status));
    end

    phase("start held back while tck stays high in Update-DR");
    for (int repeat_index = 0; repeat_index < 2; repeat_index++) begin
      queue_record(large_cu, 0, record_beats[large_cu]);
      queue_record(small_cu, 0, record_beats[small_cu]);
    end
    tap_hold_update_ns = 3000.0;
    bist_start(1'b1);
    tap_hold_update_ns = 0.0;
    bist_wait_done(40, status, cycles);
    if (status !== expected_status()) begin
      fail($sformatf("BIST_STATUS %h, expected %h", status, expected_status()));
    end
    wait_results();

    phase("BIST start while a CU is half sent and another is searched");
    half = record_beats[large_cu] / 2;
    queue_record(small_cu, 0, record_beats[small_cu]);
    queue_record(large_cu, 0, half);
    wait_beats_sent();
    bist_start(1'b1);
    queue_record(large_cu, half, record_beats[large_cu]);
    queue_record(small_cu, 0, record_beats[small_cu]);
    bist_wait_done(40, status, cycles);
    if (status !== expected_status()) begin
      fail($sformatf("BIST_STATUS %h, expected %h", status, expected_status()));
    end
    wait_results();

    phase("second start during a run, reported after both runs");
    bist_start(1'b1);
    first_start = bist_update_cycle;
    wait_cycles(1000);
    bist_start(1'b1);
    bist_wait_done(60, status, cycles);
    if (status !== expected_status()) begin
      fail($sformatf("BIST_STATUS %h, expected %h", status, expected_status()));
    end
    if (tap_capture_cycle < first_start + 2 * (run_length - 10)) begin
      fail($sformatf("done seen %0d cycles after the first of two starts, before two runs of %0d cycles",
                     tap_capture_cycle - first_start, run_length));
    end
    phase($sformatf("done seen %0d cycles after the first start", tap_capture_cycle - first_start));
    queue_record(small_cu, 0, record_beats[small_cu]);
    wait_results();

    phase("trst_n during a run: the run ends, the status stays 0");
    bist_start(1'b1);
    first_start = bist_update_cycle;
    wait_cycles(1000);
    trst_pulse(10.0);
    tap_idle();
    read_idcode_after_reset();
    tap_ir(IR_BIST_STATUS);
    while (cycle < first_start + run_length + 3000) begin
      tap_dr(49, 64'h0, value);
      if (value[48:0] != '0) begin
        fail($sformatf("BIST_STATUS %h after trst_n during a run, expected 0", value[48:0]));
      end
    end
    bist_spell(length);
    if (length < run_length - 10) begin
      fail($sformatf("mc_ready low for %0d cycles, the run cut short by trst_n", length));
    end
    bist_armed = 1'b0;
    strict_after_accept = 1'b1;
    queue_record(small_cu, 0, record_beats[small_cu]);
    wait_results();

    phase("new run with tck stopped for 20 us after its Update-DR");
    bist_paused_start();
    queue_record(small_cu, 0, record_beats[small_cu]);
    wait_results();

    phase("rst_n alone during BIST");
    bist_start(1'b1);
    wait_cycles(1500);
    rst_pulse(8);
    queue_record(small_cu, 0, record_beats[small_cu]);
    tap_ir(IR_BIST_STATUS);
    while (cycle < bist_update_cycle + wait_limit) begin
      tap_dr(49, 64'h0, value);
      if (value[48:0] != '0) begin
        fail($sformatf("BIST_STATUS %h after a run aborted by rst_n", value[48:0]));
      end
    end
    wait_results();

    phase("start after a run aborted by rst_n, tck stopped for 20 us after its Update-DR");
    bist_paused_start();
    queue_record(small_cu, 0, record_beats[small_cu]);
    wait_results();

    phase("start while rst_n is asserted is ignored");
    tap_ir(IR_BIST_CTRL);
    wait_reset_window();
    rst_n = 1'b0;
    bist_request_sent = 1'b1;
    bist_request_runs = 1'b0;
    tap_dr(1, 64'h1, value);
    wait_cycles(20);
    rst_released();
    phase($sformatf("start fell in Update-DR at cycle %0d, rst_n released at cycle %0d", bist_update_cycle, cycle));
    queue_record(small_cu, 0, record_beats[small_cu]);
    queue_record(large_cu, 0, record_beats[large_cu]);
    tap_ir(IR_BIST_STATUS);
    while (cycle < bist_update_cycle + wait_limit) begin
      tap_dr(49, 64'h0, value);
      if (value[48:0] != '0) begin
        fail($sformatf("BIST_STATUS %h after a start during rst_n", value[48:0]));
      end
    end
    wait_results();

    phase($sformatf("%0d results checked", results_checked));
  endtask

  // BIST with a fault in a macro model
  task automatic test_bist_fault();
    logic [48:0] status;
    int cycles;
    if (expect_fail < 1 || expect_fail > 48) begin
      fail("+expect_fail must name a status bit from 1 to 48");
    end
    phase($sformatf("March test, expecting fail bit %0d alone", expect_fail));
    tap_idle();
    read_idcode_after_reset();
    wait_pending_clear();
    bist_start(1'b1);
    bist_wait_done(40, status, cycles);
    if (status !== expected_status()) begin
      fail($sformatf("BIST_STATUS %h, expected %h", status, expected_status()));
    end
    phase("rst_n alone, then the status again");
    rst_pulse(8);
    wait_cycles(200);
    bist_status(status);
    if (status !== expected_status()) begin
      fail($sformatf("BIST_STATUS %h after rst_n, expected %h", status, expected_status()));
    end
  endtask

  // main
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("expect_fail=%d", expect_fail));
    model_check = $test$plusargs("model_check");
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    case (test_name)
      "workload": watchdog_cycles = 120000;
      "resets": watchdog_cycles = 400000;
      "bist", "bist_fault", "bist_mask": watchdog_cycles = 300000;
      default: watchdog_cycles = 200000;
    endcase
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    void'($value$plusargs("fail_tail=%d", failure_tail));
    phase($sformatf("test %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period));
    case (test_name)
      "workload", "directed", "random": load_vectors(test_name);
      "bist_fault", "bist_mask": ;
      default: load_vectors("shapes");
    endcase

    power_up();
    case (test_name)
      "workload": test_workload();
      "shapes": begin
        gap_percent = 25;
        gap_max = 3;
        idle_noise = 1'b1;
        test_stream("shapes", 1'b0, 1'b0);
      end
      "directed": begin
        gap_percent = 25;
        gap_max = 3;
        idle_noise = 1'b1;
        test_stream("directed", 1'b0, 1'b0);
      end
      "random": begin
        gap_percent = 40;
        gap_max = 8;
        idle_noise = 1'b1;
        test_stream("random", 1'b0, 1'b1);
      end
      "resets": begin
        idle_noise = 1'b1;
        test_resets();
      end
      "ring": begin
        idle_noise = 1'b1;
        test_ring();
      end
      "bist": begin
        idle_noise = 1'b1;
        test_bist();
      end
      "bist_fault", "bist_mask": test_bist_fault();
      "malformed": begin
        idle_noise = 1'b1;
        test_malformed();
      end
      default: fail({"unknown test ", test_name});
    endcase

    if (expect_queue.size() != 0) begin
      fail("results still outstanding at the end");
    end
    wait_cycles(20);
    $display("%s: %0d results, %0d beats, %0d cycles", test_name, results_checked, beats_accepted, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
