read_db $::env(STAGE_INPUT)
write_verilog $::env(NETLIST_OUTPUT)
