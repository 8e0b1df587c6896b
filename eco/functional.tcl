# Functional ECO of release 1.1 on release 1.0's routed layout

set started_at [clock seconds]

# Read the start layout
source $::env(PLATFORM_TCL)
foreach library $::env(SLOW_LIB_FILES) {
    read_liberty $library
}
read_db $::env(ECO_START)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "eco_functional: read $::env(ECO_START), [llength [$block getInsts]] instances"

set touched_nets [dict create]
set new_insts {}
set removed_insts {}
set new_registers {}
set register_peer [dict create]

proc touch { net } {
    if { $net ne "NULL" } {
        dict set ::touched_nets [$net getName] 1
    }
}

# Connect through a dont-touch mark, which the scan enable tree and the clock tree carry against repair
proc join_pin { iterm net } {
    set marks {}
    foreach item [list $net [$iterm getInst]] {
        if { $item ne "NULL" && [$item isDoNotTouch] } {
            $item setDoNotTouch 0
            lappend marks $item
        }
    }
    set old [$iterm getNet]
    if { $old ne "NULL" && [$old isDoNotTouch] } {
        $old setDoNotTouch 0
        lappend marks $old
    }
    if { $old ne "NULL" } {
        $iterm disconnect
    }
    if { $net ne "NULL" } {
        $iterm connect $net
    }
    foreach item $marks {
        $item setDoNotTouch 1
    }
}

proc find_net { kind name } {
    set net [$::block findNet $name]
    if { $net eq "NULL" } {
        error "eco_functional: $kind net $name is missing"
    }
    return $net
}

proc find_inst { name } {
    set inst [$::block findInst $name]
    if { $inst eq "NULL" } {
        error "eco_functional: instance $name is missing"
    }
    return $inst
}

proc find_master { name } {
    set master [$::db findMaster $name]
    if { $master eq "NULL" } {
        error "eco_functional: the libraries have no $name"
    }
    return $master
}

# Take the fill out, keeping each cell's place to put it back
set fill {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getType] eq "CORE_SPACER" } {
        set location [$inst getLocation]
        lappend fill [list [$inst getName] [$master getName] [lindex $location 0] [lindex $location 1] [$inst getOrient]]
        odb::dbInst_destroy $inst
    }
}
puts "eco_functional: took out [llength $fill] fill cells"

# Route globally before the change, so that only the changed nets get new guides
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Steps of the patch, called from the plan
proc eco_net { name } {
    if { [$::block findNet $name] ne "NULL" } {
        error "eco_functional: net $name exists already"
    }
    set net [odb::dbNet_create $::block $name]
    touch $net
}

proc plan_net { kind name } {
    if { $kind eq "new" } {
        return [find_net new $name]
    }
    return [find_net start $name]
}

proc eco_cell { name master_name pins } {
    set inst [odb::dbInst_create $::block [find_master $master_name] $name]
    foreach {pin kind net_name} $pins {
        set net [plan_net $kind $net_name]
        set iterm [$inst findITerm $pin]
        if { $iterm eq "NULL" } {
            error "eco_functional: $master_name has no pin $pin"
        }
        join_pin $iterm $net
        touch $net
    }
    lappend ::new_insts $inst
}

# A new register becomes a scan flop beside its reference register, on the same clock leaf, enable net and chain
proc eco_register { name master_name reference outputs } {
    regsub {^DFFHQN} $master_name SDFH scan_name
    # Escape the bit index as the netlist reader does in the names of the other registers
    set inst [odb::dbInst_create $::block [find_master $scan_name] [string map {[ \\[ ] \\]} $name]]
    set peer [find_inst $reference]
    foreach pin {CLK SE} {
        set net [[$peer findITerm $pin] getNet]
        join_pin [$inst findITerm $pin] $net
        touch $net
    }
    foreach {pin net_name} $outputs {
        join_pin [$inst findITerm $pin] [find_net new $net_name]
    }

    # Insert it after the reference in the chain
    set peer_out [[$peer findITerm QN] getNet]
    set own_out [[$inst findITerm QN] getNet]
    set moved [scan_loads $peer_out]
    if { [llength $moved] == 0 } {
        error "eco_functional: $reference drives no scan input"
    }
    foreach item $moved {
        join_pin $item $own_out
    }
    join_pin [$inst findITerm SI] $peer_out
    touch $peer_out
    touch $own_out
    lappend ::new_insts $inst
    lappend ::new_registers $inst
    dict set ::register_peer [$inst getName] $peer
}

