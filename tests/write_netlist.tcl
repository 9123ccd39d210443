# Netlist of a layout

puts "netlist: reading $::env(LAYOUT)"
read_db $::env(LAYOUT)

# Write it without supply nets, as the cell models have none
write_verilog $::env(NETLIST)
puts "netlist: wrote $::env(NETLIST)"
