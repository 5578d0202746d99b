# Port groups of the view margin report (flow/scripts/view_margin.tcl), one for each
# interface: name, the clock of its port delays, and its ports
set view_margin_groups {
  mc_in clk {mc_valid mc_first mc_data* mc_size* mc_tag*}
  mc_ready clk {mc_ready}
  res clk {res_*}
  ring_in ring_clk {ring_in_*}
  ring_out ring_clk {ring_out_*}
  tap_in tck {tms tdi trst_n}
  tdo tck {tdo}
  resets clk {rst_n}
  ring_resets ring_clk {ring_rst_n}
}
