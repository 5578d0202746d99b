# Scan netlist for simulation

read_db $::env(SCAN_DB)
write_verilog -remove_cells {TAPCELL*} $::env(SCAN_NETLIST)
puts "scan: wrote $::env(SCAN_NETLIST)"
