# Worst path of each class

# Load one corner
# Each corner is timed in a session of its own, as sign-off times it, so that no other corner's delays enter.
set corner $::env(PATHS_CORNER)
foreach library $::env(PATHS_LIBS) {
    read_liberty $library
}
read_db $::env(PATHS_ODB)
puts "worst_paths: $corner, $::env(PATHS_ODB)"

# Give the cuts the kit's resistance, whatever the database holds
# The technology LEF has none, and the extraction would otherwise take every via as a short.
set rc_file [open $::env(PATHS_VIA_RC)]
set rc_lines [split [read $rc_file] \n]
close $rc_file
foreach line $rc_lines {
    if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
        [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
    }
}

# Estimate the wires of a placement, extract routed ones, or read a given extraction
# Before the tree is built the clocks stay ideal, and the port budgets count from the clock's source. The tree's
# wires are estimated on M5, as the clock step estimates them.
set stage [expr {[info exists ::env(PATHS_STAGE)] && $::env(PATHS_STAGE) ne "" ? $::env(PATHS_STAGE) : "routed"}]
file mkdir $::env(PATHS_DIR)
if {$stage in {placed clocked}} {
    foreach line $rc_lines {
        if {[regexp {^set_(layer|wire)_rc} $line] && ![regexp -- {-via} $line]} {
            eval $line
        }
    }
    if {$stage eq "clocked"} {
        set_wire_rc -clock -layer M5
    }
    estimate_parasitics -placement
    puts "worst_paths: parasitics estimated from the placement"
} elseif {[info exists ::env(PATHS_SPEF)] && $::env(PATHS_SPEF) ne ""} {
    read_spef $::env(PATHS_SPEF)
    puts "worst_paths: parasitics from $::env(PATHS_SPEF)"
} else {
    set spef $::env(PATHS_DIR)/$corner.spef
    extract_parasitics -ext_model_file $::env(PATHS_RCX)
    write_spef $spef
    read_spef $spef
    puts "worst_paths: parasitics from $spef"
}

# Read the mode's constraints, behind the built tree once there is one
set ::clock_tree_built [expr {$stage ne "placed"}]
read_sdc $::env(PATHS_SDC)
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Sum up the check of this corner
# Setup counts at the slow corner and hold at the fast one, as in the tables below.
set side [expr {$corner eq "FF" ? "min" : "max"}]
puts [format "worst_paths: summary %s %s %s worst %.2f ps, total %.1f ps, %d failing endpoints" $stage $corner \
    [expr {$side eq "max" ? "setup" : "hold"}] [worst_slack -$side] [total_negative_slack -$side] \
    [sta::endpoint_violation_count $side]]

# Sort the register pins into flops and register files
proc on_macro {pin} {
    set master [[ord::get_db] findMaster [get_property [$pin instance] ref_name]]
    return [$master isBlock]
}
set flop_clocks {}
set macro_clocks {}
foreach pin [all_registers -clock_pins] {
    if {[on_macro $pin]} {
        lappend macro_clocks $pin
    } else {
        lappend flop_clocks $pin
    }
}
set flop_data {}
set macro_data {}
foreach pin [all_registers -data_pins] {
    if {[on_macro $pin]} {
        lappend macro_data $pin
    } else {
        lappend flop_data $pin
    }
}
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
puts [format "worst_paths: %d flop clock pins, %d register file clock pins, %d inputs, %d outputs" \
    [llength $flop_clocks] [llength $macro_clocks] [llength $inputs] [llength $outputs]]

# Write the data path of the worst path end with full precision
proc write_points {ends file} {
    set channel [open $file w]
    if {[llength $ends] > 0} {
        set worst [lindex $ends 0]
        foreach end $ends {
            if {[get_property $end slack] < [get_property $worst slack]} {
                set worst $end
            }
        }
        puts $channel "slack\t[get_property $worst slack]"
        set capture [$worst target_clk_path]
        if {$capture ne "NULL" && [$worst is_check] + [$worst is_output_delay] > 0} {
            puts $channel "capture\t[get_full_name [get_property $capture pin]]\t[get_property $capture arrival]"
        }
        foreach point [get_property $worst points] {
            set pin [get_property $point pin]
            if {[$pin is_top_level_port]} {
                set instance ""
                set cell ""
            } else {
                set instance [get_full_name [$pin instance]]
                set cell [get_property [$pin instance] ref_name]
            }
            puts $channel "point\t[get_full_name $pin]\t$instance\t$cell\t[get_property $point arrival]"
        }
    }
    close $channel
}

# Report the worst setup and hold path of each class
# A class is named by where its paths start and end. Paths into and out of the register files form classes of
# their own. The report gives the clock paths, and the points file the data path at full precision.
set classes [list \
    reg_to_reg $flop_clocks $flop_data \
    in_to_reg $inputs $flop_data \
    reg_to_out $flop_clocks $outputs \
    in_to_out $inputs $outputs \
    into_macro [concat $flop_clocks $inputs] $macro_data \
    out_of_macro $macro_clocks [concat $flop_data $outputs $macro_data]]
foreach {side check} {max setup min hold} {
    foreach {class from to} $classes {
        set base $::env(PATHS_DIR)/${corner}_${check}_$class
        report_checks -path_delay $side -from $from -to $to -group_path_count 1 -format json > $base.json
        report_checks -path_delay $side -from $from -to $to -group_path_count 1 -format full_clock_expanded \
            -fields {input_pin} -digits 2 > $base.rpt
        write_points [find_timing_paths -path_delay $side -from $from -to $to -group_path_count 1] $base.tsv
        puts "worst_paths: $check $class in $base.json"
    }
}
