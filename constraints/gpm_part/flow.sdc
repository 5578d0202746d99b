# Partition implementation constraints

# Set the period
set clk_period 943

source constraints/gpm_part/clocks.tcl
source constraints/gpm_part/derates.tcl
set pin_edges 1
source constraints/gpm_part/ports.tcl

# Leave the test controls free
# Timing test_mode and scan_en as spine inputs gives the shift paths hold
# repair, and the mode files then split them by case analysis.
set_input_delay {*}$clk_edge -max $port_budget [get_ports {test_mode scan_en}]
set_input_delay {*}$clk_edge -min 0 [get_ports {test_mode scan_en}]

# test_mode and scan_en change only between test phases: every mode file holds
# both by case analysis, and at speed neither launches data. Their setup paths
# into the macro input multiplexers and the scan enables are therefore not
# repaired here; hold stays timed.
set_false_path -setup -from [get_ports {test_mode scan_en}]

# Limit fanout for the repairs
# One buffer drove 119 loads of a u_edge select net, and its far loads missed setup
# after routing (run flow-part-3). The implementation splits such nets into trees.
set_max_fanout 32 [current_design]
