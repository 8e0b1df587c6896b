# tlp_order synthesis for gatesyn

# Arguments: file list, netlist, stages folder, platform folder, constraints
lassign $argv file_list netlist stages platform sdc
foreach {name value} [list file_list $file_list netlist $netlist stages $stages platform $platform sdc $sdc] {
    if {$value eq ""} {
        error "synth.tcl: missing argument $name (file_list netlist stages platform sdc)"
    }
}
set lib_dir $platform/lib/NLDM
puts "synth: sources from $file_list, netlist to $netlist"

# Libraries, LVT first so that it sets flops and units
set libraries {}
foreach vt {L R SL} {
    set tag [dict get {L LVT R RVT SL SLVT} $vt]
    lappend libraries \
        $lib_dir/asap7sc7p5t_SEQ_${tag}_SS_nldm_220123.lib \
        $lib_dir/asap7sc7p5t_INVBUF_${tag}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${tag}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${tag}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${tag}_SS_nldm_211120.lib.gz
}

# Register files last, since the first library sets the units
lappend libraries $lib_dir/fakeregfile_64x64.lib $lib_dir/fakeregfile_32x46.lib
foreach library $libraries {
    read_liberty $library
}

# Barred cells
# Flops without a scan twin are barred, so that every flop maps to DFFHQN and can become SDFH in layout.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* ICG*}

# Flops and clock gates of the register threshold only
set_dont_use {DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_R DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_R DLL*_ASAP7_75t_SL}

# Wires of the seven-layer stack
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeregfile_32x46.lef

# Registers as written
# Sign-off pairs registers by name with the RTL, so none may be joined, dropped as constant or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count 8

# Sources
set sources {}
set includes {}
set handle [open $file_list]
set list_dir [file dirname [file normalize $file_list]]
foreach line [split [read $handle] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} {
        continue
    }
    if {[regexp {^\+incdir\+(.*)$} $line -> folder]} {
        lappend includes -include $folder
        continue
    }
    if {[string match "*/models/*" $line]} {
        puts "synth: leaving out the simulation model $line"
        continue
    }
    lappend sources $line
}
close $handle
puts "synth: [llength $sources] source files"
# Fix the values that the language leaves open, as the word-level reference needs
read_rtl -top tlp_order -ignore_assertions -undefined fixed {*}$includes {*}$sources
link_design tlp_order

# Constraints of the functional mode
read_sdc -read_dir /opt/signoff $sdc

# Keep the clock gates that the RTL places
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "synth: [llength $gates] instantiated clock gates kept"
if {[llength $gates]} {
    set_dont_touch $gates
}

# Write the design as read in words, with the flops under their netlist names, as the reference of the equivalence check
set words [file rootname $netlist].words.v
set removed [file rootname $netlist].removed.txt
synthesize -stages $stages -words $words -removed $removed
report_results
report_cell_usage -flat > [file rootname $netlist].cells.txt

# Threshold mix
set total 0
set slvt 0
set flops_wrong {}
foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell ref_name]
    if {![string match "*_ASAP7_75t_*" $master]} {
        continue
    }
    incr total
    if {[string match "*_ASAP7_75t_SL" $master]} {
        incr slvt
    }
    if {[regexp {^(DFF|SDF|ASYNC)} $master] && ![string match "*_ASAP7_75t_L" $master]} {
        lappend flops_wrong $master
    }
}
set share [expr {$total ? 100.0 * $slvt / $total : 0.0}]
puts [format "synth: %d cells, %d SLVT (%.1f%%, limit 32%%)" $total $slvt $share]
if {$share > 32.0} {
    error "synth: SLVT share [format %.1f $share]% is over 32%"
}
if {[llength $flops_wrong]} {
    error "synth: flops outside LVT: [lsort -unique $flops_wrong]"
}

write_netlist $netlist
puts "synth: wrote $netlist, $words and $removed"
