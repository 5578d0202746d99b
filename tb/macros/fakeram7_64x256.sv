// Single-port 64x256 macro model
module fakeram7_64x256 (
  output reg [255:0] rd_out,
  input      [5:0]   addr_in,
  input              we_in,
  input      [255:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [255:0] mem [0:63];

  bit    fault_on;
  int    fault_addr;
  int    fault_bit;
  int    fault_value;
  string fault_inst;
  string path;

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

  // arm the stuck cell when the instance path holds +fault_inst
  initial begin
    fault_on = 1'b0;
    fault_addr = 0;
    fault_bit = 0;
    fault_value = 0;
    path = $sformatf("%m");
    if ($value$plusargs("fault_inst=%s", fault_inst)) begin
      fault_on = holds_levels(path, fault_inst);
    end
    if (fault_on) begin
      void'($value$plusargs("fault_addr=%d", fault_addr));
      void'($value$plusargs("fault_bit=%d", fault_bit));
      void'($value$plusargs("fault_value=%d", fault_value));
      $display("fakeram7_64x256 %s: address %0d bit %0d stuck at %0d", path, fault_addr, fault_bit, fault_value);
    end
  end

  // access
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end else begin
        rd_out <= mem[addr_in];
        if (fault_on && int'(addr_in) == fault_addr) begin
          rd_out[fault_bit] <= fault_value[0];
        end
      end
    end
  end

endmodule
