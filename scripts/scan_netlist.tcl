# Netlist for the scan shift simulation

source $::env(FLOW_DIR)/setup.tcl
read_db $::env(SCAN_DB)
write_verilog $::env(SCAN_NETLIST)
puts "scan_netlist: $::env(SCAN_DB) written to $::env(SCAN_NETLIST)"
