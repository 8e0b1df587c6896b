# Register files on the tree and timing repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the leaf drivers of the clk_core tree
# Walk from the port through the tree's buffers, never through a clock gate; a net that reaches a flop's clock
# pin is a leaf.
set root [[$block findBTerm clk_core] getNet]
set pending [list $root]
set leaf_drivers {}
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set is_leaf 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
            lappend pending [[$inst findITerm Y] getNet]
        } elseif {[string match SDFH* $master]} {
            set is_leaf 1
        }
    }
    if {$is_leaf && $net ne $root} {
        lappend leaf_drivers [[$net getFirstOutput] getInst]
    }
}
if {[llength $leaf_drivers] == 0} {
    error "clock_repair: the clk_core tree has no buffered leaves"
}

# Check that every register file clock pin is on its own gate
# A pin on any other net would be clocked every cycle, and a gate off the tree would not be clocked at all.
proc check_macro_clocks {root} {
    foreach entry $::macro_clock_gates {
        lassign $entry inst pin gate
        set name "[$inst getName]/$pin"
        set net [[$inst findITerm $pin] getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [$driver getInst] ne $gate || [llength [$net getITerms]] != 2} {
            error "clock_repair: $name is on [$net getName], not alone on the output of [$gate getName]"
        }
        set feed [[$gate findITerm CLK] getNet]
        for {set depth 0} {$feed ne "NULL" && $feed ne $root && $depth < 16} {incr depth} {
            set upper [$feed getFirstOutput]
            if {$upper eq "NULL" || ![string match BUF* [[[$upper getInst] getMaster] getName]]} {
                set feed "NULL"
                break
            }
            set feed [[[$upper getInst] findITerm A] getNet]
        }
        if {$feed ne $root} {
            error "clock_repair: [$gate getName], which clocks $name, is not on the clk_core tree"
        }
    }
}

# Group the register file clock pins by pin channel
# The two banks of a queue face each other across one channel, and so do the two scoreboard macros.
set channels {}
foreach entry $::macro_clock_gates {
    lassign $entry inst pin gate
    set box [[$inst findITerm $pin] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set found -1
    for {set index 0} {$index < [llength $channels]} {incr index} {
        lassign [lindex $channels $index] x y
        if {abs($x - $pin_x) + abs($y - $pin_y) < 25 * $dbu} {
            set found $index
            break
        }
    }
    if {$found < 0} {
        lappend channels [list $pin_x $pin_y [list $entry]]
    } else {
        set channel [lindex $channels $found]
        lset channel 2 [concat [lindex $channel 2] [list $entry]]
        lset channels $found $channel
    }
}

# Feed each channel's gates from a buffer of their own
# The tree was balanced without the gates, so they must add little load to it. Hung straight on a tree net,
# their clock pins and wires slow every flop below that net. One BUFx12f per channel, fed three stages above
# the flops near it, adds one pin to the tree and keeps the register files about one stage ahead of those flops.
set tap_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set channel_buffers {}
set count 0
foreach channel $channels {
    lassign $channel pin_x pin_y entries

    # Find the leaf driver nearest to the channel
    set nearest ""
    set best 0
    foreach driver $leaf_drivers {
        lassign [$driver getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $driver
            set best $distance
        }
    }

    # Climb two nets above its input
    set feed_net [[$nearest findITerm A] getNet]
    for {set step 0} {$step < 2} {incr step} {
        set upper [$feed_net getFirstOutput]
        if {$upper ne "NULL" && [string match BUF* [[[$upper getInst] getMaster] getName]]} {
            set feed_net [[[$upper getInst] findITerm A] getNet]
        }
    }

    # Place the channel buffer between the facing clock pins
    set sum_x 0
    set sum_y 0
    foreach entry $entries {
        lassign $entry inst pin gate
        set box [[$inst findITerm $pin] getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
    }
    set buffer [odb::dbInst_create $block $tap_master "clkbuf_regfile_$count"]
    set clock_net [odb::dbNet_create $block "clknet_regfile_$count"]
    $clock_net setSigType CLOCK
    [$buffer findITerm A] connect $feed_net
    [$buffer findITerm Y] connect $clock_net
    $buffer setLocation [expr {int($sum_x / [llength $entries])}] [expr {int($sum_y / [llength $entries])}]
    $buffer setPlacementStatus PLACED
    lappend channel_buffers $buffer

    # Place each macro's two gates beside its pins, one row apart
    set macro_gates [dict create]
    foreach entry $entries {
        lassign $entry inst pin gate
        set box [[$inst findITerm $pin] getBBox]
        dict lappend macro_gates $inst [list [expr {([$box yMin] + [$box yMax]) / 2}] $pin $gate]
    }
    dict for {inst gates} $macro_gates {
        set box [[$inst findITerm [lindex $gates 0 1]] getBBox]
        set own_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set macro_box [$inst getBBox]
        if {abs($own_x - [$macro_box xMin]) < abs($own_x - [$macro_box xMax])} {
            set x [expr {[$macro_box xMin] - 3 * $dbu}]
        } else {
            set x [expr {[$macro_box xMax] + 2 * $dbu}]
        }
        set row 0
        foreach item [lsort -integer -index 0 $gates] {
            lassign $item y pin gate
            [$gate findITerm CLK] connect $clock_net
            $gate setLocation [expr {int($x)}] [expr {int($y + ($row - 1) * 0.27 * $dbu)}]
            $gate setPlacementStatus PLACED
            puts [format "clock_repair: %s/%s gated by %s behind %s from %s" [$inst getName] $pin [$gate getName] \
                [$buffer getName] [$feed_net getName]]
            incr row
        }
    }
    incr count
}
puts "clock_repair: [llength $::macro_clock_gates] register file clock gates behind $count channel buffers"

# Keep the channel buffers, the gates and their outputs out of repair
foreach buffer $channel_buffers {
    $buffer setDoNotTouch 1
    [[$buffer findITerm Y] getNet] setDoNotTouch 1
}
foreach entry $::macro_clock_gates {
    lassign $entry inst pin gate
    $gate setDoNotTouch 1
    [[$inst findITerm $pin] getNet] setDoNotTouch 1
}
check_macro_clocks $root

# Order the chains by clock leaf
source [file join [file dirname [info script]] scan_reorder.tcl]

# Time the ports from the built tree
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_latency -clock clk_core

# Repair setup, then hold with its margin at the fast corner
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Legalize the repair
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

# Check the register file clocks again after repair
check_macro_clocks $root
puts "clock_repair: every register file clock pin is on its own gate on the clk_core tree"
