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

  // Remove the escape characters of a netlist path
  function automatic string strip_escapes(string text);
    string plain = "";
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] != "\\" && text[i] != " ") begin
        plain = {plain, string'(text[i])};
      end
    end
    return plain;
  endfunction

  // arm the stuck cell when the instance path contains +fault_inst
  initial begin
    fault_on = 1'b0;
    fault_addr = 0;
    fault_bit = 0;
    fault_value = 0;
    path = $sformatf("%m");
    // A netlist escapes flattened names, so its path holds backslashes and spaces
    // that the plusarg leaves out.
    path = strip_escapes(path);
    if ($value$plusargs("fault_inst=%s", fault_inst)) begin
      for (int i = 0; i + fault_inst.len() <= path.len(); i++) begin
        if (path.substr(i, i + fault_inst.len() - 1) == fault_inst) begin
          fault_on = 1'b1;
        end
      end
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
