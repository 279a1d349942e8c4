# Netlist of a placed or routed database, as the layout holds it
read_db $::env(EQUIV_DB)
write_verilog $::env(EQUIV_NETLIST)
