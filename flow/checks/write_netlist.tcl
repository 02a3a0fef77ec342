# Netlist of a placed database, for the equivalence proof
read_db $::env(CHECK_DB)
write_verilog $::env(CHECK_NETLIST)
exit 0
