// Ring node and configuration crossing testbench
`timescale 1ps / 1ps

module ring_tb;

  localparam int NODES = 3;
  localparam int WATCHDOG_PS = 200_000_000;

  typedef struct {
    int          count;
    logic [119:0] pairs;
  } set_t;

  logic               clk = 1'b0;
  logic               ring_clk = 1'b0;
  logic               rst_n_port = 1'b0;
  logic               ring_rst_n_port = 1'b0;
  logic               rst_n;
  logic               ring_rst_n;
  logic               ring_valid [NODES+1];
  logic [31:0]        ring_data [NODES+1];
  logic               cfg_req [NODES];
  logic [4:0]         cfg_count [NODES];
  logic [119:0]       cfg_pairs [NODES];
  logic               cfg_ack [NODES];
  logic               cfg_need [NODES];
  logic               job_start [NODES];
  logic               active_valid [NODES];
  logic [4:0]         job_count [NODES];
  logic [119:0]       job_pairs [NODES];

  int                 clk_ps = 943;
  int                 ring_ps = 5000;
  int                 errors = 0;
  int                 request_rises = 0;
  set_t               reset_set;

  // clocks with unrelated periods
  initial begin
    void'($value$plusargs("clk_ps=%d", clk_ps));
    forever begin
      #(clk_ps / 2) clk = 1'b1;
      #(clk_ps - clk_ps / 2) clk = 1'b0;
    end
  end

  initial begin
    void'($value$plusargs("ring_ps=%d", ring_ps));
    #(ring_ps / 3);
    forever begin
      #(ring_ps / 2) ring_clk = 1'b1;
      #(ring_ps - ring_ps / 2) ring_clk = 1'b0;
    end
  end

  initial begin
    #(WATCHDOG_PS);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  gpm_reset_sync u_rst_sync (
    .clk       (clk),
    .rst_in_n  (rst_n_port),
    .test_mode (1'b0),
    .rst_out_n (rst_n)
  );

  gpm_reset_sync u_ring_rst_sync (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n_port),
    .test_mode (1'b0),
    .rst_out_n (ring_rst_n)
  );

  // three nodes in a chain, each with its own crossing
  for (genvar n = 0; n < NODES; n++) begin : u_node
    gpm_ring_node u_ring (
      .ring_clk       (ring_clk),
      .ring_rst_n     (ring_rst_n),
      .ring_in_valid  (ring_valid[n]),
      .ring_in_data   (ring_data[n]),
      .ring_out_valid (ring_valid[n+1]),
      .ring_out_data  (ring_data[n+1]),
      .cfg_req        (cfg_req[n]),
      .cfg_count      (cfg_count[n]),
      .cfg_pairs      (cfg_pairs[n]),
      .cfg_ack        (cfg_ack[n]),
      .cfg_need       (cfg_need[n])
    );

    gpm_config_sync u_config (
      .clk          (clk),
      .rst_n        (rst_n),
      .ring_rst_n   (ring_rst_n_port),
      .cfg_req      (cfg_req[n]),
      .cfg_count    (cfg_count[n]),
      .cfg_pairs    (cfg_pairs[n]),
      .cfg_ack      (cfg_ack[n]),
      .cfg_need     (cfg_need[n]),
      .job_start    (job_start[n]),
      .active_valid (active_valid[n]),
      .job_count    (job_count[n]),
      .job_pairs    (job_pairs[n])
    );
  end

  // count request rises of node 1
  always @(posedge cfg_req[1]) begin
    request_rises++;
  end

  // pending stays high until the acknowledge has fallen, judged on the
  // values ahead of the edge that clears it
  initial begin
    bit pending_old;
    bit ack_old;
    bit reset_old;
    forever begin
      @(posedge ring_clk);
      pending_old = u_node[1].u_ring.pending;
      ack_old = u_node[1].u_ring.ack_synced;
      reset_old = ring_rst_n;
      #1;
      if (pending_old && !u_node[1].u_ring.pending && reset_old && ack_old) begin
        errors++;
        $display("ERROR at %0t ps: pending cleared with the acknowledge high", $time);
      end
    end
  end

  // the clk side acknowledges only after three cycles of seen request
  int request_streak = 0;
  bit ack_last = 1'b0;
  always @(posedge clk) begin
    if (cfg_ack[1] && !ack_last && request_streak < 3) begin
      errors++;
      $display("ERROR at %0t ps: acknowledge after %0d cycles of request", $time, request_streak);
    end
    request_streak = u_node[1].u_config.req_synced ? request_streak + 1 : 0;
    ack_last = cfg_ack[1];
  end

  task automatic check(bit condition, string message);
    if (!condition) begin
      errors++;
      $display("ERROR at %0t ps: %s", $time, message);
    end
  endtask

  function automatic set_t make_reset_set();
    set_t set;
    int slot;
    set.count = 20;
    set.pairs = '0;
    slot = 0;
    for (int p0 = 0; p0 < 5; p0++) begin
      for (int p1 = 0; p1 < 5; p1++) begin
        if (p0 != p1) begin
          set.pairs[6*slot +: 3] = 3'(p0);
          set.pairs[6*slot+3 +: 3] = 3'(p1);
          slot++;
        end
      end
    end
    return set;
  endfunction

  // a set whose every field differs from the reset set and from its neighbours
  function automatic set_t make_set(int seed);
    set_t set;
    set.count = 1 + (seed * 7) % 20;
    for (int j = 0; j < 20; j++) begin
      set.pairs[6*j +: 3] = 3'((seed + j) % 5);
      set.pairs[6*j+3 +: 3] = 3'((seed + 2 * j + 1) % 5);
    end
    return set;
  endfunction

  // send one word into node 0 and return what leaves the last node
  task automatic ring_word(logic [31:0] word, output logic [31:0] result);
    int wait_cycles;
    @(negedge ring_clk);
    ring_valid[0] = 1'b1;
    ring_data[0] = word;
    @(negedge ring_clk);
    ring_valid[0] = 1'b0;
    ring_data[0] = $urandom;
    wait_cycles = 1;
    while (!ring_valid[NODES] && wait_cycles < 10) begin
      @(negedge ring_clk);
      wait_cycles++;
    end
    check(ring_valid[NODES], "ring word did not return");
    check(wait_cycles == NODES, $sformatf("ring word took %0d extra cycles", wait_cycles));
    result = ring_data[NODES];
  endtask

  task automatic ring_read(int node, int address, output logic [15:0] value);
    logic [31:0] result;
    ring_word({1'b0, 1'b0, 6'(node), 8'(address), 16'hDEAD}, result);
    check(result[30], $sformatf("read of node %0d address %h not executed", node, address));
    check(result[29:24] == 6'd0, "hop not zero on return");
    check(result[23:16] == 8'(address), "address changed on the way");
    value = result[15:0];
  endtask

  task automatic ring_write(int node, int address, logic [15:0] data);
    logic [31:0] result;
    ring_word({1'b1, 1'b0, 6'(node), 8'(address), data}, result);
    check(result == {1'b1, 1'b1, 6'd0, 8'(address), data}, $sformatf("write returned %h", result));
  endtask

  task automatic expect_read(int node, int address, logic [15:0] expected);
    logic [15:0] value;
    ring_read(node, address, value);
    check(value == expected, $sformatf("node %0d address %h read %h, expected %h", node, address, value, expected));
  endtask

  task automatic write_set(int node, set_t set);
    ring_write(node, 8'h02, 16'(set.count));
    for (int j = 0; j < 20; j++) begin
      ring_write(node, 8'h10 + j, {9'd0, set.pairs[6*j+3 +: 3], 1'b0, set.pairs[6*j +: 3]});
    end
  endtask

  task automatic expect_shadow(int node, set_t set);
    expect_read(node, 8'h02, 16'(set.count));
    for (int j = 0; j < 20; j++) begin
      expect_read(node, 8'h10 + j, {9'd0, set.pairs[6*j+3 +: 3], 1'b0, set.pairs[6*j +: 3]});
    end
  endtask

  function automatic bit job_set_is(int node, set_t set);
    return job_count[node] == 5'(set.count) && job_pairs[node] == set.pairs;
  endfunction

  // the job takes its set at the start edge, the active set follows one edge later
  task automatic pulse_job_start(int node);
    @(negedge clk);
    job_start[node] = 1'b1;
    @(negedge clk);
    job_start[node] = 1'b0;
    @(negedge clk);
  endtask

  task automatic wait_idle(int node);
    logic [15:0] value;
    int polls;
    value = 16'd1;
    polls = 0;
    while (value[0] && polls < 100) begin
      ring_read(node, 8'h01, value);
      polls++;
    end
    check(!value[0], $sformatf("node %0d still pending", node));
  endtask

  task automatic wait_active(int node);
    int cycles;
    cycles = 0;
    while (!active_valid[node] && cycles < 2000) begin
      @(negedge clk);
      cycles++;
    end
    check(active_valid[node], $sformatf("node %0d has no active set", node));
  endtask

  task automatic commit(int node);
    ring_write(node, 8'h01, 16'h0001);
  endtask

  task automatic apply_rst_n();
    @(negedge clk);
    rst_n_port = 1'b0;
    repeat (8) @(negedge clk);
    rst_n_port = 1'b1;
  endtask

  task automatic apply_ring_rst_n();
    @(negedge ring_clk);
    ring_rst_n_port = 1'b0;
    repeat (4) @(negedge ring_clk);
    ring_rst_n_port = 1'b1;
    repeat (3) @(negedge ring_clk);
  endtask

  initial begin
    set_t        set_a;
    set_t        set_b;
    set_t        set_c;
    set_t        old_set;
    set_t        new_set;
    logic [31:0] result;
    logic [15:0] value;
    int          rises;
    int          outcome_new;
    int          outcome_old;
    int          transfer_cycles;

    for (int n = 0; n < NODES; n++) begin
      job_start[n] = 1'b0;
    end
    ring_valid[0] = 1'b0;
    ring_data[0] = '0;
    reset_set = make_reset_set();
    $display("ring bench, clk %0d ps, ring_clk %0d ps", clk_ps, ring_ps);

    // power-up with both resets delivers the reset set
    #(20 * ring_ps);
    rst_n_port = 1'b1;
    ring_rst_n_port = 1'b1;
    for (int n = 0; n < NODES; n++) begin
      wait_active(n);
      check(job_set_is(n, reset_set), $sformatf("node %0d did not receive the reset set", n));
    end
    for (int n = 0; n < NODES; n++) begin
      wait_idle(n);
    end
    $display("power-up: reset set active in every node");

    // identification and hop addressing
    for (int n = 0; n < NODES; n++) begin
      expect_read(n, 8'h00, 16'h4750);
      expect_read(n, 8'h01, 16'h0000);
    end
    ring_word({1'b0, 1'b0, 6'd3, 8'h00, 16'h1234}, result);
    check(result == {1'b0, 1'b0, 6'd0, 8'h00, 16'h1234}, $sformatf("hop 3 word returned %h", result));
    ring_word({1'b0, 1'b0, 6'd9, 8'h00, 16'h1234}, result);
    check(result == {1'b0, 1'b0, 6'd6, 8'h00, 16'h1234}, $sformatf("hop 9 word returned %h", result));
    ring_word({1'b1, 1'b1, 6'd0, 8'h02, 16'h0003}, result);
    check(result == {1'b1, 1'b1, 6'd0, 8'h02, 16'h0003}, "done word changed");
    expect_read(0, 8'h02, 16'd20);
    $display("hop addressing and pass-through checked");

    // clamping and unused addresses at node 1
    ring_write(1, 8'h02, 16'd0);
    expect_read(1, 8'h02, 16'd1);
    ring_write(1, 8'h02, 16'd21);
    expect_read(1, 8'h02, 16'd20);
    ring_write(1, 8'h02, 16'hFFFF);
    expect_read(1, 8'h02, 16'd20);
    ring_write(1, 8'h02, 16'd7);
    expect_read(1, 8'h02, 16'd7);
    ring_write(1, 8'h13, 16'hFFFF);
    expect_read(1, 8'h13, 16'h0044);
    ring_write(1, 8'h23, 16'h0025);
    expect_read(1, 8'h23, 16'h0024);
    ring_write(1, 8'h24, 16'h1234);
    expect_read(1, 8'h24, 16'h0000);
    ring_write(1, 8'h00, 16'h1234);
    expect_read(1, 8'h00, 16'h4750);
    expect_read(1, 8'hFF, 16'h0000);
    expect_read(1, 8'h03, 16'h0000);
    expect_read(0, 8'h02, 16'd20);
    expect_read(2, 8'h02, 16'd20);
    expect_read(0, 8'h13, {9'd0, reset_set.pairs[6*3+3 +: 3], 1'b0, reset_set.pairs[6*3 +: 3]});
    $display("clamping and unused addresses checked");

    // commit a set and apply it at a job start
    set_a = make_set(3);
    write_set(1, set_a);
    expect_shadow(1, set_a);
    commit(1);
    expect_read(1, 8'h01, 16'h0001);
    wait_idle(1);
    check(active_valid[1], "active set lost during a commit");
    check(job_set_is(1, set_a), "job set is not the staged set");
    check(u_node[1].u_config.active_count == 5'd20, "active set changed before a job start");
    pulse_job_start(1);
    check(job_set_is(1, set_a), "set not applied at the job start");
    check(u_node[1].u_config.active_count == 5'(set_a.count), "active count after the job start");
    check(job_set_is(0, reset_set) && job_set_is(2, reset_set), "other nodes changed");
    $display("commit applied at a job start");

    // a second commit while pending is ignored and sets overrun
    set_b = make_set(11);
    write_set(1, set_b);
    commit(1);
    commit(1);
    ring_read(1, 8'h01, value);
    check(value[1], "no overrun after a commit while pending");
    set_c = make_set(17);
    write_set(1, set_c);
    wait_idle(1);
    expect_read(1, 8'h01, 16'h0002);
    pulse_job_start(1);
    check(job_set_is(1, set_b), "set written while pending leaked into the commit");
    ring_write(1, 8'h01, 16'h0002);
    expect_read(1, 8'h01, 16'h0000);
    $display("overrun set by a commit while pending, and cleared");

    // rst_n alone: the committed set is resent and applied without software
    rises = request_rises;
    apply_rst_n();
    @(negedge clk);
    check(!active_valid[1], "active set survived rst_n");
    wait_active(1);
    check(job_set_is(1, set_b), "rst_n did not bring back the committed set");
    check(job_set_is(0, reset_set) && job_set_is(2, reset_set), "rst_n resend of nodes 0 and 2");
    check(request_rises == rises + 1, $sformatf("%0d requests after rst_n", request_rises - rises));
    wait_idle(1);
    expect_shadow(1, set_c);
    $display("rst_n alone: committed set resent and applied");

    // ring_rst_n alone after an acknowledged commit keeps the clk side
    rises = request_rises;
    apply_ring_rst_n();
    expect_shadow(1, reset_set);
    expect_read(1, 8'h01, 16'h0000);
    repeat (50) @(negedge clk);
    pulse_job_start(1);
    check(job_set_is(1, set_b), "ring_rst_n changed the clk side set");
    check(request_rises == rises, "ring_rst_n fired a request");
    $display("ring_rst_n alone: clk side set kept, no request");

    // words are dropped until the synchronized ring reset ends, and the
    // first word after it executes
    @(negedge ring_clk);
    ring_rst_n_port = 1'b0;
    repeat (4) @(negedge ring_clk);
    ring_rst_n_port = 1'b1;
    for (int k = 0; k < 4; k++) begin
      ring_valid[0] = 1'b1;
      ring_data[0] = {1'b0, 1'b0, 6'd0, 8'h00, 16'(k)};
      @(negedge ring_clk);
      if (k < 2) begin
        check(!ring_valid[1], $sformatf("word %0d after the ring reset port released was taken", k));
      end else begin
        check(ring_valid[1] && ring_data[1] == {1'b0, 1'b1, 6'd0, 8'h00, 16'h4750},
              $sformatf("word %0d after the ring reset port released returned %b %h", k, ring_valid[1], ring_data[1]));
      end
    end
    ring_valid[0] = 1'b0;
    repeat (4) @(negedge ring_clk);
    $display("first ring word after the synchronized reset executes");

    // rst_n after ring_rst_n resends the reset set
    apply_rst_n();
    wait_active(1);
    check(job_set_is(1, reset_set), "rst_n after ring_rst_n did not bring the reset set");
    wait_idle(1);

    // ring_rst_n at every ring cycle of a transfer, from before the commit
    // word executes until after the handshake has ended
    transfer_cycles = 0;
    new_set = make_set(23);
    write_set(1, new_set);
    commit(1);
    while (u_node[1].u_ring.pending && transfer_cycles < 1000) begin
      @(negedge ring_clk);
      transfer_cycles++;
    end
    pulse_job_start(1);
    old_set = new_set;
    $display("a transfer ends %0d ring cycles after the commit word returns", transfer_cycles);
    outcome_new = 0;
    outcome_old = 0;
    for (int offset = -3; offset < transfer_cycles + 6; offset++) begin
      new_set = make_set(24 + offset);
      write_set(1, new_set);
      rises = request_rises;
      fork
        begin
          repeat (4) @(negedge ring_clk);
          ring_valid[0] = 1'b1;
          ring_data[0] = {1'b1, 1'b0, 6'd1, 8'h01, 16'h0001};
          @(negedge ring_clk);
          ring_valid[0] = 1'b0;
        end
        begin
          repeat (4 + offset) @(negedge ring_clk);
          apply_ring_rst_n();
        end
      join
      repeat (40) @(negedge clk);
      pulse_job_start(1);
      check(job_set_is(1, old_set) || job_set_is(1, new_set), $sformatf("offset %0d: mixed set", offset));
      check(active_valid[1], $sformatf("offset %0d: active set lost", offset));
      check(!cfg_req[1], $sformatf("offset %0d: request still high", offset));
      check(!cfg_ack[1], $sformatf("offset %0d: acknowledge still high", offset));
      expect_read(1, 8'h01, 16'h0000);
      expect_shadow(1, reset_set);
      repeat (40) @(negedge clk);
      check(request_rises <= rises + 1, $sformatf("offset %0d: repeated request", offset));
      if (job_set_is(1, new_set)) begin
        outcome_new++;
        $display("ring_rst_n at ring cycle %0d from the commit word: new set delivered", offset);
        old_set = new_set;
      end else begin
        outcome_old++;
        check(request_rises == rises || offset >= 0, $sformatf("offset %0d: request while in reset", offset));
        $display("ring_rst_n at ring cycle %0d from the commit word: commit cancelled", offset);
      end
    end
    check(outcome_new > 0 && outcome_old > 0, "the sweep did not cover both outcomes");

    // commit at once after a ring_rst_n that cut an acknowledged handshake,
    // while its acknowledge may still be high
    for (int offset = 0; offset < 8; offset++) begin
      new_set = make_set(60 + offset);
      write_set(1, new_set);
      commit(1);
      wait_idle(1);
      pulse_job_start(1);
      check(job_set_is(1, new_set), $sformatf("offset %0d: set before the cut", offset));
      write_set(1, make_set(80 + offset));
      fork
        begin
          repeat (2) @(negedge ring_clk);
          ring_valid[0] = 1'b1;
          ring_data[0] = {1'b1, 1'b0, 6'd1, 8'h01, 16'h0001};
          @(negedge ring_clk);
          ring_valid[0] = 1'b0;
        end
        begin
          @(posedge cfg_ack[1]);
          repeat (offset) @(negedge ring_clk);
          @(negedge ring_clk);
          ring_rst_n_port = 1'b0;
          repeat (4) @(negedge ring_clk);
          ring_rst_n_port = 1'b1;
          repeat (2) @(negedge ring_clk);
        end
      join
      ring_valid[0] = 1'b1;
      ring_data[0] = {1'b1, 1'b0, 6'd1, 8'h01, 16'h0001};
      @(negedge ring_clk);
      ring_valid[0] = 1'b0;
      repeat (3) @(negedge ring_clk);
      wait_idle(1);
      repeat (20) @(negedge clk);
      pulse_job_start(1);
      check(job_set_is(1, reset_set), $sformatf("offset %0d: commit after the cut was lost", offset));
    end
    $display("commit right after a cut handshake delivered");

    // a commit still works after the sweep
    new_set = make_set(5);
    write_set(1, new_set);
    commit(1);
    wait_idle(1);
    pulse_job_start(1);
    check(job_set_is(1, new_set), "commit after the sweep");

    // rst_n at every few clk cycles of a transfer
    old_set = new_set;
    for (int k = 0; k < 40; k += 3) begin
      new_set = make_set(40 + k);
      write_set(1, new_set);
      ring_word({1'b1, 1'b0, 6'd1, 8'h01, 16'h0001}, result);
      repeat (k) @(negedge clk);
      apply_rst_n();
      wait_active(1);
      wait_idle(1);
      repeat (20) @(negedge clk);
      check(job_set_is(1, new_set), $sformatf("rst_n at clk cycle %0d: committed set not active", k));
      check(!cfg_req[1] && !cfg_ack[1], $sformatf("rst_n at clk cycle %0d: handshake not idle", k));
    end
    $display("rst_n during a transfer: committed set always delivered");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
