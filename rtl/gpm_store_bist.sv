// Store March engine
module gpm_store_bist (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          start,
  output logic          bist_wen,
  output logic [6:0]    bist_waddr,
  output logic [63:0]   bist_wdata,
  output logic [63:0]   bist_wmask,
  output logic          bist_ren,
  output logic [6:0]    bist_raddr,
  input  logic [1023:0] bank_rdata,
  output logic          done,
  output logic [15:0]   fail
);

  localparam int BANKS = 16;

  typedef enum logic [1:0] {
    BACKGROUND_LFSR,
    BACKGROUND_CHECKER,
    BACKGROUND_SOLID,
    MASKED_WRITE
  } pass_t;

  // run the LFSR x^16 + x^14 + x^13 + x^11 + 1 from 0xACE1, bit i is output i
  function automatic logic [63:0] lfsr_word();
    logic [15:0] lfsr;
    logic [63:0] word;
    lfsr = 16'hACE1;
    word = '0;
    for (int i = 0; i < 64; i++) begin
      word[i] = lfsr[0];
      lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
    end
    return word;
  endfunction

  localparam logic [63:0] LFSR_BACKGROUND = lfsr_word();
  localparam logic [63:0] CHECKER_EVEN = {32{2'b10}};
  localparam logic [63:0] CHECKER_ODD = {32{2'b01}};

  pass_t      pass;
  logic        running;
  logic [2:0]  element;
  logic [6:0]  address;
  logic        second_op;
  logic [2:0]  field;
  logic        last_address;
  logic        two_ops;
  logic        descending;
  logic        op_read;
  logic        invert;
  logic [6:0]  op_address;
  logic [63:0] background;
  logic [63:0] op_data;
  logic [63:0] op_mask;
  logic [63:0] expect_issue;
  logic        check;
  logic [63:0] expect_check;
  logic [15:0] mismatch;
  logic [2:0]  drain;

  assign last_address = address == 7'd127;
  assign two_ops = (element != 3'd0) & (element != 3'd5);

  // count down in the third and fourth elements
  assign descending = (pass != MASKED_WRITE) & ((element == 3'd3) | (element == 3'd4));
  assign op_address = descending ? ~address : address;

  // pick the background word
  always_comb begin
    case (pass)
      BACKGROUND_LFSR:    background = LFSR_BACKGROUND;
      BACKGROUND_CHECKER: background = op_address[0] ? CHECKER_ODD : CHECKER_EVEN;
      default:            background = 64'd0;
    endcase
  end

  // build the March C- operation (w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, r0)
  always_comb begin
    op_read = (two_ops & ~second_op) | (element == 3'd5);
    if (op_read) begin
      invert = (element == 3'd2) | (element == 3'd4);
    end else begin
      invert = (element == 3'd1) | (element == 3'd3);
    end
    op_data = background ^ {64{invert}};
    op_mask = {64{1'b1}};

    // Write ones from field f upwards under the mask of field f, then expect
    // fields 0 to f set. Every masked-off bit is then written with the inverse
    // of its content, so a mask bit stuck at enabled flips it in any field.
    if (pass == MASKED_WRITE) begin
      op_read = second_op;
      op_data = {64{1'b1}} << (10 * field);
      op_mask = 64'h3ff << (10 * field);
      if (second_op) begin
        op_data = {64{1'b1}} >> (54 - 10 * field);
      end
    end
  end

  // step through elements, addresses and fields
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      pass <= BACKGROUND_LFSR;
      element <= 3'd0;
      address <= 7'd0;
      second_op <= 1'b0;
      field <= 3'd0;
    end else if (start) begin
      running <= 1'b1;
      pass <= BACKGROUND_LFSR;
      element <= 3'd0;
      address <= 7'd0;
      second_op <= 1'b0;
      field <= 3'd0;
    end else if (running) begin
      if (pass == MASKED_WRITE) begin
        second_op <= ~second_op;
        if (second_op) begin
          if (field == 3'd5) begin
            field <= 3'd0;
            address <= address + 7'd1;
            if (last_address) begin
              running <= 1'b0;
            end
          end else begin
            field <= field + 3'd1;
          end
        end
      end else begin
        if (two_ops) begin
          second_op <= ~second_op;
        end
        if (!two_ops || second_op) begin
          address <= address + 7'd1;
          if (last_address) begin
            if (element == 3'd5) begin
              element <= 3'd0;
              pass <= pass_t'(pass + 2'd1);
            end else begin
              element <= element + 3'd1;
            end
          end
        end
      end
    end
  end

  // register the operation for every bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
    end else begin
      bist_wen <= running & ~start & ~op_read;
      bist_ren <= running & ~start & op_read;
    end
  end

  always_ff @(posedge clk) begin
    if (running) begin
      bist_waddr <= op_address;
      bist_raddr <= op_address;
      bist_wdata <= op_data;
      bist_wmask <= op_mask;
      expect_issue <= op_data;
    end
  end

  // The macro takes the read address one edge after the issue register and
  // drives its data after the next, so the expected word waits one stage.
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      check <= 1'b0;
    end else begin
      check <= bist_ren;
    end
  end

  always_ff @(posedge clk) begin
    if (bist_ren) begin
      expect_check <= expect_issue;
    end
  end

  // compare every bank
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      mismatch <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        mismatch[b] <= check & (bank_rdata[64*b +: 64] != expect_check);
      end
    end
  end

  // collect fail bits and done
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail <= '0;
      drain <= '0;
      done <= 1'b1;
    end else if (start) begin
      fail <= '0;
      drain <= '0;
      done <= 1'b0;
    end else begin
      fail <= fail | mismatch;
      drain <= {drain[1:0], running};
      done <= ~running & (drain == 3'd0);
    end
  end

endmodule