# Scan loads of a flop output: scan inputs and the buffers, delay cells and ports that lead only to them
proc scan_only { net } {
    if { [llength [$net getBTerms]] > 0 } {
        foreach bterm [$net getBTerms] {
            if { ![string match scan_out* [$bterm getName]] } {
                return 0
            }
        }
    }
    foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if { [[$iterm getMTerm] getName] eq "SI" } {
            continue
        }
        if { [regexp {^(BUF|HB)} $master] } {
            set out [[$inst findITerm Y] getNet]
            if { $out ne "NULL" && [scan_only $out] } {
                continue
            }
        }
        return 0
    }
    return 1
}

proc scan_loads { net } {
    set found {}
    foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if { [[$iterm getMTerm] getName] eq "SI" } {
            lappend found $iterm
        } elseif { [regexp {^(BUF|HB)} $master] } {
            set out [[$inst findITerm Y] getNet]
            if { $out ne "NULL" && [scan_only $out] } {
                lappend found $iterm
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if { [string match scan_out* [$bterm getName]] } {
            error "eco_functional: [$net getName] ends a chain at [$bterm getName]; insert elsewhere"
        }
    }
    return $found
}

proc eco_reconnect { name pin kind net_name } {
    set inst [find_inst $name]
    set iterm [$inst findITerm $pin]
    touch [$iterm getNet]
    set net [plan_net $kind $net_name]
    join_pin $iterm $net
    touch $net
}

# A removed register leaves its chain joined around it
proc eco_remove_register { name } {
    set inst [find_inst $name]
    set out [[$inst findITerm QN] getNet]
    set in [[$inst findITerm SI] getNet]
    foreach iterm [$out getITerms] {
        if { [$iterm getInst] eq $inst } {
            continue
        }
        if { [$iterm isOutputSignal] } {
            continue
        }
        set load_pin [[$iterm getMTerm] getName]
        set load_master [[[$iterm getInst] getMaster] getName]
        if { $load_pin ne "SI" && ![regexp {^(BUF|HB)} $load_master] } {
            error "eco_functional: $name still drives [[$iterm getInst] getName]/$load_pin"
        }
        join_pin $iterm $in
    }
    if { [llength [$out getBTerms]] > 0 } {
        error "eco_functional: $name ends a chain"
    }
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
        if { [$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND} } {
            join_pin $iterm NULL
        }
    }
    set box [$inst getBBox]
    lappend ::chain_gaps [list $in [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    lappend ::removed_insts $name
    odb::dbInst_destroy $inst
}

# Flops of each chain in shift order, from its scan input port
proc scan_next { net } {
    foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
            continue
        }
        set inst [$iterm getInst]
        if { [[$iterm getMTerm] getName] eq "SI" } {
            return $inst
        }
        if { [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] } {
            set out [[$inst findITerm Y] getNet]
            if { $out ne "NULL" } {
                set found [scan_next $out]
                if { $found ne "" } {
                    return $found
                }
            }
        }
    }
    return ""
}

# A flop whose scan output goes straight to the next scan input, and only there, can change chains
proc movable { flop } {
    set scan 0
    foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
        if { ![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "SI" } {
            incr scan
        } elseif { ![$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]] } {
            return 0
        }
    }
    return [expr { $scan == 1 }]
}

proc chain_flops { index } {
    set flops {}
    set net [[$::block findBTerm "scan_in\[$index\]"] getNet]
    while { 1 } {
        set flop [scan_next $net]
        if { $flop eq "" } {
            return $flops
        }
        lappend flops $flop
        set net [[$flop findITerm QN] getNet]
    }
}

