// Configuration crossing into clk
module gpm_config_sync
  import gpm_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      ring_rst_n,
  input  logic                      cfg_req,
  input  logic [4:0]                cfg_count,
  input  logic [PAIR_LIST_BITS-1:0] cfg_pairs,
  output logic                      cfg_ack,
  output logic                      cfg_need,
  input  logic                      job_start,
  output logic                      active_valid,
  output logic [4:0]                job_count,
  output logic [PAIR_LIST_BITS-1:0] job_pairs
);

  logic                      req_synced;
  logic                      ring_running;
  logic [1:0]                high_cycles;
  logic                      capture;
  logic                      apply;
  logic                      job_started;
  logic                      staged_valid;
  logic [4:0]                staged_count;
  logic [PAIR_LIST_BITS-1:0] staged_pairs;
  logic [4:0]                active_count;
  logic [PAIR_LIST_BITS-1:0] active_pairs;

  // synchronize the request
  gpm_sync u_sync_req (
    .clk (clk),
    .d   (cfg_req),
    .q   (req_synced)
  );

  // Take no request while the ring reset port is asserted. At power-up rst_n
  // can end before the ring reset has cleared cfg_req, whose power-up value
  // would otherwise be captured as a request.
  gpm_sync u_sync_ring_reset (
    .clk (clk),
    .d   (ring_rst_n),
    .q   (ring_running)
  );

  // capture on the third cycle of a seen request
  assign capture = rst_n & ring_running & req_synced & (high_cycles == 2'd2) & ~cfg_ack;

  // Apply a staged set one edge after the job start, so that the late job
  // start drives one flop and not the enables of the active set. The job
  // takes the staged set through the job outputs at its own start edge.
  always_ff @(posedge clk) begin
    job_started <= rst_n & job_start;
  end

  assign apply = staged_valid & (~active_valid | job_started);

  // count request cycles
  always_ff @(posedge clk) begin
    if (!rst_n || !ring_running || !req_synced) begin
      high_cycles <= 2'd0;
    end else if (high_cycles != 2'd2) begin
      high_cycles <= high_cycles + 2'd1;
    end
  end

  // drive acknowledge and need
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
      cfg_need <= 1'b1;
    end else begin
      if (!req_synced) begin
        cfg_ack <= 1'b0;
      end else if (capture) begin
        cfg_ack <= 1'b1;
      end
      if (capture) begin
        cfg_need <= 1'b0;
      end
    end
  end

  // track staged and active sets
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_valid <= 1'b0;
      active_valid <= 1'b0;
    end else begin
      if (capture) begin
        staged_valid <= 1'b1;
      end else if (apply) begin
        staged_valid <= 1'b0;
      end
      if (apply) begin
        active_valid <= 1'b1;
      end
    end
  end

  // stage the ring data
  always_ff @(posedge clk) begin
    if (capture) begin
      staged_count <= cfg_count;
      staged_pairs <= cfg_pairs;
    end
  end

  // apply the staged set
  always_ff @(posedge clk) begin
    if (apply) begin
      active_count <= staged_count;
      active_pairs <= staged_pairs;
    end
  end

  // select the set of a job that starts now
  assign job_count = staged_valid ? staged_count : active_count;
  assign job_pairs = staged_valid ? staged_pairs : active_pairs;

endmodule
