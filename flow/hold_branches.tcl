# Hold padding by branch

# Hold repair pads the net next to the pin that misses, which also delays a late branch that joins the pin's
# short one in the gate before it. Hold buffers on late paths are taken out and hold is repaired again with the
# guard kept as setup margin, so that the padding moves onto the short branch.
set guard $::env(HOLD_SETUP_GUARD)
set hold_margin $::env(HOLD_SLACK_MARGIN)

# Find the hold buffers on paths under the guard
# The repair names each hold buffer hold<N>. A chain of them on a late path is taken out whole.
proc late_hold_buffers {guard} {
    set found [dict create]
    set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $guard]
    foreach path $paths {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[$pin is_top_level_port]} {
                continue
            }
            set name [get_full_name [$pin instance]]
            if {[string match hold* $name] && [string match BUF* [get_property [$pin instance] ref_name]]} {
                dict set found $name 1
            }
        }
    }
    return [list [llength $paths] [dict keys $found]]
}

# Time the placement and find the late padding
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
lassign [late_hold_buffers $guard] paths buffers
puts [format "hold_branches: %d paths under %g ps of setup slack, %d hold buffers on them" $paths $guard \
    [llength $buffers]]
puts [format "hold_branches: before, setup worst %.1f ps, hold worst %.1f ps" [worst_slack -max] [worst_slack -min]]

# Take the padding off the late paths and pad again where setup keeps the guard
# remove_buffers with no names would strip every buffer, so it runs only on a list that holds some.
if {[llength $buffers] > 0} {
    remove_buffers {*}$buffers
    estimate_parasitics -placement
    repair_timing -hold -setup_margin $guard -hold_margin $hold_margin -verbose
    detailed_placement
    estimate_parasitics -placement
    lassign [late_hold_buffers $guard] paths left
    puts [format "hold_branches: after, %d hold buffers on paths under %g ps, setup worst %.1f ps, hold worst %.1f ps" \
        [llength $left] $guard [worst_slack -max] [worst_slack -min]]
}