# Move a flop of the longest core chain into the gap that a removed register left in a shorter one
# The chains of clk_core stay balanced to within one flop. The flop nearest the gap moves, so that only the scan
# wires of three hops change.
proc rebalance_chains { } {
    foreach gap $::chain_gaps {
        lassign $gap in x y
        set lengths {}
        for { set index 0 } { $index < 7 } { incr index } {
            lappend lengths [llength [chain_flops $index]]
        }
        set longest [lsearch -exact $lengths [tcl::mathfunc::max {*}$lengths]]
        set shortest [lsearch -exact $lengths [tcl::mathfunc::min {*}$lengths]]
        puts "eco_functional: core chains hold [join $lengths {, }] flops"
        if { [lindex $lengths $longest] - [lindex $lengths $shortest] <= 1 } {
            continue
        }
        set flops [lrange [chain_flops $longest] 1 end-1]
        set best ""
        set best_distance 0
        foreach flop $flops {
            if { ![movable $flop] } {
                continue
            }
            set box [$flop getBBox]
            set distance [expr { abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y) }]
            if { $best eq "" || $distance < $best_distance } {
                set best $flop
                set best_distance $distance
            }
        }

        # Take it out of its chain, then put it into the gap
        set flop_in [[$best findITerm SI] getNet]
        set flop_out [[$best findITerm QN] getNet]
        foreach item [scan_loads $flop_out] {
            join_pin $item $flop_in
        }
        set moved [scan_loads $in]
        join_pin [$best findITerm SI] $in
        foreach item $moved {
            join_pin $item $flop_out
        }
        foreach net [list $flop_in $flop_out $in] {
            touch $net
        }
        puts [format "eco_functional: %s moved from chain %d into chain %d, %.1f um from the gap" [$best getName] \
            $longest $shortest [expr { $best_distance / double($::dbu) }]]
    }
}

# A register takes the name that synthesis gave it
proc eco_rename { old new } {
    set inst [find_inst $old]
    $inst rename [string map {[ \\[ ] \\]} $new]
    lappend ::renamed [list $old $new]
}

# Apply the plan, but remove registers only once the logic that read them is swept
set renamed {}
set removals {}
set handle [open $::env(ECO_PLAN)]
foreach line [split [read $handle] \n] {
    if { [string match "eco_remove_register *" $line] } {
        lappend removals $line
    } elseif { $line ne "" && ![string match "#*" $line] } {
        eval $line
    }
}
close $handle
puts "eco_functional: [llength $new_insts] new cells, [llength $new_registers] of them registers"

# Cut a removed register's data input first, so that a loop through its own logic does not keep that logic
foreach line $removals {
    set iterm [[find_inst [lindex $line 1]] findITerm D]
    touch [$iterm getNet]
    join_pin $iterm NULL
}

# Sweep logic that drives nothing now
set swept 0
set again 1
while { $again } {
    set again 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if { [$master getType] ne "CORE" || [$master isSequential] || [$master isBlock] } {
            continue
        }
        if { [regexp {^(DFF|SDF|ICG|TAPCELL|FILLER|DECAP)} [$master getName]] } {
            continue
        }
        set used 0
        set outputs 0
        foreach iterm [$inst getITerms] {
            if { ![$iterm isOutputSignal] } {
                continue
            }
            incr outputs
            set net [$iterm getNet]
            if { $net eq "NULL" } {
                continue
            }
            if { [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1 } {
                set used 1
            }
        }
        if { $outputs == 0 || $used } {
            continue
        }
        foreach iterm [$inst getITerms] {
            touch [$iterm getNet]
        }
        lappend removed_insts [$inst getName]
        odb::dbInst_destroy $inst
        incr swept
        set again 1
    }
}
puts "eco_functional: swept $swept cells that drove nothing"

set chain_gaps {}
foreach line $removals {
    eval $line
}
rebalance_chains

# Drop nets left without pins
set dropped 0
foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if { $net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
        dict unset touched_nets $name
        odb::dbNet_destroy $net
        incr dropped
    }
}
puts "eco_functional: dropped $dropped nets without pins"

# Start each new cell at the mean place of the start cells on its nets
proc mean_place { inst placed } {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} } {
            continue
        }
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if { $peer eq $inst || ![dict exists $placed [$peer getName]] } {
                continue
            }
            lassign [dict get $placed [$peer getName]] px py
            incr x $px
            incr y $py
            incr count
        }
    }
    if { $count == 0 } {
        return {}
    }
    return [list [expr { $x / $count }] [expr { $y / $count }]]
}

