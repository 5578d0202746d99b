# Partition port budgets

# Set drivers and loads
# Every input but the clock may see an edge up to the pin transition budget, which
# the views give each such pin as its limit for the top's repair. The implementation
# (pin_edges set) closes the partition against that edge for setup and an ideal one
# for hold; the modes keep a driver on every input.
set pin_transition 150
if {[info exists pin_edges] && $pin_edges} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
  set_input_transition -max $pin_transition [all_inputs -no_clocks]
  set_input_transition -min 0 [all_inputs -no_clocks]
} else {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Find the mean register clock arrival
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]

# Every port gets half the clk period outside the partition, the other half
# inside. The top launches bc_*, seq_*, bist_start and rst_n from registers at
# the west end of the spine and runs them east past all four partitions in
# one cycle. At SS that costs about 60 ps of clock-to-output and up to 450 um
# of repeated spine wire to the farthest pin at about 65 ps per 100 um, some
# 350 ps, inside a budget of 471 ps. The results and BIST status take the
# same wire back to the top's spine registers. Inside, 443 ps remain after the
# 28 ps of uncertainty for a pin buffer and the input or result register,
# which stand near the south edge.
set port_budget [expr {0.5 * $clk_period}]

# Spine inputs
set spine_inputs [get_ports {rst_n bc_* seq_* bist_start}]
set_input_delay {*}$clk_edge -max $port_budget $spine_inputs
set_input_delay {*}$clk_edge -min 0 $spine_inputs

# Partition number
# The top ties part_id to a constant in each copy, from tie cells beside the
# pins, so 10% of the period covers the outside.
set_input_delay {*}$clk_edge -max [expr {0.1 * $clk_period}] [get_ports part_id*]
set_input_delay {*}$clk_edge -min 0 [get_ports part_id*]

# Spine outputs
set spine_outputs [get_ports {best_* bist_done bist_fail*}]
set_output_delay {*}$clk_edge -max $port_budget $spine_outputs
set_output_delay {*}$clk_edge -min 0 $spine_outputs

# Scan chain ends
# The chain ends run straight to the top's north pins, where the tester has
# 30% of the period, so the top's wire gets the remaining 20%.
set_input_delay {*}$clk_edge -max $port_budget [get_ports scan_in*]
set_input_delay {*}$clk_edge -min 0 [get_ports scan_in*]
# Every chain leaves through a lockup latch that opens on the falling edge of clk.
set_output_delay {*}$clk_edge -clock_fall -max $port_budget [get_ports scan_out*]
set_output_delay {*}$clk_edge -clock_fall -min 0 [get_ports scan_out*]
