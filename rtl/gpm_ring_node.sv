// Configuration ring node
module gpm_ring_node
  import gpm_pkg::*;
(
  input  logic                      ring_clk,
  input  logic                      ring_rst_n,
  input  logic                      ring_in_valid,
  input  logic [31:0]               ring_in_data,
  output logic                      ring_out_valid,
  output logic [31:0]               ring_out_data,
  output logic                      cfg_req,
  output logic [4:0]                cfg_count,
  output logic [PAIR_LIST_BITS-1:0] cfg_pairs,
  input  logic                      cfg_ack,
  input  logic                      cfg_need
);

  localparam logic [15:0] RING_ID = 16'h4750;
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_PAIR_COUNT = 8'h02;
  localparam logic [7:0] ADDR_PAIR_BASE = 8'h10;
  localparam logic [4:0] COUNT_MAX = 5'(PAIR_MAX);
  localparam logic [2:0] INDEX_MAX = 3'd4;

  typedef enum logic [1:0] {
    IDLE,
    ARM,
    REQUEST,
    RELEASE
  } handshake_t;

  // list the distinct ordered pairs in increasing (P0, P1) order
  function automatic logic [PAIR_LIST_BITS-1:0] reset_pairs();
    logic [PAIR_LIST_BITS-1:0] pairs;
    int slot;
    pairs = '0;
    slot = 0;
    for (int p0 = 0; p0 < 5; p0++) begin
      for (int p1 = 0; p1 < 5; p1++) begin
        if (p0 != p1) begin
          pairs[6*slot +: 6] = {3'(p1), 3'(p0)};
          slot++;
        end
      end
    end
    return pairs;
  endfunction

  localparam logic [PAIR_LIST_BITS-1:0] RESET_PAIRS = reset_pairs();

  logic                      word_write;
  logic                      word_done;
  logic [5:0]                word_hop;
  logic [7:0]                word_address;
  logic [15:0]               word_data;
  logic                      execute;
  logic                      write_enable;
  logic [15:0]               read_value;
  logic [31:0]               forward_word;
  logic [4:0]                count_clamped;
  logic [2:0]                p0_clamped;
  logic [2:0]                p1_clamped;
  logic [4:0]                shadow_count;
  logic [PAIR_LIST_BITS-1:0] shadow_pairs;
  logic                      commit;
  logic                      clear_overrun;
  logic                      overrun;
  logic                      pending;
  logic                      committed_is_reset;
  logic                      start_transfer;
  logic                      ack_synced;
  logic                      need_synced;
  handshake_t                handshake;

  // split the incoming word
  assign word_write = ring_in_data[31];
  assign word_done = ring_in_data[30];
  assign word_hop = ring_in_data[29:24];
  assign word_address = ring_in_data[23:16];
  assign word_data = ring_in_data[15:0];

  assign execute = ring_in_valid & ~word_done & (word_hop == 6'd0);
  assign write_enable = execute & word_write;

  // clamp written values
  assign count_clamped = (word_data == 16'd0) ? 5'd1 : (word_data > 16'(PAIR_MAX)) ? COUNT_MAX : word_data[4:0];
  assign p0_clamped = (word_data[2:0] > INDEX_MAX) ? INDEX_MAX : word_data[2:0];
  assign p1_clamped = (word_data[6:4] > INDEX_MAX) ? INDEX_MAX : word_data[6:4];

  // select the read value
  always_comb begin
    read_value = 16'd0;
    if (word_address == ADDR_ID) begin
      read_value = RING_ID;
    end
    if (word_address == ADDR_CTRL) begin
      read_value = {14'd0, overrun, pending};
    end
    if (word_address == ADDR_PAIR_COUNT) begin
      read_value = {11'd0, shadow_count};
    end
    for (int j = 0; j < PAIR_MAX; j++) begin
      if (word_address == ADDR_PAIR_BASE + 8'(j)) begin
        read_value = {9'd0, shadow_pairs[6*j+3 +: 3], 1'b0, shadow_pairs[6*j +: 3]};
      end
    end
  end

  // build the forwarded word
  always_comb begin
    forward_word = ring_in_data;
    if (!word_done && word_hop != 6'd0) begin
      forward_word[29:24] = word_hop - 6'd1;
    end
    if (execute) begin
      forward_word[30] = 1'b1;
      if (!word_write) begin
        forward_word[15:0] = read_value;
      end
    end
  end

  // forward one word a cycle
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 32'd0;
    end else begin
      ring_out_valid <= ring_in_valid;
      if (ring_in_valid) begin
        ring_out_data <= forward_word;
      end
    end
  end

  // write the shadow registers
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      shadow_count <= COUNT_MAX;
      shadow_pairs <= RESET_PAIRS;
    end else if (write_enable) begin
      if (word_address == ADDR_PAIR_COUNT) begin
        shadow_count <= count_clamped;
      end
      for (int j = 0; j < PAIR_MAX; j++) begin
        if (word_address == ADDR_PAIR_BASE + 8'(j)) begin
          shadow_pairs[6*j +: 6] <= {p1_clamped, p0_clamped};
        end
      end
    end
  end

  // synchronize acknowledge and need
  gpm_sync u_sync_ack (
    .clk (ring_clk),
    .d   (cfg_ack),
    .q   (ack_synced)
  );

  gpm_sync u_sync_need (
    .clk (ring_clk),
    .d   (cfg_need),
    .q   (need_synced)
  );

  assign commit = write_enable & (word_address == ADDR_CTRL) & word_data[0];
  assign clear_overrun = write_enable & (word_address == ADDR_CTRL) & word_data[1];
  assign pending = handshake != IDLE;

  // let a commit win over a resend in the same cycle
  assign start_transfer = ring_rst_n & (handshake == IDLE) & (commit | need_synced);

  // run the four-phase request
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      handshake <= IDLE;
      cfg_req <= 1'b0;
    end else begin
      case (handshake)
        IDLE: begin
          if (start_transfer) begin
            handshake <= ARM;
          end
        end
        ARM: begin
          if (!ack_synced) begin
            handshake <= REQUEST;
            cfg_req <= 1'b1;
          end
        end
        REQUEST: begin
          if (ack_synced) begin
            handshake <= RELEASE;
            cfg_req <= 1'b0;
          end
        end
        default: begin
          if (!ack_synced) begin
            handshake <= IDLE;
          end
        end
      endcase
    end
  end

  // record an ignored commit
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      overrun <= 1'b0;
    end else if (commit && pending) begin
      overrun <= 1'b1;
    end else if (clear_overrun) begin
      overrun <= 1'b0;
    end
  end

  // The committed set has no reset, so that a ring reset during a transfer
  // cannot change the data that the clk side may still be capturing. The
  // flag stands for the reset value, which is loaded when a resend starts.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      committed_is_reset <= 1'b1;
    end else if (start_transfer) begin
      committed_is_reset <= 1'b0;
    end
  end

  // load the committed set
  always_ff @(posedge ring_clk) begin
    if (start_transfer) begin
      if (commit) begin
        cfg_count <= shadow_count;
        cfg_pairs <= shadow_pairs;
      end else if (committed_is_reset) begin
        cfg_count <= COUNT_MAX;
        cfg_pairs <= RESET_PAIRS;
      end
    end
  end

endmodule
