// Partition March engine
module gpm_part_bist (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         test_mode,
  input  logic         start,
  input  logic [7:0][255:0] read_data,
  output logic         select,
  output logic         request,
  output logic         write,
  output logic [5:0]   address,
  output logic [255:0] write_data,
  output logic         done,
  output logic [7:0]   fail
);

  // background bits of x^16 + x^14 + x^13 + x^11 + 1 from seed 0xACE1
  function automatic logic [255:0] lfsr_pattern();
    logic [15:0]  state;
    logic [255:0] bits;
    state = 16'hACE1;
    for (int i = 0; i < 256; i++) begin
      bits[i] = state[0];
      state = {state[0] ^ state[2] ^ state[3] ^ state[5], state[15:1]};
    end
    return bits;
  endfunction

  localparam logic [255:0] LFSR_BITS = lfsr_pattern();

  localparam logic [1:0] BACKGROUND_LFSR = 2'd0;
  localparam logic [1:0] BACKGROUND_CHECKER = 2'd1;
  localparam logic [1:0] BACKGROUND_SOLID = 2'd2;

  logic       running;
  logic [1:0] background;
  logic [2:0] element;
  logic       second_access;
  logic [5:0] word;
  logic       descending;
  logic       reads;
  logic       single_access;
  logic       last_word;
  logic       value;
  logic [3:0] pattern;
  logic [3:0] driven;
  logic       check;
  logic [3:0] check_pattern;
  logic [255:0] expected;

  // operation of the current cycle
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign single_access = (element == 3'd0) || (element == 3'd5);
  assign reads = (element != 3'd0) && !second_access;
  assign last_word = descending ? (word == 6'd0) : (word == 6'd63);
  assign value = reads ? ~element[0] : element[0];

  // step through elements, words and backgrounds
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      running <= 1'b0;
      background <= BACKGROUND_LFSR;
      element <= 3'd0;
      second_access <= 1'b0;
      word <= 6'd0;
    end else if (start) begin
      running <= 1'b1;
      background <= BACKGROUND_LFSR;
      element <= 3'd0;
      second_access <= 1'b0;
      word <= 6'd0;
    end else if (running) begin
      if (!single_access && !second_access) begin
        second_access <= 1'b1;
      end else begin
        second_access <= 1'b0;
        if (!last_word) begin
          word <= descending ? word - 6'd1 : word + 6'd1;
        end else if (element != 3'd5) begin
          element <= element + 3'd1;
          word <= (element == 3'd2 || element == 3'd3) ? 6'd63 : 6'd0;
        end else begin
          element <= 3'd0;
          word <= 6'd0;
          background <= background + 2'd1;
          running <= background != BACKGROUND_SOLID;
        end
      end
    end
  end

  // pattern per bit class {LFSR bit, bit index parity}
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      case (background)
        BACKGROUND_LFSR: pattern[c] = value ^ c[1];
        BACKGROUND_CHECKER: pattern[c] = value ^ c[0] ^ word[0];
        default: pattern[c] = value;
      endcase
    end
  end

  // Outputs are low while the engine is not selected, so that the macro wrappers can merge them with an AND-OR.
  assign select = running && !test_mode;
  assign driven = pattern & {4{select}};
  assign request = select;
  assign write = select && !reads;
  assign address = word & {6{select}};

  always_comb begin
    for (int i = 0; i < 256; i++) begin
      write_data[i] = driven[{LFSR_BITS[i], i[0]}];
    end
  end

  // compare the read data one cycle after the macro edge
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      check <= 1'b0;
    end else begin
      check <= running && reads && !start;
    end
  end

  always_ff @(posedge clk) begin
    check_pattern <= pattern;
  end

  always_comb begin
    for (int i = 0; i < 256; i++) begin
      expected[i] = check_pattern[{LFSR_BITS[i], i[0]}];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fail <= 8'd0;
    end else if (start) begin
      fail <= 8'd0;
    end else if (check) begin
      for (int m = 0; m < 8; m++) begin
        fail[m] <= fail[m] | (read_data[m] != expected);
      end
    end
  end

  // done rises with the last comparison
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      done <= 1'b1;
    end else if (start) begin
      done <= 1'b0;
    end else if (check && !running) begin
      done <= 1'b1;
    end
  end

endmodule
