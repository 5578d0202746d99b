// Store March engine testbench
`timescale 1ps / 1ps

module store_bist_tb;

  localparam logic [63:0] LFSR_BACKGROUND = 64'hE39DC4374722ACE1;
  localparam int WATCHDOG_CYCLES = 20000;

  typedef struct {
    bit          write;
    logic [6:0]  address;
    logic [63:0] data;
    logic [63:0] mask;
  } op_t;

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          start = 1'b0;
  logic          bist_wen;
  logic [6:0]    bist_waddr;
  logic [63:0]   bist_wdata;
  logic [63:0]   bist_wmask;
  logic          bist_ren;
  logic [6:0]    bist_raddr;
  logic [1023:0] bank_rdata;
  logic          done;
  logic [15:0]   fail;

  logic [63:0]   stuck_one_cfg [16];
  logic [63:0]   stuck_zero_cfg [16];
  int            stuck_address_cfg [16];
  logic [63:0]   mask_on_cfg [16];
  logic [63:0]   mask_off_cfg [16];
  event          fault_update;

  op_t           expected_ops [$];
  int            errors = 0;
  int            cycle = 0;
  int            period_ps = 943;
  string         fault;

  // clock
  initial begin
    void'($value$plusargs("period_ns=%d", period_ps));
    if (period_ps < 100) begin
      period_ps = period_ps * 1000;
    end
    forever begin
      #(period_ps / 2) clk = 1'b1;
      #(period_ps - period_ps / 2) clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  gpm_store_bist dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (start),
    .bist_wen   (bist_wen),
    .bist_waddr (bist_waddr),
    .bist_wdata (bist_wdata),
    .bist_wmask (bist_wmask),
    .bist_ren   (bist_ren),
    .bist_raddr (bist_raddr),
    .bank_rdata (bank_rdata),
    .done       (done),
    .fail       (fail)
  );

  // banks take the BIST inputs directly, as the bank wrapper does in test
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
      u_macro.stuck_zero = stuck_zero_cfg[b];
      u_macro.stuck_address = stuck_address_cfg[b];
      u_macro.mask_stuck_on = mask_on_cfg[b];
      u_macro.mask_stuck_off = mask_off_cfg[b];
    end
  end

  function automatic logic [63:0] background(int pattern, int address);
    logic [63:0] word;
    word = '0;
    if (pattern == 0) begin
      word = LFSR_BACKGROUND;
    end
    if (pattern == 1) begin
      for (int i = 0; i < 64; i++) begin
        word[i] = 1'(i % 2) ^ 1'(address % 2);
      end
    end
    return word;
  endfunction

  function automatic void push(bit write, int address, logic [63:0] data, logic [63:0] mask);
    op_t op;
    op.write = write;
    op.address = 7'(address);
    op.data = data;
    op.mask = mask;
    expected_ops.push_back(op);
  endfunction

  // expected operations: March C- over three backgrounds, then masked writes
  function automatic void build_expected();
    logic [63:0] ones;
    logic [63:0] field_mask;
    ones = '1;
    expected_ops.delete();
    for (int pattern = 0; pattern < 3; pattern++) begin
      for (int a = 0; a < 128; a++) begin
        push(1, a, background(pattern, a), ones);
      end
      for (int a = 0; a < 128; a++) begin
        push(0, a, 'x, 'x);
        push(1, a, ~background(pattern, a), ones);
      end
      for (int a = 0; a < 128; a++) begin
        push(0, a, 'x, 'x);
        push(1, a, background(pattern, a), ones);
      end
      for (int a = 127; a >= 0; a--) begin
        push(0, a, 'x, 'x);
        push(1, a, ~background(pattern, a), ones);
      end
      for (int a = 127; a >= 0; a--) begin
        push(0, a, 'x, 'x);
        push(1, a, background(pattern, a), ones);
      end
      for (int a = 0; a < 128; a++) begin
        push(0, a, 'x, 'x);
      end
    end
    for (int a = 0; a < 128; a++) begin
      for (int f = 0; f < 6; f++) begin
        field_mask = '0;
        for (int i = 10 * f; i < 10 * f + 10; i++) begin
          field_mask[i] = 1'b1;
        end
        push(1, a, ones << (10 * f), field_mask);
        push(0, a, 'x, 'x);
      end
    end
  endfunction

  task automatic clear_faults();
    for (int b = 0; b < 16; b++) begin
      stuck_one_cfg[b] = '0;
      stuck_zero_cfg[b] = '0;
      stuck_address_cfg[b] = -1;
      mask_on_cfg[b] = '0;
      mask_off_cfg[b] = '0;
    end
    ->fault_update;
  endtask

  task automatic check(bit condition, string message);
    if (!condition) begin
      errors++;
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endtask

  // compare every issued operation with the expected list
  always @(negedge clk) begin
    op_t op;
    if (rst_n && (bist_wen || bist_ren)) begin
      check(!(bist_wen && bist_ren), "write and read in one cycle");
      if (expected_ops.size() == 0) begin
        check(0, "operation after the expected list");
      end else begin
        op = expected_ops.pop_front();
        if (op.write) begin
          check(bist_wen, $sformatf("expected a write at %0d", op.address));
          check(bist_waddr == op.address, $sformatf("write address %0d, expected %0d", bist_waddr, op.address));
          check(bist_wdata == op.data, $sformatf("write data %h, expected %h at %0d", bist_wdata, op.data, op.address));
          check(bist_wmask == op.mask, $sformatf("write mask %h, expected %h", bist_wmask, op.mask));
        end else begin
          check(bist_ren, $sformatf("expected a read at %0d", op.address));
          check(bist_raddr == op.address, $sformatf("read address %0d, expected %0d", bist_raddr, op.address));
        end
      end
    end
  end

  task automatic run_march(logic [15:0] expected_fail, string label);
    int start_cycle;
    int cycles;
    build_expected();
    $display("%s: start, %0d operations expected", label, expected_ops.size());
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    start_cycle = cycle;
    check(!done, "done still high after start");
    cycles = 0;
    while (!done && cycles < WATCHDOG_CYCLES) begin
      @(negedge clk);
      cycles++;
    end
    check(done, "watchdog: done never rose");
    check(expected_ops.size() == 0, $sformatf("%0d operations never issued", expected_ops.size()));
    check(fail == expected_fail, $sformatf("fail %h, expected %h", fail, expected_fail));
    check(!bist_wen && !bist_ren, "operation issued with done high");
    $display("%s: done after %0d cycles from the start edge, fail %h", label, cycle - start_cycle + 1, fail);
  endtask

  initial begin
    logic [15:0] expected_fail;
    if (!$value$plusargs("fault=%s", fault)) begin
      fault = "none";
    end
    clear_faults();
    expected_fail = '0;
    case (fault)
      "none": begin
      end
      "stuck_one": begin
        stuck_one_cfg[5] = 64'd1 << 17;
        stuck_address_cfg[5] = 77;
        expected_fail = 16'h0020;
      end
      "stuck_zero": begin
        stuck_zero_cfg[12] = 64'd1 << 63;
        expected_fail = 16'h1000;
      end
      "mask_on_field": begin
        mask_on_cfg[0] = 64'd1 << 35;
        expected_fail = 16'h0001;
      end
      "mask_on_low": begin
        mask_on_cfg[6] = 64'd1 << 3;
        expected_fail = 16'h0040;
      end
      "mask_on_top": begin
        mask_on_cfg[9] = 64'd1 << 62;
        expected_fail = 16'h0200;
      end
      "mask_on_every": begin
      end
      "mask_off": begin
        mask_off_cfg[14] = 64'd1 << 3;
        expected_fail = 16'h4000;
      end
      default: begin
        $display("BENCH FAIL: unknown fault %s", fault);
        $finish;
      end
    endcase
    ->fault_update;
    $display("store March bench, fault %s, period %0d ps", fault, period_ps);

    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    check(done && fail == 16'd0 && !bist_wen && !bist_ren, "outputs after reset");

    // abort a run with rst_n
    build_expected();
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    repeat (700) @(negedge clk);
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    expected_ops.delete();
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    check(done && fail == 16'd0 && !bist_wen && !bist_ren, "outputs after an aborted run");
    $display("aborted run: idle after rst_n");

    run_march(expected_fail, $sformatf("run with fault %s", fault));

    // every mask bit stuck at enabled, one bank at a time
    if (fault == "mask_on_every") begin
      for (int i = 0; i < 64; i++) begin
        clear_faults();
        mask_on_cfg[i % 16] = 64'd1 << i;
        ->fault_update;
        run_march(16'd1 << (i % 16), $sformatf("mask bit %0d stuck at enabled in bank %0d", i, i % 16));
      end
    end

    // a clean run must clear the sticky bits
    clear_faults();
    run_march(16'd0, "clean run");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
