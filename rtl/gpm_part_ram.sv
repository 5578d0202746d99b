// Partition macro wrapper
module gpm_part_ram (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         request,
  input  logic         write,
  input  logic [5:0]   address,
  input  logic         data_load,
  input  logic [255:0] write_data,
  input  logic         bist_select,
  input  logic         bist_request,
  input  logic         bist_write,
  input  logic [5:0]   bist_address,
  input  logic [255:0] bist_write_data,
  output logic [255:0] read_data
);

  logic         request_q;
  logic         write_q;
  logic [5:0]   address_q;
  logic         data_clk;
  logic [255:0] data_q;
  logic         macro_ce;
  logic         macro_we;
  logic [5:0]   macro_address;
  logic [255:0] macro_data;

  // access register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_q <= 1'b0;
    end else begin
      request_q <= request;
    end
  end

  always_ff @(posedge clk) begin
    write_q <= write;
    address_q <= address;
  end

  // data register, loaded apart from the access so that it can hold a first segment
  gpm_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_load),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q <= write_data;
  end

  // Select the March engine. Its outputs are low while it is not selected.
  assign macro_we = (write_q && !bist_select) || bist_write;
  assign macro_address = (address_q & {6{!bist_select}}) | bist_address;
  assign macro_data = (data_q & {256{!bist_select}}) | bist_write_data;

  // Keep the macro idle during scan shift because the access register then holds shift data.
  assign macro_ce = ((request_q && !bist_select) || bist_request) && !scan_en;

  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_address),
    .wd_in   (macro_data),
    .rd_out  (read_data)
  );

endmodule
