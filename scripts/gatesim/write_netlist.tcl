read_db $::env(GATESIM_ODB)
write_verilog $::env(GATESIM_NETLIST)