set placed [dict create]
foreach inst [$block getInsts] {
    if { [$inst isPlaced] } {
        set box [$inst getBBox]
        dict set placed [$inst getName] [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    }
}

proc put_at { inst x y } {
    set master [$inst getMaster]
    $inst setLocation [expr { $x - [$master getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }]
    $inst setPlacementStatus PLACED
    dict set ::placed [$inst getName] [list $x $y]
}

foreach inst $new_registers {
    set peer [dict get $register_peer [$inst getName]]
    set box [$peer getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    put_at $inst $x $y
}
set waiting [lsearch -all -inline -not -exact $new_insts {}]
foreach inst $new_registers {
    set waiting [lsearch -all -inline -not -exact $waiting $inst]
}
while { [llength $waiting] > 0 } {
    set left {}
    foreach inst $waiting {
        set place [mean_place $inst $placed]
        if { $place eq {} } {
            lappend left $inst
        } else {
            put_at $inst {*}$place
        }
    }
    if { [llength $left] == [llength $waiting] } {
        error "eco_functional: [llength $left] new cells have no placed neighbour"
    }
    set waiting $left
}

# Legalize the new cells only
# Every start cell is locked, so that the placer moves none of them under their routed wires.
set locked {}
foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_insts $inst] < 0 } {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
if { [info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)] } {
    set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
        -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set moved_far 0
foreach inst $new_insts {
    lassign [dict get $placed [$inst getName]] x y
    set box [$inst getBBox]
    set distance [expr { (abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)) / double($dbu) }]
    if { $distance > 20 } {
        incr moved_far
        puts [format "eco_functional: %s legalized %.1f um from its neighbours' mean" [$inst getName] $distance]
    }
}

# Put back the fill that no new cell covers
set boxes [dict create]
foreach inst $new_insts {
    set box [$inst getBBox]
    dict lappend boxes [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
set covered {}
foreach item $fill {
    lassign $item name master_name x y orient
    set master [find_master $master_name]
    set right [expr { $x + [$master getWidth] }]
    set overlap 0
    if { [dict exists $boxes $y] } {
        foreach span [dict get $boxes $y] {
            if { [lindex $span 0] < $right && [lindex $span 1] > $x } {
                set overlap 1
                break
            }
        }
    }
    if { $overlap } {
        lappend covered $name
        continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
}
set fill_masters [lsort -unique [lmap item $fill { lindex $item 1 }]]
filler_placement -prefix ECO11_FILLER_ $fill_masters
global_connect
puts "eco_functional: put back $restored fill cells, [llength $covered] gave way to new cells"

# Route the touched nets again along new guides
set changes [open $::env(ECO_REPORT) w]
foreach inst $new_insts {
    puts $changes "added [$inst getName] [[$inst getMaster] getName]"
}
foreach name $removed_insts {
    puts $changes "removed $name"
}
foreach name $covered {
    puts $changes "removed $name fill"
}
foreach pair $renamed {
    puts $changes "renamed [lindex $pair 0] [lindex $pair 1]"
}
foreach inst [$block getInsts] {
    if { [string match ECO11_FILLER_* [$inst getName]] } {
        puts $changes "added [$inst getName] [[$inst getMaster] getName]"
    }
}
foreach name [lsort [dict keys $touched_nets]] {
    set net [$block findNet $name]
    if { [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
    }
    puts $changes "rerouted $name"
}
close $changes
global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_functional_drc.rpt -verbose 1]
foreach {variable option} {OR_SEED -or_seed VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer
                           VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer DETAILED_ROUTE_END_ITERATION -droute_end_iter} {
    if { [info exists ::env($variable)] && $::env($variable) ne "" } {
        lappend route_args $option $::env($variable)
    }
}
detailed_route {*}$route_args
set antennas [check_antennas]
if { $antennas > 0 } {
    repair_antennas
    detailed_route {*}$route_args
    set antennas [check_antennas]
}
check_placement
set report [open $::env(REPORTS_DIR)/eco_functional_drc.rpt]
set violations [regexp -all {violation type} [read $report]]
close $report
puts [format "eco_functional: %d cells added, %d removed, %d fill cells removed, %d nets rerouted, listed in %s" \
    [llength $new_insts] [llength $removed_insts] [llength $covered] [dict size $touched_nets] $::env(ECO_REPORT)]
if { $violations > 0 || $antennas > 0 || ![design_is_routed] } {
    error "eco_functional: $violations routing violations or $antennas antenna violations remain, or nets are unrouted"
}
write_db $::env(ECO_OUTPUT)
puts "eco_functional: wrote $::env(ECO_OUTPUT)"
puts [format "eco_functional: %d s" [expr { [clock seconds] - $started_at }]]
