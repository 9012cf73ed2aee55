# Netlist of a placed or routed database, for the scan shift and power simulations
read_db $::env(DB)
write_verilog $::env(NETLIST)
