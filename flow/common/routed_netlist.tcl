# Routed netlist of a final database, with every physical cell and the supply connections
read_db $::env(NETLIST_DB)
write_verilog -include_pwr_gnd $::env(NETLIST_OUT)
