# Top scan shift mode

# Set the periods
# The tester shifts clk and ring_clk in phase at 100 MHz, so the chains that
# change domain through lockup latches are timed as synchronous paths.
set clk_period 10000
set ring_clk_period 10000
set tck_period 20000

# Chains shift only in the shift mode
set scan_shift 1

# Set the tester budget of the resets
set reset_budget_pct 10

source constraints/gpm_top/pins.tcl
source constraints/gpm_top/clocks.tcl
source constraints/gpm_top/derates.tcl

# Hold the mode
# test_mode high bypasses both reset synchronizers.
set_case_analysis 1 [get_ports test_mode]
# scan_en high shifts through the scan input of every scan flop.
set_case_analysis 1 [get_ports scan_en]

source constraints/gpm_top/ports.tcl
source constraints/gpm_top/crossings.tcl
