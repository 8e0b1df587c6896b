# ID table regions

# Each table stands against the row of the bank pair whose heads read its zero flags, as wide as the pair. The
# placer keeps every other cell out of a region, so a region is sized for its own cells and no larger.
set tables {
    idt_np0  {g_idtable\[0\]\.u_idt_np\.}  1
    idt_cpl0 {g_idtable\[0\]\.u_idt_cpl\.} 2
    idt_np1  {g_idtable\[1\]\.u_idt_np\.}  4
    idt_cpl1 {g_idtable\[1\]\.u_idt_cpl\.} 5
}
set density $::env(IDTABLE_REGION_DENSITY)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set halo [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]

proc cell_area {inst} {
    set master [$inst getMaster]
    return [expr {double([$master getWidth]) * [$master getHeight]}]
}

# Grow a set of cells by the drivers whose every load is already in it
# Buffers, inverters and logic that feed the table alone join it; a cell that also drives the arbiter or the
# ingress stays free.
proc private_fan_in {members} {
    set pending [dict keys $members]
    while {[llength $pending] > 0} {
        set next {}
        foreach inst $pending {
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND} || [llength [$net getBTerms]] > 0} {
                    continue
                }
                set driver [$net getFirstOutput]
                if {$driver eq "NULL"} {
                    continue
                }
                set source [$driver getInst]
                if {[dict exists $members $source] || [[$source getMaster] isBlock]
                        || [regexp {^(SDF|DFF|ICG|TIE)} [[$source getMaster] getName]]} {
                    continue
                }
                set private 1
                foreach load [$net getITerms] {
                    if {[$load isInputSignal] && ![dict exists $members [$load getInst]]} {
                        set private 0
                        break
                    }
                }
                if {$private} {
                    dict set members $source 1
                    lappend next $source
                }
            }
        }
        set pending $next
    }
    return $members
}

# Find each table's bank pair
set pairs [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_64x64" && [regexp {queue\D*(\d+)} [$inst getName] -> queue]} {
        dict lappend pairs $queue [$inst getBBox]
    }
}

foreach {name pattern queue} $tables {
    # Collect the table's cells
    set members [dict create]
    foreach inst [$block getInsts] {
        if {[regexp "^$pattern" [string map {\\ ""} [$inst getName]]]} {
            dict set members $inst 1
        }
    }
    set registers [dict size $members]
    if {$registers == 0} {
        error "regions: no cells match the table $name"
    }
    set members [private_fan_in $members]
    set area 0.0
    foreach inst [dict keys $members] {
        set area [expr {$area + [cell_area $inst]}]
    }

    # Size the box against the pair's row
    if {![dict exists $pairs $queue] || [llength [dict get $pairs $queue]] != 2} {
        error "regions: the banks of queue $queue are not placed"
    }
    lassign [dict get $pairs $queue] first second
    set x0 [expr {min([$first xMin], [$second xMin])}]
    set x1 [expr {max([$first xMax], [$second xMax])}]
    set rows [expr {int(ceil($area / $density / ($x1 - $x0) / $row_height))}]
    set height [expr {$rows * $row_height}]
    if {[$first yMin] > ([$core yMin] + [$core yMax]) / 2} {
        set y1 [expr {[$first yMin] - $halo}]
        set y1 [expr {[$core yMin] + ($y1 - [$core yMin]) / $row_height * $row_height}]
        set y0 [expr {$y1 - $height}]
    } else {
        set y0 [expr {[$first yMax] + $halo}]
        set y0 [expr {[$core yMin] + ($y0 - [$core yMin] + $row_height - 1) / $row_height * $row_height}]
        set y1 [expr {$y0 + $height}]
    }

    # Hold the cells in the region
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $name]
    foreach inst [dict keys $members] {
        $group addInst $inst
    }
    puts [format "regions: %s by queue %d, %d cells (%d registers and gates), %.1f um2 in %.2f x %.2f um at (%.2f %.2f)" \
        $name $queue [dict size $members] $registers [expr {$area / $dbu / $dbu}] \
        [expr {double($x1 - $x0) / $dbu}] [expr {double($y1 - $y0) / $dbu}] \
        [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}]]
}
