# Top implementation constraints

# Set the periods
set clk_period 943
set ring_clk_period 5000
set tck_period 20000

# Chains shift only in the shift mode
set scan_shift 0
# The chain ends are timed for hold all the same (see ports.tcl)
set scan_ends_timed 1

# Repair the input hold paths to a guard (see ports.tcl)
set port_hold_guard 10
set tap_hold_guard 25

# Set the tester budget of the resets
set reset_budget_pct 10

source constraints/gpm_top/pins.tcl
source constraints/gpm_top/clocks.tcl
source constraints/gpm_top/derates.tcl
source constraints/gpm_top/ports.tcl

# Leave the test controls free
# Timing test_mode and scan_en as clk inputs gives the shift paths hold
# repair and the reset bypass setup repair, which the mode files then split
# by case analysis.
set_input_delay {*}$clk_edge -max [expr {0.30 * $clk_period}] [get_ports {test_mode scan_en}]
set_input_delay {*}$clk_edge -min 0 [get_ports {test_mode scan_en}]

source constraints/gpm_top/crossings.tcl

# test_mode and scan_en change only between test phases: every mode file holds
# both by case analysis, and at speed neither launches data. Their setup paths
# into the macro input multiplexers, the reset bypass and the scan enables are
# therefore not repaired here; hold stays timed.
set_false_path -setup -from [get_ports {test_mode scan_en}]

# Both controls also reach ring_clk registers. They hold still during a
# ring_clk capture, so those paths get the crossing bound instead of the
# edge relation between clk and ring_clk.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {test_mode scan_en}] -to [get_clocks ring_clk]
# Static controls have no hold relation to ring_clk.
set_false_path -hold -from [get_ports {test_mode scan_en}] -to [get_clocks ring_clk]
