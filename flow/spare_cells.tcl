# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set centre_x [expr {($core_x0 + $core_x1) / 2}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Grid pitch by half
# The east half holds the arbiter, the scoreboard summary, the pools and the egress registers, where a late fix
# is likeliest and paths keep the least slack, so its grid is denser and its logic spares are SLVT.
set west_columns 5
set west_rows 7
set east_columns 8
set east_rows 10

# Cells of one cluster, with the tie net that holds their inputs
set cluster_cells {
    nand2 2 NAND2x1 lo
    nor2  2 NOR2x1  hi
    aoi21 1 AOI21x1 lo
    oai21 1 OAI21x1 hi
    aoi22 1 AOI22x1 lo
    xor2  1 XOR2x1  lo
    inv   2 INVx2   lo
    buf   2 BUFx4f  lo
}
set flop_master_name SDFHx1_ASAP7_75t_L
set tielo_master [$db findMaster TIELOx1_ASAP7_75t_L]
set tiehi_master [$db findMaster TIEHIx1_ASAP7_75t_L]
set flop_master [$db findMaster $flop_master_name]
foreach {kind count stem tie} $cluster_cells {
    foreach flavour {L SL} {
        if {[$db findMaster ${stem}_ASAP7_75t_$flavour] eq "NULL"} {
            error "spare_cells: the libraries have no ${stem}_ASAP7_75t_$flavour"
        }
    }
}

# Collect the free rows and the ID table fences
# The rows already stop short of the register files and their halos.
set row_spans [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set blocked {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
puts "spare_cells: [dict size $row_spans] row lines, [llength $blocked] fence boxes"

# A cluster covers 4 rows of 2.7 um, which its 7.7 um of cells fill to about 70%
set footprint_width [expr {round(2.7 * $dbu)}]
set footprint_height [expr {4 * $row_height}]

proc footprint_free {x y} {
    upvar blocked blocked footprint_width width footprint_height height row_spans row_spans row_height row_height
    for {set line $y} {$line < $y + $height} {incr line $row_height} {
        if {![dict exists $row_spans $line]} {
            return 0
        }
        set inside 0
        foreach span [dict get $row_spans $line] {
            lassign $span span_x0 span_x1
            if {$x >= $span_x0 && $x + $width <= $span_x1} {
                set inside 1
            }
        }
        if {!$inside} {
            return 0
        }
    }
    foreach box $blocked {
        lassign $box bx0 by0 bx1 by1
        if {$x < $bx1 && $x + $width > $bx0 && $y < $by1 && $y + $height > $by0} {
            return 0
        }
    }
    return 1
}

# Move a grid point to the nearest free place, searched outwards in rows and 0.5 um steps
proc nearest_free {x y} {
    upvar row_height row_height dbu dbu core_y0 core_y0
    set step [expr {round(0.5 * $dbu)}]
    set y [expr {$core_y0 + round(double($y - $core_y0) / $row_height) * $row_height}]
    for {set radius 0} {$radius < 80} {incr radius} {
        set best {}
        for {set row -$radius} {$row <= $radius} {incr row} {
            set candidate_y [expr {$y + $row * $row_height}]
            set reach [expr {$radius * $row_height}]
            for {set dx [expr {-$reach}]} {$dx <= $reach} {incr dx $step} {
                set candidate_x [expr {$x + $dx}]
                set distance [expr {hypot($dx, $row * $row_height)}]
                if {$distance > $reach || ($best ne "" && $distance >= [lindex $best 2])} {
                    continue
                }
                if {[uplevel [list footprint_free $candidate_x $candidate_y]]} {
                    set best [list $candidate_x $candidate_y $distance]
                }
            }
        }
        if {$best ne ""} {
            return $best
        }
    }
    error "spare_cells: no free place within reach of ([expr {double($x) / $dbu}], [expr {double($y) / $dbu}])"
}

# Lay out the grid points of both halves
set points {}
foreach {x0 x1 columns rows half} [list $core_x0 $centre_x $west_columns $west_rows west \
        $centre_x $core_x1 $east_columns $east_rows east] {
    set pitch_x [expr {double($x1 - $x0) / $columns}]
    set pitch_y [expr {double($core_y1 - $core_y0) / $rows}]
    for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows} {incr row} {
            set x [expr {round($x0 + ($column + 0.5) * $pitch_x - $footprint_width / 2)}]
            set y [expr {round($core_y0 + ($row + 0.5) * $pitch_y - $footprint_height / 2)}]
            lappend points [list $x $y $half]
        }
    }
}

# Find the clock net of the nearest ungated flop of each domain
# A flop counts as ungated when its clock pin is on the port's own net, since the tree is not built yet.
set clock_nets [dict create]
set domain_flops [dict create clk_core {} hclk {}]
foreach clock {clk_core hclk} {
    set net [[$block findBTerm $clock] getNet]
    if {$net eq "NULL"} {
        error "spare_cells: the $clock port has no net"
    }
    dict set clock_nets $clock $net
}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set domain ""
    for {set depth 0} {$depth < 8 && $clock_net ne "NULL"} {incr depth} {
        foreach clock {clk_core hclk} {
            if {$clock_net eq [dict get $clock_nets $clock]} {
                set domain $clock
            }
        }
        if {$domain ne ""} {
            break
        }
        set driver [$clock_net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set upper [$driver getInst]
        set through [expr {[string match ICG* [[$upper getMaster] getName]] ? "CLK" : "A"}]
        set clock_net [[$upper findITerm $through] getNet]
    }
    if {$domain ne ""} {
        lassign [$inst getLocation] x y
        dict lappend domain_flops $domain [list $x $y]
    }
}
puts "spare_cells: [llength [dict get $domain_flops clk_core]] clk_core flops and\
    [llength [dict get $domain_flops hclk]] hclk flops near which clusters may stand"

