# Routing of the changed connections alone

# Read the patched layout and the nets to join
foreach lef $::env(ECO_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_PATCHED_DEF)
set block [ord::get_db_block]
set route_nets {}
source $::env(ECO_REQUEST)
puts "metal_eco_route: [llength $route_nets] nets to join in $::env(ECO_PATCHED_DEF)"

# Move the pins that the router joins to a branch net of their own
# The rest of each net, with its kept wiring, is held as special wiring like every other net, so the branch ends on
# a kept pin and never reroutes the net. Its wiring joins the net again when it is spliced into the patched DEF.
set branches {}
foreach item $route_nets {
    lassign $item name branch_name pins
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "metal_eco_route: net $name is missing"
    }

    # Compare names without the escapes of the DEF, which the database keeps and a Tcl list drops
    set wanted {}
    foreach pin $pins {
        lappend wanted [join $pin /]
    }
    set branch [odb::dbNet_create $block $branch_name]
    set moved 0
    foreach iterm [$net getITerms] {
        if {[lsearch -exact $wanted [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]] >= 0} {
            $iterm disconnect
            $iterm connect $branch
            incr moved
        }
    }
    foreach bterm [$net getBTerms] {
        if {[lsearch -exact $wanted [string map {\\ {}} "PIN/[$bterm getName]"]] >= 0} {
            $bterm disconnect
            $bterm connect $branch
            incr moved
        }
    }
    if {$moved != [llength $pins]} {
        error "metal_eco_route: $moved of the [llength $pins] pins of $name found for its branch"
    }
    dict set branches $branch_name 1
}

# Hold every other net, and the kept wiring of the routed ones, as special wiring
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
set paths [odb::dbWirePathItr]
set held 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $shape]} {
                set box [$shape cget -shape]
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getVia]
                    }
                    lassign [$box getViaXY] x y
                    odb::dbSBox_create $swire $via $x $y NONE
                } else {
                    odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
                }
            }
        }
        odb::dbWire_destroy $wire
    }
    if {![dict exists $branches [$net getName]]} {
        $net setSpecial
        incr held
    }
}
puts "metal_eco_route: $held nets held as special wiring"

# Keep the router off places where an earlier attempt left a rule marker against held wiring
# The router does not hold a new branch to every rule against special wiring (corner spacing among them), so the
# rule check of the spliced layout finds such a marker, and the next attempt routes around its box on its layer.
set blocked 0
if {[info exists ::env(ECO_BLOCKED)] && [file exists $::env(ECO_BLOCKED)]} {
    set dbu [$block getDbUnitsPerMicron]
    set file [open $::env(ECO_BLOCKED)]
    foreach line [split [read $file] \n] {
        if {[llength $line] != 5} {
            continue
        }
        lassign $line name x1 y1 x2 y2
        set layer [[ord::get_db_tech] findLayer $name]
        if {$layer eq "NULL"} {
            error "metal_eco_route: layer $name of a blocked box is missing"
        }
        odb::dbObstruction_create $block $layer [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
            [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
        incr blocked
    }
    close $file
}
puts "metal_eco_route: $blocked boxes blocked where earlier attempts left rule markers"

# Keep new vias off places on pins where an earlier attempt's via left a rule marker
# The router chooses where a via meets a pin without regard to the blocked boxes: on Q2 it set a new via inside
# its box in six attempts of seven. So the instance that holds such a place takes, in this session alone, a copy
# of its cell view whose pin lacks a band of heights around it, three quarters of the M2 pitch either side, and
# the other heights of the pin stay open. Every such instance gets its own view back before the DEF is written.
# The M1 pieces of a pin once the bands around the heights are out, each as {box y1 y2}
proc eco_pin_pieces {mterm heights band sliver} {
    set pieces {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] ne "M1"} {
                continue
            }
            set spans [list [list [$box yMin] [$box yMax]]]
            foreach my $heights {
                set next {}
                foreach span $spans {
                    lassign $span y1 y2
                    if {$my + $band <= $y1 || $my - $band >= $y2} {
                        lappend next $span
                        continue
                    }
                    if {$my - $band - $y1 >= $sliver} {
                        lappend next [list $y1 [expr {$my - $band}]]
                    }
                    if {$y2 - $my - $band >= $sliver} {
                        lappend next [list [expr {$my + $band}] $y2]
                    }
                }
                set spans $next
            }
            foreach span $spans {
                lappend pieces [list $box {*}$span]
            }
        }
    }
    return $pieces
}

