# Timing of a routed DEF at one corner and mode, as sign-off times it

# Load the corner's libraries and the layout
# Each corner is timed in a session of its own, so that no other corner's delays enter.
set corner $::env(ECO_CORNER)
set mode $::env(ECO_MODE)
foreach lef $::env(ECO_LEFS) {
    read_lef $lef
}
foreach library $::env(ECO_LIBS) {
    read_liberty $library
}
read_def $::env(ECO_DEF)
puts "metal_eco_timing: $mode $corner, $::env(ECO_DEF)"

# Give the cuts the kit's resistance, whatever the technology LEF holds
set rc_file [open $::env(ECO_VIA_RC)]
foreach line [split [read $rc_file] \n] {
    if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
        [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
    }
}
close $rc_file

# Extract with sign-off's rules in the first session, and read the extraction back in the others
set spef $::env(ECO_SPEF)
if {![file exists $spef]} {
    extract_parasitics -ext_model_file $::env(ECO_RCX)
    write_spef $spef
    puts "metal_eco_timing: extracted to $spef"
}
read_spef $spef

# Read the mode's constraints behind the built tree
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# Write the worst slack, total negative slack and failing endpoints of both checks
set summary [open $::env(ECO_SUMMARY) w]
foreach {side check} {max setup min hold} {
    set worst [worst_slack -$side]
    set total [total_negative_slack -$side]
    set count [sta::endpoint_violation_count $side]
    puts $summary "$mode\t$corner\t$check\t$worst\t$total\t$count"
    puts [format "metal_eco_timing: %s %s %s worst %.2f ps, total %.1f ps, %d failing endpoints" \
        $mode $corner $check $worst $total $count]
}

# Count the pins over their slew and capacitance limits, as sign-off's electrical check does
set slews [sta::max_slew_violation_count]
set capacitances [sta::max_capacitance_violation_count]
puts $summary "$mode\t$corner\tslew\t$slews\t0\t$slews"
puts $summary "$mode\t$corner\tcapacitance\t$capacitances\t0\t$capacitances"
puts "metal_eco_timing: $mode $corner $slews pins over the slew limit, $capacitances over the capacitance limit"
if {$slews > 0} {
    sta::redirect_file_begin $::env(ECO_SUMMARY).slew.rpt
    report_check_types -max_slew -violators
    sta::redirect_file_end
}
close $summary

# Find the worst slack of the paths through the changed nets
if {[info exists ::env(ECO_NETS)] && [file exists $::env(ECO_NETS)]} {
    set handle [open $::env(ECO_NETS)]
    set names [split [string trim [read $handle]] \n]
    close $handle
    set pins {}
    foreach name $names {
        set net [get_nets -quiet $name]
        if {[llength $net]} {
            lappend pins {*}[get_pins -quiet -of_objects $net -filter "direction == input"]
        }
    }
    if {[llength $pins]} {
        foreach {side check} {max setup min hold} {
            set paths [find_timing_paths -path_delay $side -through $pins -group_path_count 1]
            set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
            puts "metal_eco_timing: $mode $corner $check through the changed nets $slack"
            set channel [open $::env(ECO_SUMMARY) a]
            puts $channel "$mode\t$corner\t${check}_changed\t$slack\t0\t0"
            close $channel
        }
    }
}
