// Scan capture testbench
`timescale 1ns / 1ps
module capture_tb;

  `include "capture_chains.svh"

  localparam real SHIFT_HALF_NS = 5.0;
  localparam real CAPTURE_HIGH_NS = 0.471;
  localparam real CAPTURE_LOW_NS = 0.472;

  function automatic int longest();
    int result = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LENGTH[chain] > result) begin
        result = LENGTH[chain];
      end
    end
    return result;
  endfunction

  function automatic int shortest();
    int result = LENGTH[0];
    for (int chain = 1; chain < CHAINS; chain++) begin
      if (LENGTH[chain] < result) begin
        result = LENGTH[chain];
      end
    end
    return result;
  endfunction

  localparam int CYCLES = longest();

  logic              clk = 1'b0;
  logic              ref_clk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  wire  [CHAINS-1:0] ref_scan_out;

  // functional inputs, the same in both instances
  logic [159:0] mc_data;
  logic [3:0]   mc_size;
  logic [7:0]   mc_tag;
  logic [31:0]  ring_in_data;
  logic         mc_valid;
  logic         mc_first;
  logic         ring_in_valid;

  // unused outputs
  wire        mc_ready [2];
  wire        res_valid [2];
  wire [63:0] res_data [2];
  wire        ring_out_valid [2];
  wire [31:0] ring_out_data [2];
  wire        tdo [2];

  // Hold trst_n low and tck stopped, so that the unscanned TAP flops stay in reset.
  gpm_top dut (
    .clk            (clk),
    .ring_clk       (clk),
    .rst_n          (1'b1),
    .ring_rst_n     (1'b1),
    .tck            (1'b0),
    .trst_n         (1'b0),
    .tms            (1'b1),
    .tdi            (1'b0),
    .tdo            (tdo[0]),
    .mc_valid       (mc_valid),
    .mc_ready       (mc_ready[0]),
    .mc_first       (mc_first),
    .mc_data        (mc_data),
    .mc_size        (mc_size),
    .mc_tag         (mc_tag),
    .res_valid      (res_valid[0]),
    .res_data       (res_data[0]),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid[0]),
    .ring_out_data  (ring_out_data[0]),
    .test_mode      (1'b1),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // reference instance, clocked once in capture from the state forced into it
  gpm_top ref_top (
    .clk            (ref_clk),
    .ring_clk       (ref_clk),
    .rst_n          (1'b1),
    .ring_rst_n     (1'b1),
    .tck            (1'b0),
    .trst_n         (1'b0),
    .tms            (1'b1),
    .tdi            (1'b0),
    .tdo            (tdo[1]),
    .mc_valid       (mc_valid),
    .mc_ready       (mc_ready[1]),
    .mc_first       (mc_first),
    .mc_data        (mc_data),
    .mc_size        (mc_size),
    .mc_tag         (mc_tag),
    .res_valid      (res_valid[1]),
    .res_data       (res_data[1]),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid[1]),
    .ring_out_data  (ring_out_data[1]),
    .test_mode      (1'b1),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (ref_scan_out)
  );

  logic [31:0] table_word [FLOPS];
  int          first [CHAINS];
  bit          load_invert [FLOPS];
  bit          unload_invert [FLOPS];
  bit          sent [CHAINS][CYCLES];
  bit          loaded [FLOPS];
  bit          dut_state [FLOPS];
  bit          ref_state [FLOPS];
  int unsigned stream [CHAINS];

  `include "capture_tasks.svh"

  function automatic bit next_bit(int chain);
    stream[chain] ^= stream[chain] << 13;
    stream[chain] ^= stream[chain] >> 17;
    stream[chain] ^= stream[chain] << 5;
    return stream[chain][0];
  endfunction

  // one shift cycle, inputs driven with clk low and outputs strobed just ahead of the edge
  task automatic shift_cycle();
    #(SHIFT_HALF_NS - 1.0);
    clk = 1'b1;
    #(SHIFT_HALF_NS);
    clk = 1'b0;
    #1.0;
  endtask

  initial begin
    string       table_file;
    int          corrupt = -1;
    int          load_errors = 0;
    int          capture_errors = 0;
    int          unload_errors = 0;
    int          changed = 0;
    int          checked = 0;
    int          flop;
    logic [31:0] word;
    bit          expected;

    if (!$value$plusargs("table=%s", table_file)) begin
      $display("CAPTURE FAIL gpm_top: no +table");
      $finish;
    end
    void'($value$plusargs("corrupt_flop=%d", corrupt));
    $readmemh(table_file, table_word);

    // check the table against the chain lengths
    first[0] = 0;
    for (int chain = 1; chain < CHAINS; chain++) begin
      first[chain] = first[chain - 1] + LENGTH[chain - 1];
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < LENGTH[chain]; position++) begin
        word = table_word[first[chain] + position];
        if ($isunknown(word) || word[31:24] != 8'(chain) || word[23:8] != 16'(position)) begin
          $display("CAPTURE FAIL gpm_top: table entry %0d is %h, expected chain %0d position %0d",
                   first[chain] + position, word, chain, position);
          $finish;
        end
        load_invert[first[chain] + position] = word[4];
        unload_invert[first[chain] + position] = word[0];
      end
    end

    mc_data = {5{32'h6a09_e667}};
    mc_size = 4'b0101;
    mc_tag = 8'h3c;
    mc_valid = 1'b1;
    mc_first = 1'b1;
    ring_in_valid = 1'b1;
    ring_in_data = 32'hbb67_ae85;
    for (int chain = 0; chain < CHAINS; chain++) begin
      stream[chain] = 32'h9e37_79b9 ^ (chain * 32'h0101_0101 + 1);
    end
    $display("capture gpm_top: %0d chains of %0d to %0d flops, %0d flops in all", CHAINS, shortest(), CYCLES, FLOPS);

    // load every chain
    #1.0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][cycle] = next_bit(chain);
        scan_in[chain] = sent[chain][cycle];
      end
      shift_cycle();
      if (cycle % 250 == 249) begin
        $display("capture gpm_top: %0d load cycles", cycle + 1);
      end
    end
    scan_en = 1'b0;

    // check the loaded state against the bits sent
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < LENGTH[chain]; position++) begin
        flop = first[chain] + position;
        loaded[flop] = sent[chain][CYCLES - 1 - position] ^ load_invert[flop];
      end
    end
    sample_dut();
    for (flop = 0; flop < FLOPS; flop++) begin
      if (dut_state[flop] != loaded[flop]) begin
        load_errors++;
      end
    end
    $display("capture gpm_top: %0d cycles loaded, %0d of %0d flops differ from the bits sent", CYCLES, load_errors,
             FLOPS);

    // force the loaded state into the reference
    force_ref();
    copy_unscanned();
    #(SHIFT_HALF_NS);

    // one capture pulse in both instances
    clk = 1'b1;
    ref_clk = 1'b1;
    #(CAPTURE_HIGH_NS);
    clk = 1'b0;
    ref_clk = 1'b0;
    #(CAPTURE_LOW_NS);
    sample_ref();
    sample_dut();
    for (flop = 0; flop < FLOPS; flop++) begin
      if (ref_state[flop] != loaded[flop]) begin
        changed++;
      end
      if (dut_state[flop] != ref_state[flop]) begin
        capture_errors++;
      end
    end
    $display("capture gpm_top: capture changed %0d flops, %0d flops differ from the reference", changed,
             capture_errors);
    if (corrupt >= 0 && corrupt < FLOPS) begin
      ref_state[corrupt] = !ref_state[corrupt];
      $display("capture gpm_top: expectation of flop %0d inverted on request", corrupt);
    end

    // unload and compare with the reference
    #(SHIFT_HALF_NS);
    scan_en = 1'b1;
    #(SHIFT_HALF_NS - CAPTURE_LOW_NS);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = next_bit(chain);
      end
      #(SHIFT_HALF_NS - 2.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < LENGTH[chain]) begin
          flop = first[chain] + LENGTH[chain] - 1 - cycle;
          expected = ref_state[flop] ^ unload_invert[flop];
          checked++;
          if (scan_out[chain] !== expected) begin
            if (unload_errors < 10) begin
              $display("capture gpm_top: chain %0d unload cycle %0d (flop %0d) reads %b, expected %b", chain, cycle,
                       LENGTH[chain] - 1 - cycle, scan_out[chain], expected);
            end
            unload_errors++;
          end
        end
      end
      #1.0;
      clk = 1'b1;
      #(SHIFT_HALF_NS);
      clk = 1'b0;
      #1.0;
      if (cycle % 250 == 249) begin
        $display("capture gpm_top: %0d unload cycles, %0d bits checked", cycle + 1, checked);
      end
    end

    if (load_errors == 0 && capture_errors == 0 && unload_errors == 0 && changed > 0 && checked == FLOPS) begin
      $display("CAPTURE PASS gpm_top: %0d chains of %0d to %0d flops, %0d flops loaded, %0d changed by the capture, %0d of %0d unloaded bits as the reference",
               CHAINS, shortest(), CYCLES, FLOPS, changed, checked, FLOPS);
    end else begin
      $display("CAPTURE FAIL gpm_top: %0d load, %0d capture and %0d unload mismatches, %0d changed by the capture, %0d of %0d bits checked",
               load_errors, capture_errors, unload_errors, changed, checked, FLOPS);
    end
    $finish;
  end

endmodule
