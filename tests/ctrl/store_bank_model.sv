// Store bank model with fault hooks
module store_bank_model (
  input  logic        rclk,
  input  logic        wclk,
  output logic [63:0] rdata_out,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [128];

  // faults, set by the testbench through hierarchical references
  logic [63:0] stuck_one = '0;
  logic [63:0] stuck_zero = '0;
  int          stuck_address = -1;
  logic [63:0] mask_stuck_on = '0;
  logic [63:0] mask_stuck_off = '0;

  logic [63:0] effective_mask;
  logic [63:0] word;

  initial begin
    for (int a = 0; a < 128; a++) begin
      mem[a] = {$urandom, $urandom};
    end
  end

  // masked write, mask bit high enables the bit
  always @(posedge wclk) begin
    if (wen_in) begin
      effective_mask = (wmask_in | mask_stuck_on) & ~mask_stuck_off;
      mem[waddr_in] <= (mem[waddr_in] & ~effective_mask) | (wdata_in & effective_mask);
    end
  end

  // read with stuck cells
  always @(posedge rclk) begin
    if (ren_in) begin
      word = mem[raddr_in];
      if (stuck_address < 0 || int'(raddr_in) == stuck_address) begin
        word = (word | stuck_one) & ~stuck_zero;
      end
      rdata_out <= word;
    end
  end

endmodule
