# Changed cones on the spare cell types, for gatesyn

# Arguments: cones, mapped netlist, platform folder
lassign $argv cones netlist platform
foreach {name value} [list cones $cones netlist $netlist platform $platform] {
    if {$value eq ""} {
        error "metal_eco_map: missing argument $name (cones netlist platform)"
    }
}
set lib_dir $platform/lib/NLDM

# Read the slow corner of one threshold, since every spare type exists in LVT and SLVT alike
foreach group {SEQ_LVT_SS_nldm_220123.lib INVBUF_LVT_SS_nldm_220122.lib.gz SIMPLE_LVT_SS_nldm_211120.lib.gz \
        AO_LVT_SS_nldm_211120.lib.gz OA_LVT_SS_nldm_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_$group
}

# Allow the spare types alone
set spares {NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L AOI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L AOI22x1_ASAP7_75t_L
    XOR2x1_ASAP7_75t_L INVx2_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set_dont_use *
unset_dont_use $spares

# A cone output that equals an input keeps its buffer, which a redriven net needs as its new driver
set_port_buffer BUFx4f_ASAP7_75t_L
set_thread_count 4

read_verilog $cones
link_design eco_cones
synthesize -goal area
write_netlist -flat -noattr $netlist

# Check the cells, since a mapped cone may use no other type
set other {}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[lsearch -exact $spares $master] < 0} {
        lappend other $master
    }
}
if {[llength $other]} {
    error "metal_eco_map: cells outside the spare types: [lsort -unique $other]"
}
puts "metal_eco_map: [llength [get_cells *]] cells in $netlist"