# Whether a via can still sit on a pin piece at the height of an M2 track, in the die's coordinates: the router sets
# a pin's vias on the tracks, and a pin with no track left on it stops the router (DRT-0073, seen on Q1 with a
# pin that kept 16 nm between tracks). to_die maps a height of the cell to the die.
proc eco_pin_keeps_track {pieces tracks to_die} {
    foreach piece $pieces {
        lassign $piece box y1 y2
        set low [expr {min([{*}$to_die $y1], [{*}$to_die $y2])}]
        set high [expr {max([{*}$to_die $y1], [{*}$to_die $y2])}]
        foreach y $tracks {
            if {$y >= $low && $y <= $high} {
                return 1
            }
        }
    }
    return 0
}

# A copy of a cell view whose pins lack bands of heights: cuts maps a pin's name to its heights in the cell's
# coordinates
proc eco_copy_master {master name cuts band sliver} {
    set copy [odb::dbMaster_create [$master getLib] $name]
    $copy setType [$master getType]
    $copy setWidth [$master getWidth]
    $copy setHeight [$master getHeight]
    $copy setSite [$master getSite]
    foreach mterm [$master getMTerms] {
        set term [odb::dbMTerm_create $copy [$mterm getName] [$mterm getIoType] [$mterm getSigType] \
            [$mterm getShape]]
        set heights [expr {[dict exists $cuts [$mterm getName]] ? [dict get $cuts [$mterm getName]] : {}}]
        set pieces [eco_pin_pieces $mterm $heights $band $sliver]
        foreach mpin [$mterm getMPins] {
            set pin [odb::dbMPin_create $term]
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {[llength $heights] && [$layer getName] eq "M1"} {
                    foreach piece $pieces {
                        lassign $piece source y1 y2
                        if {$source eq $box} {
                            odb::dbBox_create $pin $layer [$box xMin] $y1 [$box xMax] $y2
                        }
                    }
                } else {
                    odb::dbBox_create $pin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                }
            }
        }
    }
    foreach box [$master getObstructions] {
        odb::dbBox_create $copy [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    $copy setFrozen
    return $copy
}

# Put a cell of another view in an instance's place, on the same nets: swapMaster stops on a view that timing does
# not know, as the copies are
proc eco_replace {block inst master} {
    set name [$inst getName]
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set new [odb::dbInst_create $block $master $name]
    $new setOrient $orient
    $new setLocation $x $y
    $new setPlacementStatus $status
    foreach {pin net} $nets {
        [$new findITerm $pin] connect $net
    }
    return $new
}

set swapped {}
if {[info exists ::env(ECO_PIN_BLOCKS)] && [file exists $::env(ECO_PIN_BLOCKS)]} {
    set dbu [$block getDbUnitsPerMicron]
    set band [expr {round(0.027 * $dbu)}]
    set sliver [expr {max(1, round(0.002 * $dbu))}]
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M2]]
    if {$grid eq "NULL"} {
        error "metal_eco_route: the layout has no M2 tracks"
    }
    set tracks [$grid getGridY]
    if {[llength $tracks] == 0} {
        error "metal_eco_route: the layout has no M2 tracks across"
    }
    set file [open $::env(ECO_PIN_BLOCKS)]
    set points {}
    foreach line [split [read $file] \n] {
        if {[llength $line] == 0 || [string index $line 0] eq "#"} {
            continue
        }
        if {[llength $line] != 2} {
            error "metal_eco_route: a pin place that is not 'x y': $line"
        }
        lappend points [list [expr {round([lindex $line 0] * $dbu)}] [expr {round([lindex $line 1] * $dbu)}]]
    }
    close $file
    # Heights to take out, by instance and pin, in the cell's own coordinates
    set cuts {}
    foreach point [lsort -unique $points] {
        lassign $point x y
        set found 0
        foreach inst [$block getInsts] {
            set box [$inst getBBox]
            if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
                continue
            }
            set master [$inst getMaster]
            if {[$master getOrigin] ne {0 0}} {
                error "metal_eco_route: [$master getName] has its origin off its corner"
            }
            set dx [expr {$x - [$box xMin]}]
            set dy [expr {$y - [$box yMin]}]
            switch [$inst getOrient] {
                R0 { set mx $dx; set my $dy }
                R180 { set mx [expr {[$master getWidth] - $dx}]; set my [expr {[$master getHeight] - $dy}] }
                MY { set mx [expr {[$master getWidth] - $dx}]; set my $dy }
                MX { set mx $dx; set my [expr {[$master getHeight] - $dy}] }
                default { error "metal_eco_route: [$inst getName] has orientation [$inst getOrient]" }
            }
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ne "SIGNAL"} {
                    continue
                }
                foreach mpin [$mterm getMPins] {
                    foreach shape [$mpin getGeometry] {
                        if {[[$shape getTechLayer] getName] eq "M1" && $mx >= [$shape xMin] && $mx <= [$shape xMax] \
                                && $my >= [$shape yMin] && $my <= [$shape yMax]} {
                            dict set cuts [$inst getName] [$mterm getName] \
                                [lsort -unique [concat [expr {[dict exists $cuts [$inst getName] [$mterm getName]] \
                                    ? [dict get $cuts [$inst getName] [$mterm getName]] : {}}] $my]]
                            set found 1
                        }
                    }
                }
            }
        }
        set place "[expr {$x / double($dbu)}] [expr {$y / double($dbu)}] um"
        if {$found} {
            puts "metal_eco_route: a pin under the place $place is kept off there"
        } else {
            puts "metal_eco_route: no pin under the place $place"
        }
    }
    # One view for each such instance
    set copies 0
    dict for {name pins} $cuts {
        set inst [$block findInst $name]
        set master [$inst getMaster]
        # A pin that would keep no track keeps its shapes whole
        set ymin [[$inst getBBox] yMin]
        set height [$master getHeight]
        if {[$inst getOrient] in {R0 MY}} {
            set to_die [list apply {{base y} {expr {$base + $y}}} $ymin]
        } else {
            set to_die [list apply {{base y} {expr {$base - $y}}} [expr {$ymin + $height}]]
        }
        set kept {}
        dict for {pin heights} $pins {
            set pieces [eco_pin_pieces [$master findMTerm $pin] $heights $band $sliver]
            if {[eco_pin_keeps_track $pieces $tracks $to_die]} {
                dict set kept $pin $heights
            } else {
                puts "metal_eco_route: $name/$pin keeps its shapes whole: no M2 track would be left on it"
            }
        }
        set pins $kept
        if {[dict size $pins] == 0} {
            continue
        }
        set copy [eco_copy_master $master "[$master getName]_eco_$copies" $pins $band $sliver]
        incr copies
        eco_replace $block $inst $copy
        dict for {pin heights} $pins {
            puts "metal_eco_route: $name takes a view whose pin $pin lacks the heights\
                [lmap my $heights {expr {$my / double($dbu)}}] um of the cell, +-[expr {$band / double($dbu)}] um"
        }
        lappend swapped [list $name $master]
    }
}
puts "metal_eco_route: [llength $swapped] instances with places on their pins kept off"

