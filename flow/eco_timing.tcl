# Timing ECO to the flow's margins

set started [clock seconds]
set setup_margin $::env(SETUP_SLACK_MARGIN)
set corners [list SS $::env(SLOW_LIB_FILES) TT $::env(TYPICAL_LIB_FILES) FF $::env(FAST_LIB_FILES)]
set stem [expr {[info exists ::env(ECO_STEM)] ? $::env(ECO_STEM) : "5_5_eco_timing"}]

# Aim hold past the margin by what the router's extraction reads better than sign-off's
# On three layouts sign-off read hold at FF 0.5 to 0.9 ps below the stage's own figure.
set hold_margin [expr {$::env(HOLD_SLACK_MARGIN) + $::env(ECO_HOLD_ALLOWANCE)}]
set guard $::env(HOLD_SETUP_GUARD)

# Extract the routed wires and time every scene on them
# One extraction serves every corner, since the stack has a single set of rules. A second read under a name
# already used leaves the first parasitics in place, so each extraction gets a name and scenes of its own, and a
# scene's name then reaches the latest of them.
proc time_routed {name} {
    set spef $::env(OBJECTS_DIR)/${::stem}_$name.spef
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef -name $name $spef
    foreach {mode sdc} $::env(ECO_MODES) {
        foreach {corner libraries} $::corners {
            define_scene ${mode}_$corner -mode $mode -liberty $libraries -spef $name
        }
    }
}

# Report each scene against the margins
# Returns the number of ends under a margin and of pins over a slew, capacitance or fanout limit.
proc report_scenes {label} {
    set missing 0
    foreach name $::scene_names {
        set line [format "eco_timing: %-6s %-9s" $label $name]
        foreach {side check margin} [list max setup $::setup_margin min hold $::hold_margin] {
            set worst inf
            foreach end [find_timing_paths -path_delay $side -scenes $name] {
                set worst [expr {min($worst, [get_property $end slack])}]
            }
            set under 0
            foreach end [find_timing_paths -path_delay $side -scenes $name -group_path_count 1000000 \
                    -endpoint_path_count 1 -slack_max $margin] {
                if {[get_property $end slack] < $margin} {
                    incr under
                }
            }
            append line [format " | %s %8.2f ps, %5d under %g ps" $check $worst $under $margin]
            incr missing $under
        }
        puts $line
    }
    set slews [sta::max_slew_violation_count]
    set capacitances [sta::max_capacitance_violation_count]
    set fanouts [sta::max_fanout_violation_count]
    puts [format "eco_timing: %-6s slew %d, capacitance %d, fanout %d over their limits" \
        $label $slews $capacitances $fanouts]
    return [expr {$missing + $slews + $capacitances + $fanouts}]
}

# Find the hold buffers on paths under the guard
proc late_hold_buffers {guard} {
    set found [dict create]
    foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
            -slack_max $guard] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {![$pin is_top_level_port] && [string match hold* [get_full_name [$pin instance]]]
                    && [string match BUF* [get_property [$pin instance] ref_name]]} {
                dict set found [get_full_name [$pin instance]] 1
            }
        }
    }
    return [dict keys $found]
}

