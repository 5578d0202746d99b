// TAP and BIST control testbench
`timescale 1ps / 1ps

module tap_bist_tb;

  localparam int TCK_PS = 20000;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL = 4'b0100;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0101;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam int BIST_LIMIT_CYCLES = 20000;

  logic          clk = 1'b0;
  logic          rst_n_port = 1'b0;
  logic          rst_n;
  logic          tck = 1'b0;
  logic          trst_n = 1'b1;
  logic          tms = 1'b1;
  logic          tdi = 1'b0;
  logic          tdo;
  logic [1:0]    bist_request;
  logic          writer_in_cu = 1'b0;
  logic          engine_free = 1'b1;
  logic          bist_hold;
  logic          bist_active;
  logic          bist_start;
  logic          store_done;
  logic [15:0]   store_fail;
  logic [3:0]    part_done;
  logic [31:0]   part_fail;
  logic          bist_end;
  logic          status_done;
  logic          status_tag;
  logic [47:0]   status_fail;
  logic          bist_wen;
  logic [6:0]    bist_waddr;
  logic [63:0]   bist_wdata;
  logic [63:0]   bist_wmask;
  logic          bist_ren;
  logic [6:0]    bist_raddr;
  logic [1023:0] bank_rdata;

  logic          start_spine;
  logic [3:0]    part_done_raw;
  logic [31:0]   part_fail_raw;
  logic [31:0]   part_fail_cfg = '0;
  int            part_count [4];
  logic [63:0]   stuck_one_cfg [16];
  event          fault_update;

  int            clk_ps = 943;
  int            cycle = 0;
  int            errors = 0;
  int            start_pulses = 0;
  int            end_pulses = 0;
  int            last_start_cycle = 0;
  int            last_end_cycle = 0;
  bit            active_seen_high = 1'b0;

  // clk runs freely, tck only inside the TAP tasks
  initial begin
    void'($value$plusargs("clk_ps=%d", clk_ps));
    forever begin
      #(clk_ps / 2) clk = 1'b1;
      #(clk_ps - clk_ps / 2) clk = 1'b0;
    end
  end

  initial begin
    #(400_000_000);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  gpm_reset_sync u_rst_sync (
    .clk       (clk),
    .rst_in_n  (rst_n_port),
    .test_mode (1'b0),
    .rst_out_n (rst_n)
  );

  gpm_tap u_tap (
    .tck          (tck),
    .trst_n       (trst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .bist_request (bist_request),
    .bist_done    (status_done),
    .bist_tag     (status_tag),
    .bist_fail    (status_fail)
  );

  gpm_bist_ctrl u_bist (
    .clk          (clk),
    .rst_n        (rst_n),
    .bist_request (bist_request),
    .writer_in_cu (writer_in_cu),
    .engine_free  (engine_free),
    .bist_hold    (bist_hold),
    .bist_active  (bist_active),
    .bist_start   (bist_start),
    .store_done   (store_done),
    .store_fail   (store_fail),
    .part_done    (part_done),
    .part_fail    (part_fail),
    .bist_end     (bist_end),
    .status_done  (status_done),
    .status_tag   (status_tag),
    .status_fail  (status_fail)
  );

  gpm_store_bist u_store_bist (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (bist_start),
    .bist_wen   (bist_wen),
    .bist_waddr (bist_waddr),
    .bist_wdata (bist_wdata),
    .bist_wmask (bist_wmask),
    .bist_ren   (bist_ren),
    .bist_raddr (bist_raddr),
    .bank_rdata (bank_rdata),
    .done       (store_done),
    .fail       (store_fail)
  );

  for (genvar b = 0; b < 16; b++) begin : u_bank
    store_bank_model u_macro (
      .rclk      (clk),
      .wclk      (clk),
      .rdata_out (bank_rdata[64*b +: 64]),
      .wen_in    (bist_wen),
      .ren_in    (bist_ren),
      .raddr_in  (bist_raddr),
      .waddr_in  (bist_waddr),
      .wdata_in  (bist_wdata),
      .wmask_in  (bist_wmask)
    );

    always @(fault_update) begin
      u_macro.stuck_one = stuck_one_cfg[b];
    end
  end

  // partitions answer through spine registers, each with its own length
  always @(posedge clk) begin
    start_spine <= bist_start;
    part_done <= part_done_raw;
    part_fail <= part_fail_raw;
  end

  for (genvar p = 0; p < 4; p++) begin : u_part
    always @(posedge clk) begin
      if (!rst_n) begin
        part_done_raw[p] <= 1'b1;
        part_fail_raw[8*p +: 8] <= '0;
        part_count[p] <= 0;
      end else if (start_spine) begin
        part_done_raw[p] <= 1'b0;
        part_count[p] <= 3000 + 1500 * p;
      end else if (part_count[p] > 0) begin
        part_count[p] <= part_count[p] - 1;
        if (part_count[p] == 1) begin
          part_done_raw[p] <= 1'b1;
          part_fail_raw[8*p +: 8] <= part_fail_cfg[8*p +: 8];
        end
      end
    end
  end

  // watch the run sequence
  always @(posedge clk) begin
    if (bist_start) begin
      start_pulses++;
      last_start_cycle = cycle;
      if (!bist_hold || !bist_active) begin
        errors++;
        $display("ERROR: bist_start without hold and active");
      end
      if (writer_in_cu || !engine_free) begin
        errors++;
        $display("ERROR: bist_start while the writer or engine is busy");
      end
    end
    if (bist_end) begin
      end_pulses++;
      last_end_cycle = cycle;
    end
    if (bist_active) begin
      active_seen_high = 1'b1;
      if (!bist_hold) begin
        errors++;
        $display("ERROR: bist_active without bist_hold");
      end
    end
  end

  task automatic check(bit condition, string message);
    if (!condition) begin
      errors++;
      $display("ERROR at %0t ps: %s", $time, message);
    end
  endtask

  // one tck cycle, tdo sampled ahead of the rising edge
  task automatic tck_cycle(logic tms_value, logic tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #(TCK_PS / 2);
    tdo_value = tdo;
    tck = 1'b1;
    #(TCK_PS / 2);
    tck = 1'b0;
  endtask

  task automatic tck_idle(int cycles);
    logic unused;
    for (int i = 0; i < cycles; i++) begin
      tck_cycle(1'b0, 1'b0, unused);
    end
  endtask

  task automatic tap_reset();
    logic unused;
    for (int i = 0; i < 5; i++) begin
      tck_cycle(1'b1, 1'b0, unused);
    end
    tck_cycle(1'b0, 1'b0, unused);
  endtask

  // from Run-Test/Idle through a scan of length bits and back
  task automatic scan(bit instruction, int length, logic [63:0] data_in, output logic [63:0] data_out);
    logic unused;
    data_out = '0;
    tck_cycle(1'b1, 1'b0, unused);
    if (instruction) begin
      tck_cycle(1'b1, 1'b0, unused);
    end
    tck_cycle(1'b0, 1'b0, unused);
    tck_cycle(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      tck_cycle(i == length - 1, data_in[i], data_out[i]);
    end
    tck_cycle(1'b1, 1'b0, unused);
    tck_cycle(1'b0, 1'b0, unused);
  endtask

  // start a run and leave tck stopped in Update-DR
  task automatic bist_start_and_stop();
    logic [63:0] data_out;
    logic [3:0]  captured;
    logic        unused;
    load_ir(IR_BIST_CTRL, captured);
    tck_cycle(1'b1, 1'b0, unused);
    tck_cycle(1'b0, 1'b0, unused);
    tck_cycle(1'b0, 1'b0, unused);
    tck_cycle(1'b1, 1'b1, unused);
    tck_cycle(1'b1, 1'b0, unused);
  endtask

  task automatic load_ir(logic [3:0] code, output logic [3:0] captured);
    logic [63:0] data_out;
    scan(1'b1, 4, 64'(code), data_out);
    captured = data_out[3:0];
  endtask

  task automatic read_status(output logic [48:0] status);
    logic [63:0] data_out;
    logic [3:0]  captured;
    load_ir(IR_BIST_STATUS, captured);
    scan(1'b0, 49, '0, data_out);
    status = data_out[48:0];
  endtask

  task automatic bist_ctrl_write(logic value);
    logic [63:0] data_out;
    logic [3:0]  captured;
    load_ir(IR_BIST_CTRL, captured);
    scan(1'b0, 1, 64'(value), data_out);
  endtask

  task automatic apply_rst_n();
    @(negedge clk);
    rst_n_port = 1'b0;
    repeat (8) @(negedge clk);
    rst_n_port = 1'b1;
    repeat (4) @(negedge clk);
  endtask

  // wait in clk with tck stopped
  task automatic wait_clk(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_run_end(int starts_before, int ends_before);
    int cycles;
    cycles = 0;
    while (end_pulses == ends_before && cycles < 3 * BIST_LIMIT_CYCLES) begin
      @(negedge clk);
      cycles++;
    end
    check(end_pulses == ends_before + 1, "run did not end");
    check(start_pulses == starts_before + 1, "not exactly one start pulse");
  endtask

  initial begin
    logic [63:0] data_out;
    logic [3:0]  captured;
    logic [48:0] status;
    logic [48:0] expected;
    int          starts;
    int          ends;
    int          run_cycles;

    for (int b = 0; b < 16; b++) begin
      stuck_one_cfg[b] = '0;
    end
    ->fault_update;
    $display("TAP and BIST bench, clk %0d ps, tck %0d ps", clk_ps, TCK_PS);

    // trst_n with tck stopped
    #(TCK_PS / 4);
    trst_n = 1'b0;
    #(5 * TCK_PS);
    trst_n = 1'b1;
    wait_clk(20);
    rst_n_port = 1'b1;
    wait_clk(20);
    check(tdo == 1'b0, "tdo not low after trst_n");
    check(!bist_hold && !bist_active && !bist_start, "BIST outputs after reset");
    check(u_tap.state == u_tap.TEST_LOGIC_RESET, "TAP not in Test-Logic-Reset");

    // IDCODE is selected without an instruction load
    tck_idle(1);
    scan(1'b0, 32, '0, data_out);
    check(data_out[31:0] == 32'h14750001, $sformatf("IDCODE read %h", data_out[31:0]));
    load_ir(IR_BYPASS, captured);
    check(captured == 4'b0101, $sformatf("Capture-IR shifted out %b", captured));
    scan(1'b0, 8, 64'hA5, data_out);
    check(data_out[7:0] == 8'h4A, $sformatf("BYPASS shifted out %h", data_out[7:0]));
    load_ir(4'b0010, captured);
    scan(1'b0, 8, 64'h3C, data_out);
    check(data_out[7:0] == 8'h78, $sformatf("unused code shifted out %h", data_out[7:0]));
    load_ir(IR_IDCODE, captured);
    scan(1'b0, 33, 64'h1_0000_0000, data_out);
    check(data_out[32:0] == 33'h0_1475_0001, $sformatf("IDCODE with one extra bit %h", data_out[32:0]));
    tap_reset();
    scan(1'b0, 32, '0, data_out);
    check(data_out[31:0] == 32'h14750001, "IDCODE after a TMS reset");
    $display("IDCODE, Capture-IR and BYPASS checked");

    read_status(status);
    check(status == '0, $sformatf("status before any start %h", status));
    bist_ctrl_write(1'b0);
    wait_clk(200);
    check(start_pulses == 0 && !bist_hold, "BIST_CTRL written with 0 started a run");

    // start, then stop tck for the whole run
    stuck_one_cfg[3] = 64'd1 << 40;
    ->fault_update;
    part_fail_cfg = 32'd1 << (8 * 2 + 5);
    expected = {part_fail_cfg, 16'h0008, 1'b1};
    starts = start_pulses;
    ends = end_pulses;
    writer_in_cu = 1'b1;
    engine_free = 1'b1;
    bist_ctrl_write(1'b1);
    wait_clk(30);
    check(bist_hold, "bist_hold not raised by a start");
    check(start_pulses == starts, "run started while the writer is in a CU");
    engine_free = 1'b0;
    @(negedge clk);
    writer_in_cu = 1'b0;
    wait_clk(30);
    check(start_pulses == starts, "run started while the engine is busy");
    engine_free = 1'b1;
    wait_run_end(starts, ends);
    run_cycles = last_end_cycle - last_start_cycle;
    check(run_cycles < BIST_LIMIT_CYCLES, $sformatf("run took %0d cycles", run_cycles));
    $display("run with tck stopped: %0d cycles from bist_start to bist_end", run_cycles);
    check(bist_hold && !bist_active, "hold and active in the cycle after the end");
    wait_clk(1);
    check(!bist_hold, "bist_hold not released two cycles after the end");
    check(status_done && status_fail == expected[48:1], "clk side status");
    #(3 * TCK_PS);
    read_status(status);
    check(status == expected, $sformatf("status %h, expected %h", status, expected));
    $display("status copied after tck resumed: %h", status);

    // rst_n between the end of a run and the copy changes nothing
    stuck_one_cfg[3] = '0;
    stuck_one_cfg[15] = 64'd1 << 2;
    ->fault_update;
    part_fail_cfg = 32'h8000_0001;
    expected = {part_fail_cfg, 16'h8000, 1'b1};
    starts = start_pulses;
    ends = end_pulses;
    bist_ctrl_write(1'b1);
    read_status(status);
    check(status == '0, "status not cleared by a start");
    wait_run_end(starts, ends);
    wait_clk(10);
    apply_rst_n();
    wait_clk(100);
    read_status(status);
    check(status == expected, $sformatf("status after rst_n %h, expected %h", status, expected));
    $display("rst_n between done and the copy: status kept");

    // rst_n aborts a run, which never reports done
    starts = start_pulses;
    bist_ctrl_write(1'b1);
    wait_clk(2000);
    check(start_pulses == starts + 1 && bist_active, "run did not start");
    apply_rst_n();
    check(!bist_hold && !bist_active, "rst_n did not abort the run");
    wait_clk(12000);
    check(end_pulses == ends + 1, "aborted run ended");
    check(!status_done, "aborted run reports done");
    read_status(status);
    check(status == '0, $sformatf("status after an aborted run %h", status));
    $display("rst_n aborts a run, status stays clear");

    // the aborted run left its request high, start again with tck stopped
    starts = start_pulses;
    ends = end_pulses;
    bist_start_and_stop();
    wait_run_end(starts, ends);
    wait_clk(10);
    tck_idle(1);
    read_status(status);
    check(status == expected, $sformatf("status after a start following an abort %h, expected %h", status, expected));
    $display("start after an aborted run ran with tck stopped");

    // abort again, then start while rst_n is asserted
    starts = start_pulses;
    ends = end_pulses;
    bist_ctrl_write(1'b1);
    wait_clk(2000);
    check(start_pulses == starts + 1 && bist_active, "run did not start");
    @(negedge clk);
    rst_n_port = 1'b0;
    wait_clk(10);
    check(!bist_hold && !bist_active, "rst_n did not abort the run");
    bist_ctrl_write(1'b1);
    wait_clk(20);
    rst_n_port = 1'b1;
    wait_clk(12000);
    check(start_pulses == starts + 1 && !bist_hold, "start during rst_n after an abort was not ignored");
    read_status(status);
    check(status == '0, $sformatf("status after a start during rst_n %h", status));
    $display("start during rst_n after an aborted run ignored");

    // a start during a run begins a new run after it
    stuck_one_cfg[15] = '0;
    stuck_one_cfg[0] = 64'd1;
    ->fault_update;
    part_fail_cfg = 32'h0010_0000;
    expected = {part_fail_cfg, 16'h0001, 1'b1};
    starts = start_pulses;
    ends = end_pulses;
    bist_ctrl_write(1'b1);
    wait_clk(1000);
    bist_ctrl_write(1'b1);
    wait_run_end(starts, ends);
    read_status(status);
    check(status == '0, "status copied from the run before the latest start");
    wait_run_end(starts + 1, ends + 1);
    wait_clk(10);
    read_status(status);
    check(status == expected, $sformatf("status after two starts %h, expected %h", status, expected));
    $display("start during a run: second run followed, status of the latest start");

    // trst_n with tck stopped clears the status but not a running test
    starts = start_pulses;
    ends = end_pulses;
    bist_ctrl_write(1'b1);
    wait_clk(500);
    check(bist_request != 2'b00, "run request not high during the run");
    trst_n = 1'b0;
    #(TCK_PS);
    trst_n = 1'b1;
    check(u_tap.state == u_tap.TEST_LOGIC_RESET && tdo == 1'b0, "trst_n with tck stopped");
    check(bist_request == 2'b00, "run request not dropped by trst_n");
    wait_run_end(starts, ends);
    wait_clk(3);
    check(!bist_hold, "run stopped by trst_n");
    check(!status_done, "done set for a run whose request trst_n dropped");
    wait_clk(9000);
    check(start_pulses == starts + 1 && !bist_hold, "trst_n started a run");
    tck_idle(1);
    read_status(status);
    check(status == '0, $sformatf("status after trst_n %h", status));
    $display("trst_n clears the TAP status and leaves the run alone");

    // a start while rst_n is asserted is ignored, and the release starts nothing
    starts = start_pulses;
    ends = end_pulses;
    @(negedge clk);
    rst_n_port = 1'b0;
    bist_ctrl_write(1'b1);
    wait_clk(20);
    rst_n_port = 1'b1;
    wait_clk(2000);
    check(start_pulses == starts && !bist_hold, "start during rst_n was not ignored");
    read_status(status);
    check(status == '0, "status after a start during rst_n");
    stuck_one_cfg[0] = '0;
    ->fault_update;
    part_fail_cfg = '0;
    bist_ctrl_write(1'b1);
    wait_run_end(starts, ends);
    wait_clk(10);
    read_status(status);
    check(status == 49'd1, $sformatf("clean run after rst_n %h", status));
    $display("start during rst_n ignored, next start runs clean");

    // a start with tck stopped in Update-DR runs at once
    starts = start_pulses;
    ends = end_pulses;
    bist_start_and_stop();
    check(u_tap.state == u_tap.UPDATE_DR, "tck not stopped in Update-DR");
    wait_run_end(starts, ends);
    tck_idle(1);
    read_status(status);
    check(status == 49'd1, $sformatf("status after a start with tck stopped in Update-DR %h", status));
    $display("start with tck stopped in Update-DR ran");

    // trst_n clears a copied status
    trst_n = 1'b0;
    #(TCK_PS);
    trst_n = 1'b1;
    tck_idle(1);
    read_status(status);
    check(status == '0, $sformatf("copied status survived trst_n %h", status));
    $display("trst_n clears a copied status");

    // The first start after trst_n uses the same line as the run just copied,
    // whose done must not be taken for the new run.
    starts = start_pulses;
    ends = end_pulses;
    bist_ctrl_write(1'b1);
    read_status(status);
    check(status == '0, $sformatf("status right after a start following trst_n %h", status));
    wait_run_end(starts, ends);
    wait_clk(10);
    read_status(status);
    check(status == 49'd1, $sformatf("status of the run before trst_n %h", status));
    trst_n = 1'b0;
    #(TCK_PS);
    trst_n = 1'b1;
    tck_idle(1);
    starts = start_pulses;
    ends = end_pulses;
    bist_ctrl_write(1'b1);
    read_status(status);
    check(status == '0, $sformatf("stale done copied after trst_n and a start %h", status));
    wait_run_end(starts, ends);
    wait_clk(10);
    read_status(status);
    check(status == 49'd1, $sformatf("status of the run after trst_n %h", status));
    $display("done of a run before trst_n is not copied for a later start");

    check(active_seen_high, "bist_active never seen");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
