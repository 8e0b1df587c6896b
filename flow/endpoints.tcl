# Failing endpoints of one mode and corner

# Load the corner's libraries and the routed layout
# Each mode and corner is timed in a session of its own, as sign-off times it, so that no other corner's delays enter.
set mode $::env(ENDPOINTS_MODE)
set corner $::env(ENDPOINTS_CORNER)
foreach library $::env(ENDPOINTS_LIBS) {
    read_liberty $library
}
read_db $::env(ENDPOINTS_ODB)
puts "endpoints: $mode $corner, $::env(ENDPOINTS_ODB)"

# Read sign-off's extraction of this corner
read_spef $::env(ENDPOINTS_SPEF)
puts "endpoints: parasitics from $::env(ENDPOINTS_SPEF)"

# Apply the timer's own settings, which the make include gives
if {[info exists ::env(ENDPOINTS_TIMER_SETTINGS)] && $::env(ENDPOINTS_TIMER_SETTINGS) ne ""} {
    eval $::env(ENDPOINTS_TIMER_SETTINGS)
    puts "endpoints: timer settings $::env(ENDPOINTS_TIMER_SETTINGS)"
}

# Read the mode's constraints behind the built tree
set ::clock_tree_built 1
read_sdc $::env(ENDPOINTS_SDC)
set_propagated_clock [all_clocks]
puts "endpoints: constraints from $::env(ENDPOINTS_SDC)"

# Report the worst path of every failing endpoint
# One path an endpoint and no limit on the count per group, so that every end with negative slack is listed. The
# input pins split each step into the driving cell and the wire to its load.
set base $::env(ENDPOINTS_DIR)/${mode}_$corner
set summary [open $base.summary w]
foreach {side check} {max setup min hold} {
    set report $base.$check.rpt
    report_checks -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0 \
        -format full -fields {input_pin} -digits 3 > $report
    if {![file exists $report] || [file size $report] == 0} {
        error "endpoints: no report written to $report"
    }

    # Keep the timer's own totals, which the grouping script checks its parse against
    set worst [worst_slack -$side]
    set total [total_negative_slack -$side]
    set count [sta::endpoint_violation_count $side]
    puts $summary "$check\t$worst\t$total\t$count"
    puts [format "endpoints: %s %s %s worst %.3f total %.3f failing %d in %s" \
        $mode $corner $check $worst $total $count $report]
}
close $summary
