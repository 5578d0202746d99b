# Partition scan shift mode

# Set the period
set clk_period 10000

source constraints/gpm_part/clocks.tcl
source constraints/gpm_part/derates.tcl

# Hold the mode
# test_mode high keeps the RAM inputs on the search side whatever the scanned
# state of the March engine.
set_case_analysis 1 [get_ports test_mode]
# scan_en high shifts through the scan input of every scan flop.
set_case_analysis 1 [get_ports scan_en]

source constraints/gpm_part/ports.tcl
