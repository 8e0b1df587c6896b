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

# Route the branches on M2 to M4
set_routing_layers -signal M2-M4
set_global_routing_layer_adjustment M2-M4 0.25
global_route -verbose
# Stop after ECO_ROUTE_ROUNDS rounds: a violation that is left then sits against held wiring, which no round moves
# (Q1 in the arbiter's crowded M2 fell from 169 to 13 violations in 12 rounds and still fell)
detailed_route -output_drc $::env(ECO_ROUTE_DRC) -verbose 1 -droute_end_iter $::env(ECO_ROUTE_ROUNDS)
write_def $::env(ECO_ROUTED_DEF)
puts "metal_eco_route: wrote $::env(ECO_ROUTED_DEF)"
