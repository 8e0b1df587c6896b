# Register file placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set site_width 0.054

proc snap_up {value step} {
    expr {ceil($value / $step - 1e-6) * $step}
}

# Find the queue banks by instance name
set banks [dict create]
set scoreboard {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq "fakeregfile_64x64"} {
        if {![regexp {queue\D*(\d+)} $name -> queue] || ![regexp {bank\D*(\d+)\D*$} $name -> bank]} {
            error "macros: no queue and bank number in $name"
        }
        dict set banks $queue $bank $name
    } elseif {$master eq "fakeregfile_32x46"} {
        lappend scoreboard $name
    }
}
if {[dict size $banks] != 8 || [llength $scoreboard] != 2} {
    error "macros: expected 8 queues of two banks and 2 scoreboard macros, found [dict size $banks] queues and [llength $scoreboard]"
}

# Rows and columns by queue
# North row VC0 and UIO request, south row VC1 and UIO completion, west to east UIO, posted, non-posted, completion.
set row_of {0 north 1 north 2 north 6 north 3 south 4 south 5 south 7 south}
set column_of {6 0 0 1 1 2 2 3 7 0 3 1 4 2 5 3}

# Size the pin channels
# A pin channel of 17 um keeps rows of 14 um between the banks after the 1.5 um halos, so the channel rows get taps.
set bank [[ord::get_db] findMaster fakeregfile_64x64]
set record [[ord::get_db] findMaster fakeregfile_32x46]
set bank_width [expr {double([$bank getWidth]) / $dbu}]
set bank_height [expr {double([$bank getHeight]) / $dbu}]
set record_width [expr {double([$record getWidth]) / $dbu}]
set channel 17.064

# Leave a gap between neighbouring pairs
# Banks placed back to back stood 10 nm apart, which breaks the M1 to M3 spacing between their obstructions.
set pair_gap 0.216
set pair_width [snap_up [expr {2 * $bank_width + $channel + $pair_gap}] $site_width]
set row_width [expr {4 * $pair_width}]
set scoreboard_width [snap_up [expr {2 * $record_width + $channel}] $site_width]

# Keep the rows east of the scoreboard 14 um wide or more, for their taps
set east_rows [expr {$core_x1 - $core_x0 - $row_width - $scoreboard_width}]
if {$east_rows < 17.0} {
    error [format "macros: the core is %.1f um too narrow for the macro rows and the scoreboard" [expr {17.0 - $east_rows}]]
}

# Put the pins on M4 tracks, so that the mirrored banks line up with their channel
set track_y 0.048
set north_y [expr {floor(($core_y1 - $bank_height) / $track_y) * $track_y}]
set south_y [expr {ceil($core_y0 / $track_y) * $track_y}]

# Place each pair from the west edge, the even bank mirrored so that both banks face the channel
dict for {queue pair} $banks {
    set column [dict get $column_of $queue]
    set left [expr {$core_x0 + $column * $pair_width}]
    set right [expr {$left + [snap_up [expr {$bank_width + $channel}] $site_width]}]
    if {[dict get $row_of $queue] eq "north"} {
        set y $north_y
    } else {
        set y $south_y
    }
    place_macro -macro_name [dict get $pair 0] -location [list $left $y] -orientation MY -exact
    place_macro -macro_name [dict get $pair 1] -location [list $right $y] -orientation R0 -exact
    puts [format "macros: queue %d at x %.3f and %.3f, %s row" $queue $left $right [dict get $row_of $queue]]
}

# Place the scoreboard pair east of the south row, facing its own channel
# Put sb_lo, the low record bits, to the west
set scoreboard [lsort -decreasing $scoreboard]
set left [expr {$core_x0 + $row_width}]
set right [expr {$left + [snap_up [expr {$record_width + $channel}] $site_width]}]
place_macro -macro_name [lindex $scoreboard 0] -location [list $left $south_y] -orientation MY -exact
place_macro -macro_name [lindex $scoreboard 1] -location [list $right $south_y] -orientation R0 -exact
puts [format "macros: scoreboard at x %.3f and %.3f, %.1f um of rows east of it" $left $right $east_rows]

# Fix them for the rest of the flow
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}
