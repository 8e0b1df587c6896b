# Hand-off views

# Each step runs in a session of its own, and each corner's steps hold that corner's libraries alone, so that no
# other corner's delays leak into a view.
set step $::env(VIEW_STEP)
set corner $::env(VIEW_CORNER)

proc read_libraries {} {
    foreach library $::env(VIEW_LIBS) {
        read_liberty $library
    }
}

proc read_lefs {} {
    foreach lef $::env(VIEW_LEFS) {
        read_lef $lef
    }
}

# Write the worst setup and hold slack of every port, rise and fall, in ps
proc write_port_slacks {path} {
    set file [open $path w]
    puts $file "port\tsetup_rise\tsetup_fall\thold_rise\thold_fall"
    set rows {}
    foreach port [concat [all_inputs] [all_outputs]] {
        set row [list [get_name $port]]
        foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
            set slack [get_property $port $property]
            if {$slack eq "" || ![string is double $slack] || abs($slack) > 1e6} {
                lappend row ""
            } else {
                lappend row [format "%.3f" $slack]
            }
        }
        lappend rows $row
    }
    foreach row [lsort -dictionary -index 0 $rows] {
        puts $file [join $row "\t"]
    }
    puts $file [format "worst\t%.3f\t\t%.3f\t" [worst_slack -max] [worst_slack -min]]
    close $file
    puts [format "write_views: %s, %d ports, worst setup slack %.3f ps, worst hold slack %.3f ps" \
        $path [llength $rows] [worst_slack -max] [worst_slack -min]]
}

