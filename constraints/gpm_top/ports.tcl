# Top port budgets

# Set drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports res_*]

# Find the mean register clock arrivals
# A flat session across the partitions names the top's own reference pins in
# port_reference_pins, because its mean would count the partitions' registers too.
source /opt/signoff/sdc.tcl
foreach {port_clock port_edge} {clk clk_edge ring_clk ring_edge tck tck_edge} {
  if {[info exists ::port_reference_pins] && [dict exists $::port_reference_pins $port_clock]} {
    set $port_edge [list -clock $port_clock -reference_pin [get_pins [dict get $::port_reference_pins $port_clock]]]
  } else {
    set $port_edge [at_mean_arrival $port_clock]
  }
}

# Hold guard of the inputs (ps)
# In run sig-7 the post-route repair left every hold path at 17.6 ps or more, and
# the final reports then read tms into u_tap.state[11]_reg at -0.2 ps and
# mc_valid into u_writer.job_cause[0]_reg at +3.4 ps (-5.8 ps in shift, whose
# reference register lies 10 ps earlier). The flow's sessions choose each clock's
# reference register over several corners, where sign-off chooses it at each
# corner alone. The implementation constraints therefore repair these inputs to
# a guard, and the mode files keep their budgets at 0.
if {![info exists port_hold_guard]} {
  set port_hold_guard 0
}
if {![info exists tap_hold_guard]} {
  set tap_hold_guard 0
}

# Prediction input, west
set mc_inputs [get_ports {mc_valid mc_first mc_data* mc_size* mc_tag*}]
set_input_delay {*}$clk_edge -max 380 $mc_inputs
set_input_delay {*}$clk_edge -min [expr {-$port_hold_guard}] $mc_inputs
set_output_delay {*}$clk_edge -max 380 [get_ports mc_ready]
set_output_delay {*}$clk_edge -min 0 [get_ports mc_ready]

# Search result, east
set_output_delay {*}$clk_edge -max 470 [get_ports res_*]
set_output_delay {*}$clk_edge -min 0 [get_ports res_*]

# Configuration ring, north
set_input_delay {*}$ring_edge -max 2000 [get_ports ring_in_*]
set_input_delay {*}$ring_edge -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_edge -max 2000 [get_ports ring_out_*]
set_output_delay {*}$ring_edge -min 0 [get_ports ring_out_*]

# Test access port, north
# The trst_n release is timed like tms, so the TAP flops get recovery and
# removal checks against tck.
set tap_budget [expr {0.45 * $tck_period}]
set_input_delay {*}$tck_edge -max $tap_budget [get_ports {tms tdi trst_n}]
set_input_delay {*}$tck_edge -min [expr {-$tap_hold_guard}] [get_ports {tms tdi trst_n}]
set_output_delay {*}$tck_edge -max $tap_budget [get_ports tdo]
set_output_delay {*}$tck_edge -min 0 [get_ports tdo]

# Resets, north
# The resets get an input delay in every mode, so that the bounds on their
# synchronizer paths have a start. With test_mode high the synchronizers are
# bypassed and the tester drives rst_n and ring_rst_n as data inputs, with
# reset_budget_pct of their clock period.
set_input_delay {*}$clk_edge -max [expr {$reset_budget_pct * $clk_period / 100.0}] [get_ports rst_n]
set_input_delay {*}$clk_edge -min 0 [get_ports rst_n]
set_input_delay {*}$ring_edge -max [expr {$reset_budget_pct * $ring_clk_period / 100.0}] [get_ports ring_rst_n]
set_input_delay {*}$ring_edge -min 0 [get_ports ring_rst_n]

# Scan chain ends, north
# The tester drives and strobes the chain ends with 30% of the clk period
# each way.
set scan_budget [expr {0.30 * $clk_period}]
set_input_delay {*}$clk_edge -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$clk_edge -min 0 [get_ports scan_in*]
set_output_delay {*}$clk_edge -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$clk_edge -min 0 [get_ports scan_out*]
# The tester strobes scan_out only while shifting, so the chain ends carry no
# timed data in the other modes. With scan_en low no flip-flop takes its scan
# input, so scan_in reaches no data pin either. The testbench drives noise on
# scan_in in every run, which the gate-level runs of the final netlist check.
# The implementation constraints keep the chain ends timed for hold
# (scan_ends_timed), so that repair buffers them for hold, and before the
# chains are stitched the partitions' scan inputs, which the ports drive, stay
# constrained endpoints. Their setup is left to shift, whose period is ten times
# longer: at the clk period a partition's scan_out, launched on the falling edge,
# cannot reach its port within the budget, and nothing needs it to.
if {!$scan_shift} {
  if {[info exists scan_ends_timed] && $scan_ends_timed} {
    set_false_path -setup -to [get_ports scan_out*]
    set_false_path -setup -from [get_ports scan_in*]
  } else {
    set_false_path -to [get_ports scan_out*]
    # To ring_clk the chain inputs are a crossing, bounded in crossings.tcl.
    set_false_path -from [get_ports scan_in*] -to [get_clocks clk]
  }
}
