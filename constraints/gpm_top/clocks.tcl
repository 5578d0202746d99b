# Top clocks

# Create the three clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_clk_period [get_ports ring_clk]
create_clock -name tck -period $tck_period [get_ports tck]

# Apply the clock margins
set setup_uncertainty 28
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Guard the partition inputs for setup
# The partition's views read setup at its input pins up to 8.9 ps later than the
# flat analysis of the same layout (run sig-8: u_part3/bc_data[312], -1.4 ps at the
# pin, -10.3 ps flat). Where the flow settings ask for it, the partition clock pins
# are timed with that much more setup uncertainty. An uncertainty on a pin replaces
# that of its clock.
if {[info exists ::partition_setup_guard]} {
  set_clock_uncertainty -setup [expr {$setup_uncertainty + $::partition_setup_guard}] [get_pins u_part*/clk]
}

# Propagate once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
