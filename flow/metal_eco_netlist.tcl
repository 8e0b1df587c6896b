# Netlist of a routed DEF

foreach lef $::env(ECO_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_DEF)

# Leave out taps, end caps and fill, which have no function
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(ECO_NETLIST)
puts "metal_eco_netlist: $::env(ECO_DEF) to $::env(ECO_NETLIST)"
