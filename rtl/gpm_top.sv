// Search unit top level
module gpm_top
  import gpm_pkg::*;
(
  input  logic                       clk,
  input  logic                       ring_clk,
  input  logic                       tck,
  input  logic                       rst_n,
  input  logic                       ring_rst_n,
  input  logic                       trst_n,

  input  logic                       mc_valid,
  output logic                       mc_ready,
  input  logic                       mc_first,
  input  logic [159:0]               mc_data,
  input  logic [3:0]                 mc_size,
  input  logic [7:0]                 mc_tag,

  output logic                       res_valid,
  output logic [63:0]                res_data,

  input  logic                       ring_in_valid,
  input  logic [31:0]                ring_in_data,
  output logic                       ring_out_valid,
  output logic [31:0]                ring_out_data,

  input  logic                       tms,
  input  logic                       tdi,
  output logic                       tdo,

  input  logic                       test_mode,
  input  logic                       scan_en,
  // verilator lint_off UNUSEDSIGNAL
  // the top's own chain inputs are read once scan is inserted
  input  logic [SCAN_TOP_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_TOP_CHAINS-1:0] scan_out
);

  localparam int OWN_CHAIN_BASE = 4 * SCAN_PART_CHAINS;

  logic                      core_rst_n;
  logic                      ring_core_rst_n;

  logic                      cfg_req;
  logic [4:0]                cfg_count;
  logic [PAIR_LIST_BITS-1:0] cfg_pairs;
  logic                      cfg_ack;
  logic                      cfg_need;
  logic                      active_valid;
  logic [4:0]                job_count;
  logic [PAIR_LIST_BITS-1:0] job_pairs;

  logic [1:0]                bist_request;
  logic                      bist_hold;
  logic                      bist_active;
  logic                      bist_start;
  logic                      bist_end;
  logic                      status_done;
  logic                      status_tag;
  logic [47:0]               status_fail;
  logic                      store_done;
  logic [15:0]               store_fail;
  logic                      store_bist_wen;
  logic [6:0]                store_bist_waddr;
  logic [63:0]               store_bist_wdata;
  logic [63:0]               store_bist_wmask;
  logic                      store_bist_ren;
  logic [6:0]                store_bist_raddr;
  logic                      part_bist_start;
  logic [3:0]                part_bist_done;
  logic [31:0]               part_bist_fail;
  logic [3:0]                spine_bist_done;
  logic [31:0]               spine_bist_fail;

  logic                      writer_busy;
  logic                      engine_free;
  logic                      engine_free_next;
  logic                      engine_idle;
  logic                      job_start;
  logic                      job_error;
  logic [1:0]                job_cause;
  logic [3:0]                job_size;
  logic [7:0]                job_tag;
  logic                      job_buffer;

  logic [15:0]               write_enable;
  logic [6:0]                write_address;
  logic [2:0]                write_field;
  logic [159:0]              write_samples;
  logic                      read_enable;
  logic [111:0]              read_address;
  logic [1023:0]             bank_rdata;

  logic [4:0]                phase;
  logic                      load;
  logic                      load_slot;
  logic [2:0]                load_p0;
  logic [2:0]                load_p1;
  logic [3:0]                shape;
  logic                      buffer;
  logic                      seq_next_start;
  logic                      seq_next_slot;
  logic [4:0]                seq_next_pair;
  logic                      error_start;
  logic [1:0]                error_cause;
  logic [7:0]                tag;
  logic [4:0]                count;
  logic [PAIR_LIST_BITS-1:0] pairs;

  logic                      bc_next_valid;
  logic                      bc_next_kind;
  logic                      bc_next_slot;
  logic [4:0]                bc_next_line;
  logic                      bc_next_seg;
  logic                      bc_next_last;
  logic [15:0]               bc_next_mask;
  logic [479:0]              bc_next_data;
  logic                      bc_valid;
  logic                      bc_kind;
  logic                      bc_slot;
  logic [4:0]                bc_line;
  logic                      bc_seg;
  logic                      bc_last;
  logic [15:0]               bc_mask;
  logic [479:0]              bc_data;
  logic                      seq_start;
  logic                      seq_slot;
  logic [3:0]                seq_shape;
  logic [4:0]                seq_pair;

  logic [3:0]                part_best_valid;
  logic [4*COST_BITS-1:0]    part_best_cost;
  logic [23:0]               part_best_split;
  logic [7:0]                part_best_width;
  logic [19:0]               part_best_pair;
  logic [3:0]                best_valid;
  logic [4*COST_BITS-1:0]    best_cost;
  logic [23:0]               best_split;
  logic [7:0]                best_width;
  logic [19:0]               best_pair;

  // resets
  gpm_reset_sync u_rst_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  gpm_reset_sync u_ring_rst_sync (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .test_mode (test_mode),
    .rst_out_n (ring_core_rst_n)
  );

  // configuration
  gpm_ring_node u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_core_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .cfg_req        (cfg_req),
    .cfg_count      (cfg_count),
    .cfg_pairs      (cfg_pairs),
    .cfg_ack        (cfg_ack),
    .cfg_need       (cfg_need)
  );

  gpm_config_sync u_config (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .ring_rst_n   (ring_rst_n),
    .cfg_req      (cfg_req),
    .cfg_count    (cfg_count),
    .cfg_pairs    (cfg_pairs),
    .cfg_ack      (cfg_ack),
    .cfg_need     (cfg_need),
    .job_start    (job_start),
    .active_valid (active_valid),
    .job_count    (job_count),
    .job_pairs    (job_pairs)
  );

  // test access and BIST control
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
    .rst_n        (core_rst_n),
    .bist_request (bist_request),
    .writer_in_cu (writer_busy),
    .engine_free  (engine_idle),
    .bist_hold    (bist_hold),
    .bist_active  (bist_active),
    .bist_start   (bist_start),
    .store_done   (store_done),
    .store_fail   (store_fail),
    .part_done    (spine_bist_done),
    .part_fail    (spine_bist_fail),
    .bist_end     (bist_end),
    .status_done  (status_done),
    .status_tag   (status_tag),
    .status_fail  (status_fail)
  );

  gpm_store_bist u_store_bist (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .start      (bist_start),
    .bist_wen   (store_bist_wen),
    .bist_waddr (store_bist_waddr),
    .bist_wdata (store_bist_wdata),
    .bist_wmask (store_bist_wmask),
    .bist_ren   (store_bist_ren),
    .bist_raddr (store_bist_raddr),
    .bank_rdata (bank_rdata),
    .done       (store_done),
    .fail       (store_fail)
  );

  // writer and store
  gpm_writer u_writer (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .mc_valid         (mc_valid),
    .mc_ready         (mc_ready),
    .mc_first         (mc_first),
    .mc_data          (mc_data),
    .mc_size          (mc_size),
    .mc_tag           (mc_tag),
    .active_valid     (active_valid),
    .bist_hold        (bist_hold),
    .bist_end         (bist_end),
    .engine_free      (engine_free),
    .engine_free_next (engine_free_next),
    .writer_busy      (writer_busy),
    .job_start        (job_start),
    .job_error        (job_error),
    .job_cause        (job_cause),
    .job_size         (job_size),
    .job_tag          (job_tag),
    .job_buffer       (job_buffer),
    .write_enable     (write_enable),
    .write_address    (write_address),
    .write_field      (write_field),
    .write_samples    (write_samples)
  );

  gpm_store u_store (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_field   (write_field),
    .write_samples (write_samples),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .bist_active   (bist_active),
    .bist_wen      (store_bist_wen),
    .bist_waddr    (store_bist_waddr),
    .bist_wdata    (store_bist_wdata),
    .bist_wmask    (store_bist_wmask),
    .bist_ren      (store_bist_ren),
    .bist_raddr    (store_bist_raddr),
    .bank_rdata    (bank_rdata)
  );

  // search schedule
  gpm_sequencer u_sequencer (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .job_start        (job_start),
    .job_error        (job_error),
    .job_cause        (job_cause),
    .job_size         (job_size),
    .job_tag          (job_tag),
    .job_buffer       (job_buffer),
    .job_count        (job_count),
    .job_pairs        (job_pairs),
    .res_valid        (res_valid),
    .engine_free      (engine_free),
    .engine_free_next (engine_free_next),
    .engine_idle      (engine_idle),
    .phase            (phase),
    .load             (load),
    .load_slot        (load_slot),
    .load_p0          (load_p0),
    .load_p1          (load_p1),
    .shape            (shape),
    .buffer           (buffer),
    .seq_next_start   (seq_next_start),
    .seq_next_slot    (seq_next_slot),
    .seq_next_pair    (seq_next_pair),
    .error_start      (error_start),
    .error_cause      (error_cause),
    .tag              (tag),
    .count            (count),
    .pairs            (pairs)
  );

  gpm_pair_reader u_reader (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .load          (load),
    .load_slot     (load_slot),
    .load_p0       (load_p0),
    .load_p1       (load_p1),
    .shape         (shape),
    .buffer        (buffer),
    .phase         (phase),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .bank_rdata    (bank_rdata),
    .bc_next_valid (bc_next_valid),
    .bc_next_kind  (bc_next_kind),
    .bc_next_slot  (bc_next_slot),
    .bc_next_line  (bc_next_line),
    .bc_next_seg   (bc_next_seg),
    .bc_next_last  (bc_next_last),
    .bc_next_mask  (bc_next_mask),
    .bc_next_data  (bc_next_data)
  );

  // spine
  gpm_spine u_spine (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .bc_next_valid   (bc_next_valid),
    .bc_next_kind    (bc_next_kind),
    .bc_next_slot    (bc_next_slot),
    .bc_next_line    (bc_next_line),
    .bc_next_seg     (bc_next_seg),
    .bc_next_last    (bc_next_last),
    .bc_next_mask    (bc_next_mask),
    .bc_next_data    (bc_next_data),
    .bc_valid        (bc_valid),
    .bc_kind         (bc_kind),
    .bc_slot         (bc_slot),
    .bc_line         (bc_line),
    .bc_seg          (bc_seg),
    .bc_last         (bc_last),
    .bc_mask         (bc_mask),
    .bc_data         (bc_data),
    .seq_next_start  (seq_next_start),
    .seq_next_slot   (seq_next_slot),
    .seq_next_shape  (shape),
    .seq_next_pair   (seq_next_pair),
    .seq_start       (seq_start),
    .seq_slot        (seq_slot),
    .seq_shape       (seq_shape),
    .seq_pair        (seq_pair),
    .part_best_valid (part_best_valid),
    .part_best_cost  (part_best_cost),
    .part_best_split (part_best_split),
    .part_best_width (part_best_width),
    .part_best_pair  (part_best_pair),
    .best_valid      (best_valid),
    .best_cost       (best_cost),
    .best_split      (best_split),
    .best_width      (best_width),
    .best_pair       (best_pair),
    .bist_next_start (bist_start),
    .part_bist_done  (part_bist_done),
    .part_bist_fail  (part_bist_fail),
    .bist_start      (part_bist_start),
    .bist_done       (spine_bist_done),
    .bist_fail       (spine_bist_fail)
  );

  // partitions
  gpm_part u_part0 (
    .clk        (clk),
    .rst_n      (core_rst_n),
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
    .best_valid (part_best_valid[0]),
    .best_cost  (part_best_cost[19:0]),
    .best_split (part_best_split[5:0]),
    .best_width (part_best_width[1:0]),
    .best_pair  (part_best_pair[4:0]),
    .bist_start (part_bist_start),
    .bist_done  (part_bist_done[0]),
    .bist_fail  (part_bist_fail[7:0]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[0 * SCAN_PART_CHAINS +: SCAN_PART_CHAINS]),
    .scan_out   (scan_out[0 * SCAN_PART_CHAINS +: SCAN_PART_CHAINS])
  );

  gpm_part u_part1 (
    .clk        (clk),
    .rst_n      (core_rst_n),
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
    .best_valid (part_best_valid[1]),
    .best_cost  (part_best_cost[39:20]),
    .best_split (part_best_split[11:6]),
    .best_width (part_best_width[3:2]),
    .best_pair  (part_best_pair[9:5]),
    .bist_start (part_bist_start),
    .bist_done  (part_bist_done[1]),
    .bist_fail  (part_bist_fail[15:8]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[1 * SCAN_PART_CHAINS +: SCAN_PART_CHAINS]),
    .scan_out   (scan_out[1 * SCAN_PART_CHAINS +: SCAN_PART_CHAINS])
  );

  gpm_part u_part2 (
    .clk        (clk),
    .rst_n      (core_rst_n),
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
    .best_valid (part_best_valid[2]),
    .best_cost  (part_best_cost[59:40]),
    .best_split (part_best_split[17:12]),
    .best_width (part_best_width[5:4]),
    .best_pair  (part_best_pair[14:10]),
    .bist_start (part_bist_start),
    .bist_done  (part_bist_done[2]),
    .bist_fail  (part_bist_fail[23:16]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[2 * SCAN_PART_CHAINS +: SCAN_PART_CHAINS]),
    .scan_out   (scan_out[2 * SCAN_PART_CHAINS +: SCAN_PART_CHAINS])
  );

  gpm_part u_part3 (
    .clk        (clk),
    .rst_n      (core_rst_n),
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
    .best_valid (part_best_valid[3]),
    .best_cost  (part_best_cost[79:60]),
    .best_split (part_best_split[23:18]),
    .best_width (part_best_width[7:6]),
    .best_pair  (part_best_pair[19:15]),
    .bist_start (part_bist_start),
    .bist_done  (part_bist_done[3]),
    .bist_fail  (part_bist_fail[31:24]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3 * SCAN_PART_CHAINS +: SCAN_PART_CHAINS]),
    .scan_out   (scan_out[3 * SCAN_PART_CHAINS +: SCAN_PART_CHAINS])
  );
  // merge
  gpm_merge u_merge (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .best_valid   (best_valid),
    .best_cost    (best_cost),
    .best_split   (best_split),
    .best_width   (best_width),
    .best_pair    (best_pair),
    .error_start  (error_start),
    .error_cause  (error_cause),
    .size         (shape),
    .tag          (tag),
    .count        (count),
    .pairs        (pairs),
    .res_valid    (res_valid),
    .res_data     (res_data)
  );

  // Tie the top's own chain ends until scan insertion replaces them.
  assign scan_out[SCAN_TOP_CHAINS-1:OWN_CHAIN_BASE] = '0;

endmodule
