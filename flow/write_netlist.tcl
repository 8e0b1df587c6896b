# Placed design as a netlist

read_db $::env(LAYOUT_ODB)

# Leave out taps and end caps, which have no function
write_verilog -remove_cells {TAPCELL*} $::env(LAYOUT_NETLIST)
puts "write_netlist: $::env(LAYOUT_ODB) to $::env(LAYOUT_NETLIST)"
