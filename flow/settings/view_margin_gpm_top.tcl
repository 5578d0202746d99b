# Port groups of the view margin report (flow/scripts/view_margin.tcl), one for each interface
set view_margin_groups {
  mc_in {mc_valid mc_first mc_data* mc_size* mc_tag*}
  mc_ready {mc_ready}
  res {res_*}
  ring_in {ring_in_*}
  ring_out {ring_out_*}
  tap_in {tms tdi trst_n}
  tdo {tdo}
  resets {rst_n ring_rst_n}
}
