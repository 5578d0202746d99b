# Top scan capture mode

# Set the periods
set clk_period 943
set ring_clk_period 5000
set tck_period 20000

# Chains shift only in the shift mode
set scan_shift 0

# Set the tester budget of the resets
set reset_budget_pct 10

source constraints/gpm_top/pins.tcl
source constraints/gpm_top/clocks.tcl
source constraints/gpm_top/derates.tcl

# Hold the mode
# test_mode high bypasses both reset synchronizers.
set_case_analysis 1 [get_ports test_mode]
# scan_en low captures through the functional input of every scan flop.
set_case_analysis 0 [get_ports scan_en]
# The test procedure holds both resets inactive through at-speed capture. A
# capture cycle at the shift clock tests the reset paths, which the shift mode
# times from the ports through the synchronizer bypass.
set_case_analysis 1 [get_ports {rst_n ring_rst_n}]

# bist_active is scanned and may hold either value, so both macro input
# selections are timed.

source constraints/gpm_top/ports.tcl
source constraints/gpm_top/crossings.tcl