# Route the branches on M2 to M4
set_routing_layers -signal M2-M4
set_global_routing_layer_adjustment M2-M4 0.25
global_route -verbose
# Stop after ECO_ROUTE_ROUNDS rounds: a violation that is left then sits against held wiring, which no round moves
# (Q1 in the arbiter's crowded M2 fell from 169 to 13 violations in 12 rounds and still fell)
# A pin that keeps a track may still give the router no access point (DRT-0073, seen on Q1 with 16 nm of a pin left
# between the cut and its end). The session then ends with exit code 3, and the stage runs it again without the
# places on pins: a second detailed_route in one session after that error stopped on the router's pin access data.
proc eco_restore {block swapped} {
    foreach item $swapped {
        lassign $item name master
        eco_replace $block [$block findInst $name] $master
    }
}
if {[catch {detailed_route -output_drc $::env(ECO_ROUTE_DRC) -verbose 1 -droute_end_iter $::env(ECO_ROUTE_ROUNDS)} \
        message]} {
    if {[string match "*DRT-0073*" $message] && [llength $swapped] > 0} {
        puts "metal_eco_route: no access point on a pin with places kept off ($message)"
        exit 3
    }
    error $message
}
eco_restore $block $swapped
write_def $::env(ECO_ROUTED_DEF)
puts "metal_eco_route: wrote $::env(ECO_ROUTED_DEF)"
