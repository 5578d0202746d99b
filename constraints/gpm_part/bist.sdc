# Partition memory BIST mode

# Set the period
set clk_period 943

source constraints/gpm_part/pins.tcl
source constraints/gpm_part/clocks.tcl
source constraints/gpm_part/derates.tcl

# Hold the mode
# test_mode low lets the March engine take the RAMs when it runs.
set_case_analysis 0 [get_ports test_mode]
# scan_en low selects the functional input of every scan flop.
set_case_analysis 0 [get_ports scan_en]
# The March engine running (its QN low) drives every RAM input.
set_case_analysis 0 [register_output {u_bist.running_reg u_bist.active_reg}]

source constraints/gpm_part/ports.tcl
