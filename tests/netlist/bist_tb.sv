// TAP and BIST testbench of the final netlists
`timescale 1ns / 1ps
module bist_tb;

  localparam logic [3:0]  IR_IDCODE = 4'b0001;
  localparam logic [3:0]  IR_BIST_CTRL = 4'b0100;
  localparam logic [3:0]  IR_BIST_STATUS = 4'b0101;
  localparam logic [31:0] IDCODE_VALUE = 32'h14750001;
  localparam int          LIMIT_CYCLES = 20000;
  localparam real         PAUSE_NS = 20000.0;
  localparam real         WATCHDOG_NS = 400000.0;

  typedef enum int {
    TEST_LOGIC_RESET, RUN_TEST_IDLE, SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  wire  tdo;
  wire  mc_ready;
  wire  res_valid;
  wire  [63:0] res_data;
  wire  ring_out_valid;
  wire  [31:0] ring_out_data;
  wire  [38:0] scan_out;

  gpm_top dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .tck            (tck),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .trst_n         (trst_n),
    .mc_valid       (1'b0),
    .mc_ready       (mc_ready),
    .mc_first       (1'b0),
    .mc_data        (160'd0),
    .mc_size        (4'd0),
    .mc_tag         (8'd0),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .ring_in_valid  (1'b0),
    .ring_in_data   (32'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (39'd0),
    .scan_out       (scan_out)
  );

  int         cycle = 0;
  int         errors = 0;
  int         expect_fail = 0;
  logic       tck_run = 1'b1;
  logic       tck_parked = 1'b0;
  logic       stop_after_update = 1'b0;
  logic       start_sent = 1'b0;
  tap_state_t tap_state = TEST_LOGIC_RESET;
  int         update_cycle = 0;
  int         capture_cycle = 0;
  int         low_start = -1;
  int         low_end = -1;

  // clocks at the rates of the interface, started at odd offsets
  initial begin
    #0.311;
    forever begin
      clk = 1'b1;
      #0.471;
      clk = 1'b0;
      #0.472;
    end
  end

  initial begin
    #1.737;
    forever begin
      ring_clk = 1'b1;
      #2.5;
      ring_clk = 1'b0;
      #2.5;
    end
  end

  // tck parks low when stopped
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
      tck = 1'b0;
      #10;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle % 10000 == 9999) begin
      note($sformatf("%0d clk cycles", cycle + 1));
    end
  end

  // end a run that stalls
  initial begin
    #(WATCHDOG_NS);
    $display("BIST FAIL gpm_top: watchdog at %0d clk cycles", cycle);
    $finish;
  end

  // time the mc_ready low spell of a run
  always @(posedge clk) begin
    if (low_start >= 0 && low_end < 0 && mc_ready) begin
      low_end = cycle;
    end else if (low_start < 0 && rst_n && !mc_ready) begin
      low_start = cycle;
    end
  end

  // A start takes effect on the falling edge of tck in Update-DR.
  always @(negedge tck) begin
    if (tap_state == UPDATE_DR && start_sent) begin
      update_cycle = cycle;
      start_sent = 1'b0;
    end
  end

  task automatic note(string message);
    $display("bist: %s", message);
    $fflush();
  endtask

  task automatic check(bit condition, string message);
    if (!condition) begin
      errors++;
      note($sformatf("ERROR at cycle %0d: %s", cycle, message));
    end
  endtask

  function automatic tap_state_t tap_next(tap_state_t state, logic mode);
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

  // one tck cycle, tdo sampled at the rising edge
  task automatic tap_step(logic mode, logic data_in, output logic data_out);
    @(negedge tck);
    tms = mode;
    tdi = data_in;
    @(posedge tck);
    data_out = tdo;
    if (tap_state == CAPTURE_DR) begin
      capture_cycle = cycle;
    end
    tap_state = tap_next(tap_state, mode);
    if (tap_state == UPDATE_DR && stop_after_update) begin
      tck_run = 1'b0;
    end
  endtask

  task automatic tap_scan(bit instruction, int length, logic [63:0] data_in, output logic [63:0] data_out);
    logic unused;
    data_out = '0;
    tap_step(1'b1, 1'b0, unused);
    if (instruction) begin
      tap_step(1'b1, 1'b0, unused);
    end
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], data_out[i]);
    end
    tap_step(1'b1, 1'b0, unused);
    if (tap_state == UPDATE_DR && stop_after_update) begin
      stop_after_update = 1'b0;
      wait (tck_parked);
      note($sformatf("tck stopped after Update-DR at cycle %0d", cycle));
      #(PAUSE_NS);
      tms = 1'b0;
      tck_run = 1'b1;
      @(posedge tck);
      tap_state = tap_next(tap_state, 1'b0);
      note($sformatf("tck restarted at cycle %0d", cycle));
    end else begin
      tap_step(1'b0, 1'b0, unused);
    end
  endtask

  task automatic load_ir(logic [3:0] code);
    logic [63:0] captured;
    tap_scan(1'b1, 4, 64'(code), captured);
    check(captured[3:0] == 4'b0101, $sformatf("Capture-IR shifted out %b", captured[3:0]));
  endtask

  task automatic read_status(output logic [48:0] status);
    logic [63:0] value;
    load_ir(IR_BIST_STATUS);
    tap_scan(1'b0, 49, '0, value);
    status = value[48:0];
  endtask

  task automatic bist_start(bit pause);
    logic [63:0] unused;
    load_ir(IR_BIST_CTRL);
    stop_after_update = pause;
    start_sent = 1'b1;
    low_start = -1;
    low_end = -1;
    tap_scan(1'b0, 1, 64'd1, unused);
    check(!start_sent, "the BIST_CTRL scan did not pass Update-DR");
  endtask

  // poll until done and give the cycles from Update-DR to the Capture-DR that saw it
  task automatic wait_done(int polls, output logic [48:0] status, output int cycles);
    logic [63:0] value;
    load_ir(IR_BIST_STATUS);
    for (int poll = 0; poll < polls; poll++) begin
      tap_scan(1'b0, 49, '0, value);
      status = value[48:0];
      cycles = capture_cycle - update_cycle;
      if (status[0]) begin
        return;
      end
      check(status[48:1] == '0, $sformatf("BIST_STATUS %h shows fail bits before done", status));
    end
  endtask

  task automatic finish_run(int runs, int cycles, logic [48:0] expected, logic [48:0] status);
    if (errors == 0) begin
      $display("BIST PASS gpm_top: %0d runs with BIST_STATUS %h, %0d cycles to done, %0d clk cycles simulated",
               runs, expected, cycles, cycle);
    end else begin
      $display("BIST FAIL gpm_top: %0d errors, expected BIST_STATUS %h, last read %h", errors, expected, status);
    end
    $finish;
  endtask

  task automatic pulse_rst_n();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
  endtask

  initial begin
    logic [63:0] value;
    logic [48:0] status;
    logic [48:0] expected;
    logic        unused;
    int          cycles;
    int          first_cycles;
    int          runs = 0;

    void'($value$plusargs("expect_fail=%d", expect_fail));
    expected = 49'd1;
    if (expect_fail >= 1 && expect_fail <= 48) begin
      expected[expect_fail] = 1'b1;
    end else if (expect_fail != 0) begin
      $display("BIST FAIL gpm_top: +expect_fail=%0d names no status bit", expect_fail);
      $finish;
    end
    note($sformatf("expecting BIST_STATUS %h", expected));

    // power up with every reset asserted
    repeat (16) @(negedge clk);
    #30;
    trst_n = 1'b1;
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    while (!mc_ready && cycle < 5000) begin
      @(negedge clk);
    end
    check(mc_ready, "mc_ready not high 5000 cycles after power-up");
    note($sformatf("mc_ready high at cycle %0d", cycle));

    // IDCODE is selected by Test-Logic-Reset
    tap_step(1'b0, 1'b0, unused);
    tap_scan(1'b0, 32, '0, value);
    check(value[31:0] == IDCODE_VALUE, $sformatf("IDCODE %h", value[31:0]));
    read_status(status);
    check(status == '0, $sformatf("BIST_STATUS %h before any start", status));
    note($sformatf("IDCODE %h, BIST_STATUS %h before a start", value[31:0], status));

    // first run, tck running
    bist_start(1'b0);
    wait_done(40, status, cycles);
    runs++;
    first_cycles = cycles;
    check(status[0], "first run never reported done");
    check(status == expected, $sformatf("first run BIST_STATUS %h, expected %h", status, expected));
    check(cycles < LIMIT_CYCLES, $sformatf("first run took %0d cycles", cycles));
    check(low_start >= 0 && low_end > low_start, "mc_ready did not drop and come back around the run");
    note($sformatf("run 1 BIST_STATUS %h, %0d cycles from Update-DR to the poll that saw done, mc_ready low %0d cycles",
             status, cycles, low_end - low_start));

    // rst_n alone keeps the copied status
    pulse_rst_n();
    repeat (200) @(negedge clk);
    read_status(status);
    check(status == expected, $sformatf("BIST_STATUS %h after rst_n, expected %h", status, expected));
    note($sformatf("BIST_STATUS %h after rst_n", status));

    if ($test$plusargs("single_run")) begin
      finish_run(runs, first_cycles, expected, status);
    end

    // second run with tck stopped for 20 us after its Update-DR, done at the first poll
    bist_start(1'b1);
    wait_done(1, status, cycles);
    runs++;
    check(status == expected, $sformatf("second run BIST_STATUS %h at the first poll, expected %h", status, expected));
    note($sformatf("run 2 BIST_STATUS %h at the first poll after the pause", status));

    // a run aborted by rst_n never reports done
    bist_start(1'b0);
    repeat (1500) @(negedge clk);
    check(!mc_ready, "mc_ready high 1500 cycles after a start, so no run is under way");
    pulse_rst_n();
    load_ir(IR_BIST_STATUS);
    while (cycle < update_cycle + first_cycles + 4000) begin
      tap_scan(1'b0, 49, '0, value);
      check(value[48:0] == '0, $sformatf("BIST_STATUS %h after a run aborted by rst_n", value[48:0]));
    end
    note($sformatf("BIST_STATUS 0 until cycle %0d after a run aborted by rst_n", cycle));

    // the next start with tck stopped for 20 us reports done at the first poll
    while (!mc_ready && cycle < update_cycle + first_cycles + 10000) begin
      @(negedge clk);
    end
    bist_start(1'b1);
    wait_done(1, status, cycles);
    runs++;
    check(status == expected, $sformatf("run after the abort BIST_STATUS %h at the first poll, expected %h", status,
                                        expected));
    note($sformatf("run 3 BIST_STATUS %h at the first poll after the pause", status));

    finish_run(runs, first_cycles, expected, status);
  end

endmodule
