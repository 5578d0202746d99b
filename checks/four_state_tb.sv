// Four-state reset testbench
`timescale 1ns / 1ps

module four_state_tb;

  import gpm_pkg::*;

  localparam int IDLE_CYCLES = 300;
  localparam int TAIL_CYCLES = 100;
  localparam logic [3:0] CU_SIZE = 4'b0000;
  localparam int CU_BEATS = 24;
  localparam logic [7:0] CU_TAG = 8'h5a;
  localparam int PAIR_COUNT = 1;
  localparam int LATENCY = 204 + 32 * PAIR_COUNT * 8;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n;
  logic ring_rst_n;
  logic trst_n;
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
  logic [SCAN_TOP_CHAINS-1:0] scan_in = '0;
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
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Reset lengths default to the minimum of each reset
  int rst_cycles = 8;
  int ring_rst_cycles = 4;
  real trst_ns = 10.0;

  // clocks, tck stays low throughout
  real clk_period = 0.943;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    #0.3;
    forever begin
      clk = 1'b1;
      #(clk_period / 2.0);
      clk = 1'b0;
      #(clk_period / 2.0);
    end
  end

  initial begin
    #1.7;
    forever begin
      ring_clk = 1'b1;
      #2.5;
      ring_clk = 1'b0;
      #2.5;
    end
  end

  // checks
  bit checking = 1'b0;
  int checked = 0;
  int unknown = 0;
  int cycle = 0;

  task automatic check_known(input string name, input logic reduced);
    checked++;
    if (reduced === 1'bx || reduced === 1'bz) begin
      unknown++;
      if (unknown <= 10) begin
        $display("four_state: %s unknown in cycle %0d (%0t)", name, cycle, $realtime);
      end
    end
  endtask

  task automatic check_value(input string name, input logic value, input logic expected);
    checked++;
    if (value !== expected) begin
      unknown++;
      if (unknown <= 10) begin
        $display("four_state: %s is %b, expected %b, in cycle %0d (%0t)", name, value, expected, cycle, $realtime);
      end
    end
  endtask

  task automatic check_all();
    check_known("mc_ready", mc_ready);
    check_known("res_valid", res_valid);
    check_known("ring_out_valid", ring_out_valid);
    check_value("tdo", tdo, 1'b0);
    check_known("u_part0.best_valid", dut.u_part0.best_valid);
    check_known("u_part1.best_valid", dut.u_part1.best_valid);
    check_known("u_part2.best_valid", dut.u_part2.best_valid);
    check_known("u_part3.best_valid", dut.u_part3.best_valid);
    check_value("u_part0.bist_done", dut.u_part0.bist_done, 1'b1);
    check_value("u_part1.bist_done", dut.u_part1.bist_done, 1'b1);
    check_value("u_part2.bist_done", dut.u_part2.bist_done, 1'b1);
    check_value("u_part3.bist_done", dut.u_part3.bist_done, 1'b1);
    check_known("u_part0.bist_fail", ^dut.u_part0.bist_fail);
    check_known("u_part1.bist_fail", ^dut.u_part1.bist_fail);
    check_known("u_part2.bist_fail", ^dut.u_part2.bist_fail);
    check_known("u_part3.bist_fail", ^dut.u_part3.bist_fail);

    // registers inside the top, listed for the RTL or the netlist
    `include "internal_checks.svh"
  endtask

  always @(posedge clk) begin
    cycle++;
  end

  always @(negedge clk) begin
    if (checking) begin
      check_all();
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      check_all();
    end
  end

  // End the run with the unknowns counted so far
  task automatic stop(input string reason);
    $display("four_state: %0d checks in %0d cycles, %0d unknown or wrong", checked, cycle, unknown);
    $display("FOUR_STATE FAIL: %s", reason);
    $finish;
  endtask

  // ring access
  logic [31:0] ring_returned [$];

  always @(posedge ring_clk) begin
    if (checking && ring_out_valid === 1'b1) begin
      ring_returned.push_back(ring_out_data);
    end
  end

  task automatic ring_access(input logic write, input logic [7:0] address, input logic [15:0] data,
                             output logic [31:0] back);
    ring_returned.delete();
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {write, 1'b0, 6'd0, address, data};
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    repeat (4) @(negedge ring_clk);
    back = ring_returned.size() > 0 ? ring_returned[0] : 'x;
    if (ring_returned.size() != 1 || back[30] !== 1'b1) begin
      stop($sformatf("ring word %h came back %0d times", {write, 1'b0, 6'd0, address, data},
                     ring_returned.size()));
    end
  endtask

  // stimulus
  logic [31:0] back;
  int beats;
  int result_edge;
  int tries;

  initial begin
    void'($value$plusargs("rst_cycles=%d", rst_cycles));
    void'($value$plusargs("ring_rst_cycles=%d", ring_rst_cycles));
    void'($value$plusargs("trst_ns=%f", trst_ns));
    $display("four_state: resets for %0d clk, %0d ring_clk and %0.1f ns with tck stopped", rst_cycles,
             ring_rst_cycles, trst_ns);

    // Apply the resets at their minimum lengths
    // They start unknown and fall at time 0, since an asynchronous reset in the RTL acts on its edge.
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    trst_n = 1'b0;
    fork
      begin
        #(trst_ns);
        trst_n = 1'b1;
      end
      begin
        repeat (ring_rst_cycles) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
      begin
        repeat (rst_cycles) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
    join
    checking = 1'b1;
    $display("four_state: resets released in cycle %0d (%0t), checking from here", cycle, $realtime);

    // Stay idle
    repeat (IDLE_CYCLES) @(negedge clk);
    if (mc_ready !== 1'b1) begin
      stop($sformatf("mc_ready is %b %0d cycles after reset", mc_ready, IDLE_CYCLES));
    end
    $display("four_state: idle for %0d cycles, mc_ready high", IDLE_CYCLES);

    // Commit one pair through the ring
    ring_access(1'b1, 8'h02, 16'(PAIR_COUNT), back);
    ring_access(1'b1, 8'h01, 16'h0001, back);
    tries = 0;
    do begin
      repeat (8) @(negedge ring_clk);
      ring_access(1'b0, 8'h01, 16'h0000, back);
      tries++;
    end while (back[0] !== 1'b0 && tries < 20);
    if (back[0] !== 1'b0) begin
      stop($sformatf("commit still pending after %0d reads", tries));
    end
    $display("four_state: N = %0d committed through the ring", PAIR_COUNT);

    // Send one 8x8 CU
    beats = 0;
    while (beats < CU_BEATS) begin
      @(negedge clk);
      mc_valid = 1'b1;
      mc_first = beats == 0;
      mc_size = CU_SIZE;
      mc_tag = CU_TAG;
      for (int k = 0; k < 16; k++) begin
        mc_data[10 * k +: 10] = 10'((beats * 37 + k * 101) % 1024);
      end
      @(posedge clk);
      if (mc_ready === 1'b1) begin
        beats++;
      end
    end
    @(negedge clk);
    mc_valid = 1'b0;
    mc_first = 1'b0;
    $display("four_state: %0d beats sent", CU_BEATS);

    // Count the edges from the final beat to the result
    // Both are taken as sampled at a rising edge.
    result_edge = -1;
    for (int edges = 1; edges <= 4 * LATENCY && result_edge < 0; edges++) begin
      @(posedge clk);
      if (res_valid === 1'b1) begin
        result_edge = edges;
        $display("four_state: result %h at edge %0d after the final beat", res_data, result_edge);
      end
    end
    repeat (TAIL_CYCLES) @(negedge clk);

    // Report
    $display("four_state: %0d checks in %0d cycles", checked, cycle);
    if (unknown != 0) begin
      $display("FOUR_STATE FAIL: %0d checks found an unknown or wrong control output", unknown);
    end else if (result_edge < 0) begin
      $display("FOUR_STATE FAIL: no result within %0d cycles", 4 * LATENCY);
    end else if (result_edge != LATENCY || (^res_data) === 1'bx || res_data[55:51] != 5'(PAIR_COUNT)) begin
      $display("FOUR_STATE FAIL: result %h at edge %0d, expected N = %0d at edge %0d", res_data, result_edge,
               PAIR_COUNT, LATENCY);
    end else begin
      $display("FOUR_STATE PASS: %0d checks, no control output unknown after reset", checked);
    end
    $finish;
  end

endmodule