# Record each signal net's pins
proc net_pins {block} {
    set pins [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set names {}
        foreach iterm [$net getITerms] {
            lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        foreach bterm [$net getBTerms] {
            lappend names [$bterm getName]
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

# Read every corner and the routed layout
source $::env(PLATFORM_TCL)
foreach {corner libraries} $corners {
    foreach library $libraries {
        read_liberty $library
    }
}
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
puts "eco_timing: read $::env(ECO_INPUT)"

# Take the platform's wire values for the estimates of new wires, and the kit's cut resistance for extraction
# The platform's values write the cuts into the database in kilohms where it keeps ohms, which would take every
# via as a short. The cuts get the kit's values in ohms, and the database is written with the cuts it was read with.
set cut_resistance [dict create]
set rc_file [open $::env(SET_RC_TCL)]
set rc_lines [split [read $rc_file] \n]
close $rc_file
foreach line $rc_lines {
    if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance} $line -> layer]} {
        dict set cut_resistance $layer [[[ord::get_db_tech] findLayer $layer] getResistance]
    }
}
source $::env(SET_RC_TCL)
foreach line $rc_lines {
    if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
        [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
    }
}

# Time every mode at SS, TT and FF
# Each corner is a scene of its own, so that delays of two corners never meet in one path. The constraints are
# read behind the built tree, so the port budgets count from the registers' mean clock arrival.
set ::clock_tree_built 1
set scene_names {}
foreach {mode sdc} $::env(ECO_MODES) {
    set_mode $mode
    foreach {corner libraries} $corners {
        lappend scene_names ${mode}_$corner
    }
}
time_routed before
foreach {mode sdc} $::env(ECO_MODES) {
    set_mode $mode
    source $sdc
    set_propagated_clock [all_clocks]
}
set missing [report_scenes before]
set late [late_hold_buffers $guard]
puts [format "eco_timing: before %d hold buffers on paths under %g ps of setup slack" [llength $late] $guard]

# Pass a layout that holds the margins and pads no late path on untouched
if {$missing == 0 && [llength $late] == 0} {
    file copy -force $::env(ECO_INPUT) $::env(ECO_OUTPUT)
    puts "eco_timing: every end holds the margins, $::env(ECO_OUTPUT) is a copy of $::env(ECO_INPUT)"
    puts [format "eco_timing: %d s" [expr {[clock seconds] - $started}]]
    exit
}

# Note the cells as routed
proc cell_states {block} {
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $cells
}
remove_fillers
set original_cells [cell_states $block]
set touched [dict create]
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set setup_options [expr {[info exists ::env(ECO_SETUP_OPTIONS)] ? $::env(ECO_SETUP_OPTIONS) : ""}]
set hold_options [expr {[info exists ::env(ECO_HOLD_OPTIONS)] ? $::env(ECO_HOLD_OPTIONS) : ""}]
set route_args [list -output_drc $::env(REPORTS_DIR)/${stem}_drc.rpt -verbose 1]
foreach {variable option} {OR_SEED -or_seed VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer
                           VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer DETAILED_ROUTE_END_ITERATION -droute_end_iter} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
        lappend route_args $option $::env($variable)
    }
}

# Repair, place and route in rounds
# The new wires couple into their neighbours, which can take an end that was just repaired back under its margin
# by a fraction of a ps. Each round starts from the last one's extraction, three at most.
set round 1
while {1} {
    set round_cells [cell_states $block]
    set round_pins [net_pins $block]
    global_route -start_incremental

    # Take hold padding off the late paths, once
    # The hold repair below pads again with the guard kept, which puts the padding on the branch that sets the
    # pin's hold.
    if {$round == 1 && [llength $late] > 0} {
        remove_buffers {*}$late
        puts [format "eco_timing: %d hold buffers taken off paths under %g ps of setup slack" [llength $late] $guard]
    }

    # Repair limits and setup, then hold at every corner
    # Hold repair first keeps the guard on every late path, and only then pads what is left down to the setup
    # margin. ECO_SETUP_OPTIONS and ECO_HOLD_OPTIONS carry the router's own options that keep the patch small.
    if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
            + [sta::max_fanout_violation_count] > 0} {
        repair_design
    }
    repair_timing -setup -setup_margin $setup_margin -verbose {*}$setup_options
    repair_timing -hold -setup_margin $guard -hold_margin $hold_margin -verbose {*}$hold_options
    repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin -verbose {*}$hold_options

    # Legalize the new and resized cells only
    # Repair can shift a neighbour by a site to make room for a larger cell. Every cell that kept its master goes
    # back where it stood and is locked, so that the placer moves none of them under routed wires.
    set locked {}
    set returned 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $round_cells $name] || [$inst getPlacementStatus] ne "PLACED"} {
            continue
        }
        lassign [dict get $round_cells $name] old_master old_location old_orient
        if {$old_master ne [[$inst getMaster] getName]} {
            continue
        }
        if {$old_location ne [$inst getLocation] || $old_orient ne [$inst getOrient]} {
            $inst setOrient $old_orient
            $inst setLocation {*}$old_location
            incr returned
        }
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    if {[info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)]} {
        set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
            -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # Find the nets whose pins changed or moved in this round
    set round_touched [dict create]
    set after_pins [net_pins $block]
    dict for {name pins} $after_pins {
        if {![dict exists $round_pins $name] || [dict get $round_pins $name] ne $pins} {
            dict set round_touched $name 1
        }
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $round_cells $name] && [dict get $round_cells $name] eq
                [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [dict exists $after_pins [$net getName]]} {
                dict set round_touched [$net getName] 1
            }
        }
    }

    # Take the wires off the touched nets alone
    foreach name [dict keys $round_touched] {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        dict set touched $name 1
    }
    global_route -end_incremental

    # Route the touched nets
    # The router can stop on a pin that a neighbour's kept wire leaves no access to (DRT-1231). The nets on the
    # pins that its message names then lose their wires too, and the route runs again, up to three times.
    set attempt 1
    while {[catch {detailed_route {*}$route_args} message]} {
        set freed 0
        foreach word [regexp -all -inline {[^\s'"(),]+/[^\s'"(),.]+} $message] {
            set word [string map {\\ ""} $word]
            set slash [string last / $word]
            set inst [$block findInst [string range $word 0 [expr {$slash - 1}]]]
            if {$inst eq "NULL"} {
                continue
            }
            set iterm [$inst findITerm [string range $word [expr {$slash + 1}] end]]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                continue
            }
            set net [$iterm getNet]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            dict set touched [$net getName] 1
            incr freed
        }
        if {$freed == 0 || $attempt == 3} {
            puts "eco_timing: FAIL, detailed_route stopped ($message) after $attempt attempts"
            exit 1
        }
        puts "eco_timing: detailed_route stopped ($message), $freed more nets lose their wires"
        incr attempt
    }

    # Repair antennas on the new wires
    set antennas [check_antennas]
    if {$antennas > 0} {
        repair_antennas
        detailed_route {*}$route_args
        set antennas [check_antennas]
    }
    puts [format "eco_timing: round %d, %d cells put back where they stood, %d nets rerouted" \
        $round $returned [dict size $round_touched]]

    # Time the round's wires
    time_routed round$round
    set missing [report_scenes "round $round"]
    if {$missing == 0 || $round == 3} {
        break
    }
    incr round
}

