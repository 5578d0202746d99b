// Register file model with fault hooks
module fakeregfile_128x64 (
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
  logic [63:0] stuck_mask;
  logic [63:0] stuck_value;
  logic [63:0] forced_mask;
  int          fault_addr;
  int          fault_bit;
  int          fault_value;
  int          fault_mask_bit;
  string       fault_inst;
  string       name;

  // Tell whether a path holds every level of an instance name in order
  // A netlist escapes flattened names, and a flattening tool can prefix them,
  // so each level is looked for as a name ending in a dot, after a backslash
  // and spaces are removed.
  function automatic bit holds_levels(string text, string inst);
    string plain = "";
    string level = "";
    int from = 0;
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] != "\\" && text[i] != " ") begin
        plain = {plain, string'(text[i])};
      end
    end
    plain = {plain, "."};
    inst = {inst, "."};
    for (int i = 0; i < inst.len(); i++) begin
      level = {level, string'(inst[i])};
      if (inst[i] == ".") begin
        while (from + level.len() <= plain.len() && plain.substr(from, from + level.len() - 1) != level) begin
          from++;
        end
        if (from + level.len() > plain.len()) begin
          return 1'b0;
        end
        from += level.len();
        level = "";
      end
    end
    return 1'b1;
  endfunction

  // read the fault plusargs once
  initial begin
    stuck_mask  = '0;
    stuck_value = '0;
    forced_mask = '0;
    fault_addr  = -1;
    name        = $sformatf("%m");

    if ($value$plusargs("fault_inst=%s", fault_inst) && holds_levels(name, fault_inst)) begin
      if ($value$plusargs("fault_addr=%d", fault_addr)
          && $value$plusargs("fault_bit=%d", fault_bit)
          && $value$plusargs("fault_value=%d", fault_value)) begin
        stuck_mask[fault_bit]  = 1'b1;
        stuck_value[fault_bit] = (fault_value != 0);
        $display("fakeregfile_128x64 %s: address %0d bit %0d stuck at %0d", name, fault_addr, fault_bit, fault_value);
      end

      if ($value$plusargs("fault_mask_bit=%d", fault_mask_bit)) begin
        forced_mask[fault_mask_bit] = 1'b1;
        $display("fakeregfile_128x64 %s: write mask bit %0d always enabled", name, fault_mask_bit);
      end
    end
  end

  // write port
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~(wmask_in | forced_mask)) | (wdata_in & (wmask_in | forced_mask));
    end
  end

  // read port, old word on a write to the same address
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (int'(raddr_in) == fault_addr) begin
        rdata_out <= (mem[raddr_in] & ~stuck_mask) | stuck_value;
      end else begin
        rdata_out <= mem[raddr_in];
      end
    end
  end

endmodule
