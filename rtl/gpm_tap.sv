// Test access port
module gpm_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic [1:0]  bist_request,
  input  logic        bist_done,
  input  logic        bist_tag,
  input  logic [47:0] bist_fail
);

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL = 4'b0100;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0101;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;
  localparam logic [31:0] IDCODE = 32'h14750001;
  localparam int STATUS_BITS = 49;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t             state;
  tap_state_t             state_next;
  logic [3:0]             instruction;
  logic [3:0]             ir_shift;
  logic [STATUS_BITS-1:0] dr_shift;
  logic [STATUS_BITS-1:0] dr_shifted;
  logic [STATUS_BITS-1:0] status;
  logic                   select_idcode;
  logic                   select_status;
  logic                   bist_start;
  logic                   current;
  logic                   copy;
  logic                   done_synced;
  logic                   tag_synced;

  // step the controller
  always_comb begin
    state_next = state;
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      default:          state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // capture, shift and update the instruction
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= 4'd0;
      instruction <= IR_IDCODE;
    end else begin
      if (state == CAPTURE_IR) begin
        ir_shift <= IR_CAPTURE;
      end else if (state == SHIFT_IR) begin
        ir_shift <= {tdi, ir_shift[3:1]};
      end
      if (state == TEST_LOGIC_RESET) begin
        instruction <= IR_IDCODE;
      end else if (state == UPDATE_IR) begin
        instruction <= ir_shift;
      end
    end
  end

  // decode the 32-bit and 49-bit registers, every other code has one bit
  assign select_idcode = instruction == IR_IDCODE;
  assign select_status = instruction == IR_BIST_STATUS;

  // enter tdi at the top bit of the selected register
  always_comb begin
    dr_shifted = {tdi, dr_shift[STATUS_BITS-1:1]};
    if (select_idcode) begin
      dr_shifted[31] = tdi;
    end else if (!select_status) begin
      dr_shifted[0] = tdi;
    end
  end

  // capture and shift the data register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      if (select_idcode) begin
        dr_shift <= {17'd0, IDCODE};
      end else if (select_status) begin
        dr_shift <= status;
      end else begin
        dr_shift <= '0;
      end
    end else if (state == SHIFT_DR) begin
      dr_shift <= dr_shifted;
    end
  end

  // drive tdo on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

  // synchronize done and tag
  gpm_sync u_sync_done (
    .clk (tck),
    .d   (bist_done),
    .q   (done_synced)
  );

  gpm_sync u_sync_tag (
    .clk (tck),
    .d   (bist_tag),
    .q   (tag_synced)
  );

  assign bist_start = (state == UPDATE_DR) & (instruction == IR_BIST_CTRL) & dr_shift[0];

  // A start moves the request to the other line, so the clk side always sees
  // a rising edge even while tck is stopped. The stale done of an earlier run
  // carries the other line's tag, and clk clears it once that line is low.
  // The fail bits are sampled raw, because clk changes them only when done
  // rises and holds them until the next start.
  assign copy = bist_request[current] & done_synced & (tag_synced == current);

  // Act on the falling edge of tck in Update-DR, so that the request is
  // driven before tck can stop. The copy drops the line again.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_request <= 2'b00;
      current <= 1'b0;
      status <= '0;
    end else if (bist_start) begin
      bist_request <= current ? 2'b01 : 2'b10;
      current <= ~current;
      status <= '0;
    end else if (copy) begin
      bist_request <= 2'b00;
      status <= {bist_fail, 1'b1};
    end
  end

endmodule
