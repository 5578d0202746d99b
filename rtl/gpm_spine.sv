// Spine registers
module gpm_spine
  import gpm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   bc_next_valid,
  input  logic                   bc_next_kind,
  input  logic                   bc_next_slot,
  input  logic [4:0]             bc_next_line,
  input  logic                   bc_next_seg,
  input  logic                   bc_next_last,
  input  logic [15:0]            bc_next_mask,
  input  logic [479:0]           bc_next_data,
  output logic                   bc_valid,
  output logic                   bc_kind,
  output logic                   bc_slot,
  output logic [4:0]             bc_line,
  output logic                   bc_seg,
  output logic                   bc_last,
  output logic [15:0]            bc_mask,
  output logic [479:0]           bc_data,

  input  logic                   seq_next_start,
  input  logic                   seq_next_slot,
  input  logic [3:0]             seq_next_shape,
  input  logic [4:0]             seq_next_pair,
  output logic                   seq_start,
  output logic                   seq_slot,
  output logic [3:0]             seq_shape,
  output logic [4:0]             seq_pair,

  input  logic [3:0]             part_best_valid,
  input  logic [4*COST_BITS-1:0] part_best_cost,
  input  logic [23:0]            part_best_split,
  input  logic [7:0]             part_best_width,
  input  logic [19:0]            part_best_pair,
  output logic [3:0]             best_valid,
  output logic [4*COST_BITS-1:0] best_cost,
  output logic [23:0]            best_split,
  output logic [7:0]             best_width,
  output logic [19:0]            best_pair,

  input  logic                   bist_next_start,
  input  logic [3:0]             part_bist_done,
  input  logic [31:0]            part_bist_fail,
  output logic                   bist_start,
  output logic [3:0]             bist_done,
  output logic [31:0]            bist_fail
);

  logic bc_clk;

  // broadcast launch
  gpm_clock_gate u_bc_gate (
    .clk         (clk),
    .enable      (bc_next_valid),
    .test_enable (scan_en),
    .gated_clk   (bc_clk)
  );

  always_ff @(posedge bc_clk) begin
    bc_kind <= bc_next_kind;
    bc_slot <= bc_next_slot;
    bc_line <= bc_next_line;
    bc_seg  <= bc_next_seg;
    bc_last <= bc_next_last;
    bc_mask <= bc_next_mask;
    bc_data <= bc_next_data;
  end

  // valid and start pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bc_valid   <= 1'b0;
      seq_start  <= 1'b0;
      best_valid <= 4'd0;
      bist_start <= 1'b0;
    end else begin
      bc_valid   <= bc_next_valid;
      seq_start  <= seq_next_start;
      best_valid <= part_best_valid;
      bist_start <= bist_next_start;
    end
  end

  // sequencer, results and BIST status
  always_ff @(posedge clk) begin
    seq_slot   <= seq_next_slot;
    seq_shape  <= seq_next_shape;
    seq_pair   <= seq_next_pair;
    best_cost  <= part_best_cost;
    best_split <= part_best_split;
    best_width <= part_best_width;
    best_pair  <= part_best_pair;
    bist_done  <= part_bist_done;
    bist_fail  <= part_bist_fail;
  end

endmodule
