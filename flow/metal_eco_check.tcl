# Router rules around the changed nets of an ECO layout

foreach lef $::env(ECO_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]

# Check each box at three sizes of the checker's tiles
# The checker reports false markers where a tile's edge parts a via from its wire, so only a marker that shows at
# every tile size is taken, as sign-off takes it. A tile is 7 by 7 squares of the routing grid.
set count 0
set file [open $::env(ECO_BOXES)]
set boxes [split [string trim [read $file]] \n]
close $file
foreach tile {17 21.3 13.1} {
    set step [expr {min(int($tile * [$block getDbUnitsPerMicron] / 7), [$die dx] / 2, [$die dy] / 2)}]
    set grid [$block getGCellGrid]
    if {$grid eq "NULL"} {
        set grid [odb::dbGCellGrid_create $block]
    }
    $grid resetGrid
    $grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
    $grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step
    set index 0
    foreach line $boxes {
        if {$line eq ""} {
            continue
        }
        incr index
        incr count
        set report $::env(ECO_MARKERS).$tile.$index
        drt::check_drc -box $line -output_file $report -marker_name metal_eco_${tile}_$index

        # Leave an empty report where the box holds no marker, so that every box answers
        if {![file exists $report]} {
            close [open $report w]
        }
    }
}
puts "metal_eco_check: $count checks of [llength $boxes] boxes in $::env(ECO_DEF)"