# List the changes against the routed input
set changes [open $::env(REPORTS_DIR)/$stem.rpt w]
set changed_cells {}
set counts [dict create added 0 resized 0 moved 0 removed 0]
set kinds [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $original_cells $name]} {
        set change [list added $master]
    } else {
        lassign [dict get $original_cells $name] old_master old_location old_orient
        if {$old_master ne $master} {
            set change [list resized "$old_master to $master"]
        } elseif {$old_location ne [$inst getLocation] || $old_orient ne [$inst getOrient]} {
            set change [list moved $master]
        } else {
            continue
        }
    }
    dict incr counts [lindex $change 0]
    dict incr kinds $change
    lappend changed_cells $inst
    puts $changes "[lindex $change 0] $name [lindex $change 1]"
}
dict for {name cell} $original_cells {
    if {[$block findInst $name] eq "NULL"} {
        dict incr counts removed
        dict incr kinds [list removed [lindex $cell 0]]
        puts $changes "removed $name [lindex $cell 0]"
    }
}
foreach name [lsort [dict keys $touched]] {
    puts $changes "rerouted $name"
}
close $changes
dict for {change count} $kinds {
    puts [format "eco_timing: %-7s %5d %s" [lindex $change 0] $count [lindex $change 1]]
}
puts [format "eco_timing: %d cells added, %d resized, %d moved, %d removed, %d nets rerouted in %d rounds,\
    listed in %s" [dict get $counts added] [dict get $counts resized] [dict get $counts moved] \
    [dict get $counts removed] [dict size $touched] $round $::env(REPORTS_DIR)/$stem.rpt]

# Fill the rows again and join the new cells to the grid
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
set drc_report [open $::env(REPORTS_DIR)/${stem}_drc.rpt]
set violations [regexp -all {violation type} [read $drc_report]]
close $drc_report
set unconnected 0
foreach inst $changed_cells {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
        }
    }
}
if {$violations > 0 || $antennas > 0 || $unconnected > 0 || ![design_is_routed]} {
    puts "eco_timing: FAIL, $violations routing violations, $antennas antenna violations, $unconnected\
        unconnected supply pins or unrouted nets remain"
    exit 1
}

# Keep a layout that still misses a margin beside the output for study, and fail
# The flow's own ECO stage sets ECO_KEEP_UNMET, so that its final steps still get the patched layout.
if {$missing > 0 && [info exists ::env(ECO_KEEP_UNMET)] && $::env(ECO_KEEP_UNMET) == 1} {
    puts "eco_timing: UNMET, $missing ends or pins still miss the margins, the patched layout is written all the same"
} elseif {$missing > 0} {
    set kept [file rootname $::env(ECO_OUTPUT)]_unmet.odb
    dict for {layer resistance} $cut_resistance {
        [[ord::get_db_tech] findLayer $layer] setResistance $resistance
    }
    write_db $kept
    puts "eco_timing: FAIL, $missing ends or pins still miss the margins, the patched layout is in $kept"
    exit 1
}
dict for {layer resistance} $cut_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $resistance
}
write_db $::env(ECO_OUTPUT)
puts "eco_timing: wrote $::env(ECO_OUTPUT)"
puts [format "eco_timing: %d s" [expr {[clock seconds] - $started}]]
