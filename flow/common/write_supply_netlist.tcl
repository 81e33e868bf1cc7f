# Netlist of a final database with every cell and its supply pins, for LVS
read_db $::env(ODB_FILE)
write_verilog -include_pwr_gnd $::env(NETLIST_FILE)
