# final netlist of a level for the hand-off, without supply pins
read_db $::env(BUILD)/6_final.odb
write_verilog $::env(NETLIST_OUT)
