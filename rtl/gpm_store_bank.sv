// Store bank wrapper
module gpm_store_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [9:0]  wsample,
  input  logic [2:0]  wfield,
  input  logic        ren,
  input  logic [6:0]  raddr,

  input  logic        bist_active,
  input  logic        bist_wen,
  input  logic [6:0]  bist_waddr,
  input  logic [63:0] bist_wdata,
  input  logic [63:0] bist_wmask,
  input  logic        bist_ren,
  input  logic [6:0]  bist_raddr,

  output logic [63:0] rdata
);

  logic        wen_q;
  logic [6:0]  waddr_q;
  logic [9:0]  wsample_q;
  logic [2:0]  wfield_q;
  logic [63:0] write_word;
  logic [63:0] write_mask;
  logic        ren_q;
  logic [6:0]  raddr_q;
  logic        write_clk;
  logic        read_clk;

  logic        macro_wen;
  logic [6:0]  macro_waddr;
  logic [63:0] macro_wdata;
  logic [63:0] macro_wmask;
  logic        macro_ren;
  logic [6:0]  macro_raddr;

  // enables
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wen_q <= 1'b0;
      ren_q <= 1'b0;
    end else begin
      wen_q <= wen;
      ren_q <= ren;
    end
  end

  // write port register
  gpm_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (wen),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    waddr_q   <= waddr;
    wsample_q <= wsample;
    wfield_q  <= wfield;
  end

  // Register the sample and its field only, and expand them into the word and
  // the field mask behind the register. Bits 63 to 60 are written with zeros.
  always_comb begin
    write_word = {4'h0, {6{wsample_q}}};
    write_mask = {4'hf, 60'd0};

    for (int field = 0; field < 6; field++) begin
      write_mask[10*field +: 10] = {10{wfield_q == 3'(field)}};
    end
  end

  // read port register
  gpm_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (ren),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    raddr_q <= raddr;
  end

  // BIST select
  always_comb begin
    if (bist_active) begin
      macro_wen   = bist_wen;
      macro_waddr = bist_waddr;
      macro_wdata = bist_wdata;
      macro_wmask = bist_wmask;
      macro_ren   = bist_ren;
      macro_raddr = bist_raddr;
    end else begin
      macro_wen   = wen_q;
      macro_waddr = waddr_q;
      macro_wdata = write_word;
      macro_wmask = write_mask;
      macro_ren   = ren_q;
      macro_raddr = raddr_q;
    end
  end

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .rdata_out (rdata),
    .wen_in    (macro_wen),
    .ren_in    (macro_ren),
    .raddr_in  (macro_raddr),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  (macro_wmask)
  );

endmodule
