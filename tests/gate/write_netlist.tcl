# Netlist from a database

read_db $::env(GATE_ODB)
write_verilog $::env(GATE_NETLIST)
puts "gate: wrote $::env(GATE_NETLIST) from $::env(GATE_ODB)"
