# M7 stripes of the chip top

# Reserve one third of the M7 tracks, 28 of each 84, in stripes across the whole block.
set track_pitch 0.064
set track_offset 0.016
set period_tracks 84
set reserved_tracks 28

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layer [[ord::get_db_tech] findLayer M7]
set die [$block getDieArea]
set period [expr {$period_tracks * $track_pitch}]

set count 0
for {set start 0} {$start * $track_pitch < double([$die xMax]) / $dbu} {incr start $period_tracks} {
    set x0 [expr {$track_offset + $start * $track_pitch - $track_pitch / 2}]
    set x1 [expr {$x0 + $reserved_tracks * $track_pitch}]
    set x0 [expr {max($x0, 0.0)}]
    set x1 [expr {min($x1, double([$die xMax]) / $dbu)}]
    odb::dbObstruction_create $block $layer \
        [expr {round($x0 * $dbu)}] [$die yMin] [expr {round($x1 * $dbu)}] [$die yMax]
    incr count
}
puts [format "m7_reserve: %d stripes of %d tracks every %.3f um" $count $reserved_tracks $period]
