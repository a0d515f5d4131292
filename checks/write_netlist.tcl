# Gate-level netlist of one level's database
set_thread_count 4
read_db $::env(CHECK_ODB)
write_verilog $::env(CHECK_NETLIST)