# Bound the AHB slave and the bus side of the core registers by their hclk flops
# Clusters whose centre lies within that box, grown by half the east pitch, get hclk spare flops, since the one
# fix this block has had after a release added hclk registers there. Every other cluster gets clk_core flops.
set host_points [dict get $domain_flops hclk]
if {[llength $host_points] == 0} {
    error "spare_cells: no hclk flop found"
}
set host_x [lsort -integer [lmap point $host_points {lindex $point 0}]]
set host_y [lsort -integer [lmap point $host_points {lindex $point 1}]]
set grow [expr {($core_x1 - $centre_x) / $east_columns / 2}]
set host_box [list [expr {[lindex $host_x 0] - $grow}] [expr {[lindex $host_y 0] - $grow}] \
    [expr {[lindex $host_x end] + $grow}] [expr {[lindex $host_y end] + $grow}]]
puts [format "spare_cells: hclk clusters within (%.1f, %.1f) to (%.1f, %.1f)" \
    {*}[lmap value $host_box {expr {double($value) / $dbu}}]]

proc cluster_clock {x y} {
    upvar host_box host_box footprint_width width footprint_height height
    lassign $host_box x0 y0 x1 y1
    set centre_x [expr {$x + $width / 2}]
    set centre_y [expr {$y + $height / 2}]
    if {$centre_x >= $x0 && $centre_x <= $x1 && $centre_y >= $y0 && $centre_y <= $y1} {
        return hclk
    }
    return clk_core
}

set scan_en_net [[$block findBTerm scan_en] getNet]
if {$scan_en_net eq "NULL"} {
    error "spare_cells: scan_en has no net"
}

# Place one cell of a cluster and advance the cursor along its rows
proc place_spare {inst} {
    upvar cursor_x cursor_x cursor_y cursor_y origin_x origin_x footprint_width width row_height row_height
    set master [$inst getMaster]
    if {$cursor_x + [$master getWidth] > $origin_x + $width} {
        set cursor_x $origin_x
        set cursor_y [expr {$cursor_y + $row_height}]
    }
    $inst setLocation $cursor_x $cursor_y
    $inst setPlacementStatus PLACED
    set cursor_x [expr {$cursor_x + [$master getWidth]}]
}

# Build the clusters
set taken {}
set counts [dict create west 0 east 0 hclk 0 clk_core 0 moved 0]
set index 0
foreach point [lsort -integer -index 0 $points] {
    lassign $point grid_x grid_y half
    lassign [nearest_free $grid_x $grid_y] origin_x origin_y distance
    if {$distance > 0} {
        dict incr counts moved
    }
    foreach other $taken {
        lassign $other other_x other_y
        if {abs($other_x - $origin_x) < $footprint_width && abs($other_y - $origin_y) < $footprint_height} {
            puts [format "spare_cells: cluster %d overlaps an earlier one at (%.2f, %.2f)" $index \
                [expr {double($origin_x) / $dbu}] [expr {double($origin_y) / $dbu}]]
        }
    }
    lappend taken [list $origin_x $origin_y]
    set name [format "spare_c%03d" $index]
    set flavour [expr {$half eq "east" ? "SL" : "L"}]
    set cursor_x $origin_x
    set cursor_y $origin_y

    # Tie cells and their nets, which stay inside the cluster
    set tie_net(lo) [odb::dbNet_create $block ${name}_lo]
    set tie_net(hi) [odb::dbNet_create $block ${name}_hi]
    foreach level {lo hi} master [list $tielo_master $tiehi_master] pin {L H} {
        set tie [odb::dbInst_create $block $master ${name}_tie${level}_0]
        [$tie findITerm $pin] connect $tie_net($level)
        place_spare $tie
        $tie setDoNotTouch 1
    }

    # Logic spares with every input on a tie net and the output open
    foreach {kind count stem tie} $cluster_cells {
        for {set copy 0} {$copy < $count} {incr copy} {
            set inst [odb::dbInst_create $block [$db findMaster ${stem}_ASAP7_75t_$flavour] ${name}_${kind}_$copy]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $tie_net($tie)
                }
            }
            place_spare $inst
            $inst setDoNotTouch 1
        }
    }

    # Spare flops on the tree of the cluster's clock, SE on scan_en and D tied low
    # Only D is tied, so that scan shifts through them and a flop that a fix takes is scanned.
    set clock [cluster_clock $origin_x $origin_y]
    dict incr counts $clock
    for {set copy 0} {$copy < 2} {incr copy} {
        set flop [odb::dbInst_create $block $flop_master ${name}_flop_$copy]
        [$flop findITerm D] connect $tie_net(lo)
        [$flop findITerm CLK] connect [dict get $clock_nets $clock]
        [$flop findITerm SE] connect $scan_en_net
        place_spare $flop
    }
    $tie_net(lo) setDoNotTouch 1
    $tie_net(hi) setDoNotTouch 1

    dict incr counts $half
    incr index
}

puts [format "spare_cells: %d clusters, %d west and %d east, %d moved off register files, halos or fences" \
    $index [dict get $counts west] [dict get $counts east] [dict get $counts moved]]
puts [format "spare_cells: %d clusters with clk_core flops, %d with hclk flops, %d spare cells" \
    [dict get $counts clk_core] [dict get $counts hclk] [expr {$index * 16}]]
