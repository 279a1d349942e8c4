# Netlist of a level's last database, as the layout holds it
read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_OUT)
