# Gate netlist of a database, for the activity simulation
read_db $::env(STCPM_ODB)
write_verilog $::env(STCPM_NETLIST)
