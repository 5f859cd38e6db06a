# Netlist of a database

# Write the database's netlist for simulation and flat timing
set database $::env(CHECK_DATABASE)
set netlist $::env(CHECK_NETLIST)
puts "netlist: reading $database"
read_db $database
write_verilog $netlist
puts "netlist: wrote $netlist"