# Replace the writer's own first line by a note of where the file comes from
proc stamp {path comment} {
    set file [open $path]
    set lines [split [read $file] "\n"]
    close $file
    set kept {}
    foreach line $lines {
        if {![regexp {^\s*(#|/\*).*generated-by:} $line]} {
            lappend kept $line
        }
    }
    set file [open $path w]
    puts $file $comment
    puts -nonewline $file [join $kept "\n"]
    close $file
}

# Write the routed layout as DEF
# The extraction below runs in a session that takes its layout from DEF and LEF, as sign-off's does.
if {$step eq "layout"} {
    read_db $::env(VIEW_ODB)
    write_def $::env(VIEW_DEF)
    puts "write_views: $::env(VIEW_DEF)"
}

# Extract the parasitics once, since the kit has one set of rules for every corner
if {$step eq "extract"} {
    read_lefs
    read_def $::env(VIEW_DEF)

    # Give the cuts the kit's resistance
    # The technology LEF has none, and the extraction would otherwise take every via as a short.
    set rc_file [open $::env(VIEW_RC)]
    foreach line [split [read $rc_file] "\n"] {
        if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
            [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
        }
    }
    close $rc_file

    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(VIEW_RCX)
    set raw $::env(VIEW_SPEF).raw
    write_spef $raw
    write_db $::env(VIEW_DB)

    # Blank the date in the header, so that the same layout always gives the same file
    set in [open $raw]
    set out [open $::env(VIEW_SPEF) w]
    fconfigure $in -translation binary
    fconfigure $out -translation binary
    for {set count 0} {$count < 20 && [gets $in line] >= 0} {incr count} {
        if {[string match {\*DATE *} $line]} {
            set line {*DATE ""}
        }
        puts $out $line
    }
    fcopy $in $out
    close $in
    close $out
    file delete $raw
    puts "write_views: $::env(VIEW_SPEF)"
}

# Time the block with a mode's own constraints, as sign-off times it
# The port budgets count from the register that the constraints take as reference, whose arrival is recorded.
if {$step eq "reference"} {
    read_libraries
    read_db $::env(VIEW_DB)
    read_spef $::env(VIEW_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(VIEW_SDC)

    set file [open $::env(VIEW_ARRIVALS) w]
    puts $file "clock\treference\tlate_ps\tearly_ps\tmean_ps"
    set clocks {}
    foreach clock [all_clocks] {
        lappend clocks [get_name $clock]
    }
    foreach clock [lsort $clocks] {
        set pin [lindex [at_mean_arrival $clock] end]
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        set mean [mean_clock_arrival $clock]
        puts $file [format "%s\t%s\t%.3f\t%.3f\t%.3f" $clock [get_full_name $pin] $late $early $mean]
        puts [format "write_views: %s at %s, reference %s at %.3f ps late and %.3f ps early, mean %.3f ps" \
            $clock $corner [get_full_name $pin] $late $early $mean]
    }
    close $file
    write_port_slacks $::env(VIEW_SLACKS)
}

# Write the timing model and, once, the corner-free views
if {$step eq "model"} {
    read_libraries
    read_db $::env(VIEW_ODB)
    read_spef $::env(VIEW_SPEF)
    read_sdc $::env(VIEW_SDC)
    set out $::env(VIEW_DIR)
    write_timing_model -library_name tlp_order_$corner $out/tlp_order_$corner.lib
    stamp $out/tlp_order_$corner.lib "/* tlp_order timing model at $corner, written by make views from $::env(VIEW_LAYOUT) */"
    puts "write_views: $out/tlp_order_$corner.lib"
}

if {$step eq "model" && $::env(VIEW_ABSTRACT)} {
    # Write the netlist without fill, taps and decaps
    # They have no timing view, so a netlist that kept them could not be linked from Liberty.
    write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $out/tlp_order.v
    puts "write_views: $out/tlp_order.v"

    # Drop the chip top's M7 stripes from the abstract
    # They are routing blockages of this block only; the chip top routes on those tracks, so they must stay free.
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set stripes {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq "M7"} {
            lappend stripes [list [$box xMin] [$box xMax]]
            odb::dbObstruction_destroy $obstruction
        }
    }
    write_abstract_lef $out/tlp_order.lef
    puts "write_views: $out/tlp_order.lef, [llength $stripes] M7 stripes left free"

    # Keep obstructions on the routing layers only
    # The abstract also blocks the implant layers under the cells, which mean nothing to the chip top's router.
    set routing {}
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "ROUTING"} {
            lappend routing [$layer getName]
        }
    }
    set lef [open $out/tlp_order.lef]
    set lines [split [read $lef] "\n"]
    close $lef
    set kept {}
    set in_obstruction 0
    set dropping 0
    set dropped {}
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obstruction 1
        } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
            set in_obstruction 0
            set dropping 0
        } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
            set dropping [expr {$name ni $routing}]
            if {$dropping} {
                lappend dropped $name
            }
        }
        if {!$dropping} {
            lappend kept $line
        }
    }
    set lef [open $out/tlp_order.lef w]
    puts -nonewline $lef [join $kept "\n"]
    close $lef
    stamp $out/tlp_order.lef "# tlp_order abstract, written by make views from $::env(VIEW_LAYOUT)"
    puts "write_views: obstructions on [join $routing {, }] kept, on [join [lsort -unique $dropped] {, }] dropped"

    # Check that no M7 shape of the abstract lies on a stripe
    set lef [open $out/tlp_order.lef]
    set layer ""
    set blocked 0
    while {[gets $lef line] >= 0} {
        if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
            set layer $name
        } elseif {$layer eq "M7" && [regexp {^\s*RECT\s+([-\d.]+)\s+[-\d.]+\s+([-\d.]+)} $line -> x0 x1]} {
            foreach stripe $stripes {
                lassign $stripe low high
                if {round($x0 * $dbu) < $high && round($x1 * $dbu) > $low} {
                    incr blocked
                    break
                }
            }
        }
    }
    close $lef
    if {$blocked > 0} {
        error "write_views: $blocked M7 shapes of the abstract lie on the chip top's stripes"
    }
    puts "write_views: no M7 shape of the abstract lies on a stripe"
}

# Time the model alone, in a top level that holds one instance of it
if {$step eq "top"} {
    read_lefs
    read_libraries
    read_liberty $::env(VIEW_MODEL)
    read_verilog $::env(VIEW_WRAPPER)
    link_design tlp_order_top
    read_sdc $::env(VIEW_SDC)
    write_port_slacks $::env(VIEW_SLACKS)
}

# Time the hand-off netlist, parasitics and constraints alone
if {$step eq "standalone"} {
    read_lefs
    read_libraries
    read_verilog $::env(VIEW_NETLIST)
    link_design tlp_order
    read_spef $::env(VIEW_SPEF)
    read_sdc $::env(VIEW_SDC)
    write_port_slacks $::env(VIEW_SLACKS)
}
