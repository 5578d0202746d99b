// Pair reader
module gpm_pair_reader (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          load,
  input  logic          load_slot,
  input  logic [2:0]    load_p0,
  input  logic [2:0]    load_p1,
  input  logic [3:0]    shape,
  input  logic          buffer,
  input  logic [4:0]    phase,

  output logic          read_enable,
  output logic [111:0]  read_address,
  input  logic [1023:0] bank_rdata,

  output logic          bc_next_valid,
  output logic          bc_next_kind,
  output logic          bc_next_slot,
  output logic [4:0]    bc_next_line,
  output logic          bc_next_seg,
  output logic          bc_next_last,
  output logic [15:0]   bc_next_mask,
  output logic [479:0]  bc_next_data
);

  localparam logic [4:0] LAST_LINE_PHASE  = 5'd27;
  localparam logic [4:0] FIRST_LINE_PHASE = 5'd26;

  logic       active;
  logic       kind;
  logic [4:0] line;
  logic       seg;

  logic [1:0] length_code;
  logic [1:0] count_code;
  logic       two_segments;
  logic       last_seg;
  logic       line_last;
  logic       stall;
  logic       issue;
  logic       pair_done;
  logic [3:0] column_row [16];

  logic       s1_valid;
  logic       s1_kind;
  logic       s1_slot;
  logic [4:0] s1_line;
  logic       s1_seg;
  logic       s1_last;
  logic       s1_narrow;
  logic [2:0] s1_p0;
  logic [2:0] s1_p1;

  logic       s2_valid;
  logic       s2_kind;
  logic       s2_slot;
  logic [4:0] s2_line;
  logic       s2_seg;
  logic       s2_last;
  logic       s2_narrow;
  logic [2:0] s2_p0;
  logic [2:0] s2_p1;

  logic [29:0] bank_fields [16];
  logic [29:0] rotate_stage [5][16];

  // line of the next segment
  assign length_code  = kind ? shape[3:2] : shape[1:0];
  assign count_code   = kind ? shape[1:0] : shape[3:2];
  assign two_segments = (length_code == 2'd2);
  assign last_seg     = !two_segments || seg;

  always_comb begin
    case (count_code)
      2'd0:    line_last = (line == 5'd7);
      2'd1:    line_last = (line == 5'd15);
      default: line_last = (line == 5'd31);
    endcase
  end

  // Partitions read their macros at phase 2 of every 32 edges, and a line is
  // written 6 edges after its last segment is issued. Hold a last segment that
  // would issue at phase 28 for one cycle, and keep its first segment next to it.
  assign stall = (last_seg && (phase == LAST_LINE_PHASE))
              || (two_segments && !seg && (phase == FIRST_LINE_PHASE));

  assign issue     = (active || load) && !stall;
  assign pair_done = issue && last_seg && line_last && kind;

  // walk rows then columns
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      kind   <= 1'b0;
      line   <= 5'd0;
      seg    <= 1'b0;
    end else begin
      active <= (active || load) && !pair_done;

      if (issue) begin
        if (!last_seg) begin
          seg <= 1'b1;
        end else begin
          seg <= 1'b0;

          if (line_last) begin
            line <= 5'd0;
            kind <= !kind;
          end else begin
            line <= line + 5'd1;
          end
        end
      end
    end
  end

  // bank addresses
  always_comb begin
    for (int bank = 0; bank < 16; bank++) begin
      column_row[bank] = 4'(bank) - line[3:0];

      if (kind) begin
        read_address[7*bank +: 7] = {buffer, seg, column_row[bank], line[4]};
      end else begin
        read_address[7*bank +: 7] = {buffer, line, seg};
      end
    end
  end

  assign read_enable = issue;

  // segment pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
    end else begin
      s1_valid <= issue;
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_kind   <= kind;
    s1_slot   <= load_slot;
    s1_line   <= line;
    s1_seg    <= seg;
    s1_last   <= last_seg;
    s1_narrow <= (length_code == 2'd0);
    s1_p0     <= load_p0;
    s1_p1     <= load_p1;

    s2_kind   <= s1_kind;
    s2_slot   <= s1_slot;
    s2_line   <= s1_line;
    s2_seg    <= s1_seg;
    s2_last   <= s1_last;
    s2_narrow <= s1_narrow;
    s2_p0     <= s1_p0;
    s2_p1     <= s1_p1;
  end

  // select source, P0 and P1 in every bank
  always_comb begin
    for (int bank = 0; bank < 16; bank++) begin
      bank_fields[bank][9:0] = bank_rdata[64*bank +: 10];

      case (s2_p0)
        3'd0:    bank_fields[bank][19:10] = bank_rdata[64*bank + 10 +: 10];
        3'd1:    bank_fields[bank][19:10] = bank_rdata[64*bank + 20 +: 10];
        3'd2:    bank_fields[bank][19:10] = bank_rdata[64*bank + 30 +: 10];
        3'd3:    bank_fields[bank][19:10] = bank_rdata[64*bank + 40 +: 10];
        default: bank_fields[bank][19:10] = bank_rdata[64*bank + 50 +: 10];
      endcase

      case (s2_p1)
        3'd0:    bank_fields[bank][29:20] = bank_rdata[64*bank + 10 +: 10];
        3'd1:    bank_fields[bank][29:20] = bank_rdata[64*bank + 20 +: 10];
        3'd2:    bank_fields[bank][29:20] = bank_rdata[64*bank + 30 +: 10];
        3'd3:    bank_fields[bank][29:20] = bank_rdata[64*bank + 40 +: 10];
        default: bank_fields[bank][29:20] = bank_rdata[64*bank + 50 +: 10];
      endcase
    end
  end

  // Sample k of a segment sits in bank (k + line) mod 16, so rotate the banks
  // down by the line number in four steps.
  always_comb begin
    rotate_stage[0] = bank_fields;

    for (int step = 0; step < 4; step++) begin
      for (int lane = 0; lane < 16; lane++) begin
        if (s2_line[step]) begin
          rotate_stage[step + 1][lane] = rotate_stage[step][(lane + (1 << step)) % 16];
        end else begin
          rotate_stage[step + 1][lane] = rotate_stage[step][lane];
        end
      end
    end
  end

  // pack the broadcast
  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      bc_next_data[10*lane +: 10]       = rotate_stage[4][lane][9:0];
      bc_next_data[160 + 10*lane +: 10] = rotate_stage[4][lane][19:10];
      bc_next_data[320 + 10*lane +: 10] = rotate_stage[4][lane][29:20];
    end
  end

  assign bc_next_valid = s2_valid;
  assign bc_next_kind  = s2_kind;
  assign bc_next_slot  = s2_slot;
  assign bc_next_line  = s2_line;
  assign bc_next_seg   = s2_seg;
  assign bc_next_last  = s2_last;
  assign bc_next_mask  = s2_narrow ? 16'h00ff : 16'hffff;

endmodule
