# Placed netlist

# Write the logic netlist of a saved stage for the equivalence check
read_db $::env(ODB_FILE)
write_verilog $::env(NETLIST_FILE)
puts "write_netlist: wrote $::env(NETLIST_FILE)"
exit
