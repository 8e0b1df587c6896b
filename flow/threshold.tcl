# Threshold voltage by cone

# Registers that the arbiter reads, where the arbitration loop starts
set loop_registers {
    g_queue[*].u_queue.window_*
    u_grant_path.u_credit_pools.pool_header*
    u_grant_path.u_credit_pools.pool_data*
    u_grant_path.u_scoreboard.*
    u_grant_path.u_arbiter.*
    g_idtable[*].u_idt_*.bucket[*].count_zero*
}
set margin $::env(SLVT_SETUP_MARGIN)
set share_limit $::env(SLVT_PLACE_SHARE)

set block [ord::get_db_block]
set db [ord::get_db]

# Count the instances, taps aside, and the SLVT cells among them
proc threshold_counts {block} {
    set total 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER} || [string match TAPCELL* [$master getName]]} {
            continue
        }
        incr total
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
    return [list $total $slvt]
}

# Swap the cells of the late paths that start at the given pins, worst paths first
# Registers, clock gates and cells on clock nets keep their threshold. Each round times the design again, so
# that a path which the swaps already mended makes room for the next one.
proc swap_late_paths {label from_pins} {
    upvar budget budget
    upvar margin margin
    upvar db db
    upvar swapped swapped
    set changed 0
    for {set round 1} {$round <= 8 && $budget > 0} {incr round} {
        set arguments [list -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin \
            -sort_by_slack]
        if {[llength $from_pins]} {
            lappend arguments -from $from_pins
        }
        set paths [find_timing_paths {*}$arguments]
        set round_changed 0
        foreach path $paths {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[$pin is_top_level_port]} {
                    continue
                }
                set inst_name [get_full_name [$pin instance]]
                if {[dict exists $swapped $inst_name]} {
                    continue
                }
                set inst [[ord::get_db_block] findInst $inst_name]
                if {$inst eq "NULL" || [$inst isDoNotTouch]} {
                    continue
                }
                set master [[$inst getMaster] getName]
                if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem flavour]
                        || [regexp {^(SDF|DFF|DHL|DLL|ICG|TIE)} $master]} {
                    continue
                }
                set on_clock 0
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                        set on_clock 1
                    }
                }
                if {$on_clock || [$db findMaster ${stem}SL] eq "NULL"} {
                    continue
                }
                replace_cell $inst_name ${stem}SL
                dict set swapped $inst_name $master
                incr round_changed
                incr budget -1
                if {$budget <= 0} {
                    break
                }
            }
            if {$budget <= 0} {
                break
            }
        }
        puts [format "threshold: %s round %d, %d paths under %g ps, %d cells to SLVT" $label $round \
            [llength $paths] $margin $round_changed]
        incr changed $round_changed
        if {$round_changed == 0} {
            break
        }
    }
    return $changed
}

# Time the placement
estimate_parasitics -placement
lassign [threshold_counts $block] total slvt_before
set budget [expr {int($share_limit * $total) - $slvt_before}]
puts [format "threshold: %d instances, %d SLVT (%.1f%%), room for %d more within %.0f%%" $total $slvt_before \
    [expr {100.0 * $slvt_before / $total}] [expr {max($budget, 0)}] [expr {100.0 * $share_limit}]]
puts [format "threshold: before, setup worst %.1f ps, total %.1f ps, %d failing" [worst_slack -max] \
    [total_negative_slack -max] [sta::endpoint_violation_count max]]
set swapped [dict create]

# Swap the loop's cone first
set loop_pins [get_pins -of_objects [get_cells $loop_registers] -filter "direction == output"]
set loop_changed [swap_late_paths loop $loop_pins]

# Then every other late cone
set other_changed [swap_late_paths other {}]

# Report the swaps and the share
lassign [threshold_counts $block] total slvt_after
puts [format "threshold: %d loop cells and %d other cells to SLVT, %d SLVT of %d instances (%.1f%%)" \
    $loop_changed $other_changed $slvt_after $total [expr {100.0 * $slvt_after / $total}]]
puts [format "threshold: after, setup worst %.1f ps, total %.1f ps, %d failing" [worst_slack -max] \
    [total_negative_slack -max] [sta::endpoint_violation_count max]]
set report [open $::env(REPORTS_DIR)/3_5_threshold.rpt w]
dict for {name old} $swapped {
    puts $report "$name $old"
}
close $report
