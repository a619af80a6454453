read_db $::env(NETLIST_INPUT)
write_verilog $::env(NETLIST_OUTPUT)
