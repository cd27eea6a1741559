# Verilog netlist of a saved step: NETLIST_SOURCE (.odb) to NETLIST_TARGET

read_db $::env(NETLIST_SOURCE)
write_verilog $::env(NETLIST_TARGET)
