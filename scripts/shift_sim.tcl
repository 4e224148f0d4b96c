read_db $::env(SHIFT_DB)
write_verilog $::env(SHIFT_NETLIST)
