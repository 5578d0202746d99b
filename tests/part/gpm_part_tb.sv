// Partition unit testbench
`timescale 1ns / 1ps

module gpm_part_tb;

  localparam int EVENTS_MAX = 4096;
  localparam int RESULTS_MAX = 256;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         bc_valid = 1'b0;
  logic         bc_kind = 1'b0;
  logic         bc_slot = 1'b0;
  logic [4:0]   bc_line = 5'd0;
  logic         bc_seg = 1'b0;
  logic         bc_last = 1'b0;
  logic [15:0]  bc_mask = 16'd0;
  logic [479:0] bc_data = '0;
  logic         seq_start = 1'b0;
  logic         seq_slot = 1'b0;
  logic [3:0]   seq_shape = 4'd0;
  logic [4:0]   seq_pair = 5'd0;
  logic         bist_start = 1'b0;

  logic [3:0]       best_valid;
  logic [3:0][19:0] best_cost;
  logic [3:0][5:0]  best_split;
  logic [3:0][1:0]  best_width;
  logic [3:0][4:0]  best_pair;
  logic [3:0]       bist_done;
  logic [3:0][7:0]  bist_fail;

  logic [575:0] events [EVENTS_MAX];
  logic [95:0]  results [RESULTS_MAX];

  real    period_ns = 0.943;
  int     edge_number = 0;
  int     errors = 0;
  string  test = "search";

  // four partitions on one broadcast, named as in the top
  gpm_part u_part0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .part_id    (2'd0),
    .bc_valid   (bc_valid),
    .bc_kind    (bc_kind),
    .bc_slot    (bc_slot),
    .bc_line    (bc_line),
    .bc_seg     (bc_seg),
    .bc_last    (bc_last),
    .bc_mask    (bc_mask),
    .bc_data    (bc_data),
    .seq_start  (seq_start),
    .seq_slot   (seq_slot),
    .seq_shape  (seq_shape),
    .seq_pair   (seq_pair),
    .best_valid (best_valid[0]),
    .best_cost  (best_cost[0]),
    .best_split (best_split[0]),
    .best_width (best_width[0]),
    .best_pair  (best_pair[0]),
    .bist_start (bist_start),
    .bist_done  (bist_done[0]),
    .bist_fail  (bist_fail[0]),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    ('0),
    .scan_out   ()
  );

  gpm_part u_part1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .part_id    (2'd1),
    .bc_valid   (bc_valid),
    .bc_kind    (bc_kind),
    .bc_slot    (bc_slot),
    .bc_line    (bc_line),
    .bc_seg     (bc_seg),
    .bc_last    (bc_last),
    .bc_mask    (bc_mask),
    .bc_data    (bc_data),
    .seq_start  (seq_start),
    .seq_slot   (seq_slot),
    .seq_shape  (seq_shape),
    .seq_pair   (seq_pair),
    .best_valid (best_valid[1]),
    .best_cost  (best_cost[1]),
    .best_split (best_split[1]),
    .best_width (best_width[1]),
    .best_pair  (best_pair[1]),
    .bist_start (bist_start),
    .bist_done  (bist_done[1]),
    .bist_fail  (bist_fail[1]),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    ('0),
    .scan_out   ()
  );

  gpm_part u_part2 (
    .clk        (clk),
    .rst_n      (rst_n),
    .part_id    (2'd2),
    .bc_valid   (bc_valid),
    .bc_kind    (bc_kind),
    .bc_slot    (bc_slot),
    .bc_line    (bc_line),
    .bc_seg     (bc_seg),
    .bc_last    (bc_last),
    .bc_mask    (bc_mask),
    .bc_data    (bc_data),
    .seq_start  (seq_start),
    .seq_slot   (seq_slot),
    .seq_shape  (seq_shape),
    .seq_pair   (seq_pair),
    .best_valid (best_valid[2]),
    .best_cost  (best_cost[2]),
    .best_split (best_split[2]),
    .best_width (best_width[2]),
    .best_pair  (best_pair[2]),
    .bist_start (bist_start),
    .bist_done  (bist_done[2]),
    .bist_fail  (bist_fail[2]),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    ('0),
    .scan_out   ()
  );

  gpm_part u_part3 (
    .clk        (clk),
    .rst_n      (rst_n),
    .part_id    (2'd3),
    .bc_valid   (bc_valid),
    .bc_kind    (bc_kind),
    .bc_slot    (bc_slot),
    .bc_line    (bc_line),
    .bc_seg     (bc_seg),
    .bc_last    (bc_last),
    .bc_mask    (bc_mask),
    .bc_data    (bc_data),
    .seq_start  (seq_start),
    .seq_slot   (seq_slot),
    .seq_shape  (seq_shape),
    .seq_pair   (seq_pair),
    .best_valid (best_valid[3]),
    .best_cost  (best_cost[3]),
    .best_split (best_split[3]),
    .best_width (best_width[3]),
    .best_pair  (best_pair[3]),
    .bist_start (bist_start),
    .bist_done  (bist_done[3]),
    .bist_fail  (bist_fail[3]),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    ('0),
    .scan_out   ()
  );

  // clock and edge count
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  always @(posedge clk) begin
    edge_number <= edge_number + 1;
  end

  // watchdog
  initial begin
    #(period_ns * 40000.0);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // drive the inputs that the edge after the next falling edge samples
  task automatic drive_event(logic [575:0] word);
    bc_data = word[479:0];
    bc_mask = word[495:480];
    bc_valid = word[496];
    bc_kind = word[497];
    bc_slot = word[498];
    bc_line = word[503:499];
    bc_seg = word[504];
    bc_last = word[505];
    seq_start = word[506];
    seq_slot = word[507];
    seq_shape = word[511:508];
    seq_pair = word[516:512];
    rst_n = !word[517];
  endtask

  task automatic idle_inputs();
    bc_valid = 1'b0;
    seq_start = 1'b0;
    bc_data = '0;
    rst_n = 1'b1;
  endtask

  // search run: replay the events and check every result edge
  task automatic run_search();
    int event_count;
    int result_count;
    int next_event;
    int checked;
    int last_edge;
    int held_edges;
    logic [3:0] holding;
    logic [3:0][32:0] held;
    event_count = 0;
    result_count = 0;
    for (int i = 0; i < EVENTS_MAX; i++) begin
      if (events[i][575:544] !== 32'hx && events[i][575:544] != 0) begin
        event_count = i + 1;
      end
    end
    for (int i = 0; i < RESULTS_MAX; i++) begin
      if (results[i][95:64] !== 32'hx && results[i][95:64] != 0) begin
        result_count = i + 1;
      end
    end
    $display("search: %0d events, %0d results", event_count, result_count);
    last_edge = int'(results[result_count - 1][95:64]) + 4;
    next_event = 0;
    checked = 0;
    held_edges = 0;
    holding = 4'h0;
    while (edge_number <= last_edge) begin
      @(negedge clk);

      // Drop the held results from the edge that samples rst_n low, because the reset clears them.
      if (!rst_n) begin
        holding = 4'h0;
      end

      // results keep their value between best_valid pulses
      for (int p = 0; p < 4; p++) begin
        if (best_valid[p] === 1'b1) begin
          holding[p] = 1'b1;
          held[p] = {best_cost[p], best_split[p], best_width[p], best_pair[p]};
        end else if (holding[p]) begin
          if ({best_cost[p], best_split[p], best_width[p], best_pair[p]} !== held[p]) begin
            $display("BENCH FAIL partition %0d edge %0d: result changed to cost %0d split %0d width %0d pair %0d without best_valid", p, edge_number, best_cost[p], best_split[p], best_width[p], best_pair[p]);
            errors++;
            holding[p] = 1'b0;
          end else begin
            held_edges++;
          end
        end
      end

      // outputs of the register loaded at edge_number
      for (int p = 0; p < 4; p++) begin
        logic found;
        found = 1'b0;
        for (int r = 0; r < result_count; r++) begin
          if (int'(results[r][95:64]) == edge_number && int'(results[r][34:33]) == p) begin
            found = 1'b1;
            if (best_valid[p] !== 1'b1) begin
              $display("BENCH FAIL partition %0d: best_valid low at edge %0d", p, edge_number);
              errors++;
            end else if (best_cost[p] !== results[r][19:0] || best_split[p] !== results[r][25:20] || best_width[p] !== results[r][27:26] || best_pair[p] !== results[r][32:28]) begin
              $display("BENCH FAIL partition %0d edge %0d: cost %0d split %0d width %0d pair %0d, expected %0d %0d %0d %0d", p, edge_number, best_cost[p], best_split[p], best_width[p], best_pair[p], results[r][19:0], results[r][25:20], results[r][27:26], results[r][32:28]);
              errors++;
            end else begin
              checked++;
            end
          end
        end
        if (!found && best_valid[p] !== 1'b0) begin
          $display("BENCH FAIL partition %0d: best_valid high at edge %0d", p, edge_number);
          errors++;
        end
      end

      // inputs for the next edge
      if (next_event < event_count && int'(events[next_event][575:544]) == edge_number + 1) begin
        if (events[next_event][506]) begin
          $display("search: visit of pair %0d shape %h starts at edge %0d", events[next_event][516:512], events[next_event][511:508], edge_number + 1);
        end
        if (events[next_event][517] && rst_n) begin
          $display("search: reset from edge %0d", edge_number + 1);
        end
        drive_event(events[next_event]);
        next_event++;
      end else begin
        idle_inputs();
      end
    end
    $display("search: %0d of %0d results matched at their exact edge", checked, result_count);
    $display("search: results held over %0d partition edges between pulses", held_edges);
    if (checked != result_count) begin
      errors++;
    end
  endtask

  // March test on all partitions
  task automatic run_bist();
    logic [31:0] expected_fail;
    int start_edge;
    int cycles;
    expected_fail = 32'd0;
    void'($value$plusargs("bist_expect=%h", expected_fail));
    if (bist_done !== 4'hf) begin
      $display("BENCH FAIL bist_done not high after reset");
      errors++;
    end
    @(negedge clk);
    bist_start = 1'b1;
    @(negedge clk);
    bist_start = 1'b0;
    start_edge = edge_number;
    $display("bist: started at edge %0d", start_edge);
    @(negedge clk);
    @(negedge clk);
    if (bist_done !== 4'h0) begin
      $display("BENCH FAIL bist_done did not fall");
      errors++;
    end
    while (bist_done !== 4'hf && edge_number < start_edge + 5000) begin
      @(negedge clk);
    end
    cycles = edge_number - start_edge;
    $display("bist: done after %0d cycles, fail %h %h %h %h", cycles, bist_fail[3], bist_fail[2], bist_fail[1], bist_fail[0]);
    if (bist_done !== 4'hf) begin
      $display("BENCH FAIL bist_done did not rise");
      errors++;
    end
    if (bist_fail !== expected_fail) begin
      $display("BENCH FAIL bist fail bits %h, expected %h", bist_fail, expected_fail);
      errors++;
    end
    $display("FIGURE bist_cycles %0d", cycles);
  endtask

  // reset, then the selected test
  initial begin
    string folder;
    folder = "/var/cache/gpm/work/part-rtl/cases";
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("cases=%s", folder));
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    if (test == "bist") begin
      repeat (4) @(negedge clk);
      run_bist();
    end else begin
      $readmemh({folder, "/events.hex"}, events);
      $readmemh({folder, "/expected.hex"}, results);
      run_search();
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
