# Pin placement from the frozen pin order

# Every pin keeps the place and layer that release 1.1 handed to the chip top, so the block stays a drop-in. The
# pin order lists each pin's centre: west and east pins lie on M4 across the die edge, north pins on M5.
set pin_order [file join [file dirname [file dirname [file normalize [info script]]]] handoff tlp_order_pins.tsv]
set block [ord::get_db_block]

# Read the frozen places
set places [dict create]
set handle [open $pin_order]
gets $handle
while {[gets $handle line] >= 0} {
    if {[string trim $line] eq ""} {
        continue
    }
    lassign [split $line \t] edge pin layer x y
    dict set places $pin [list $edge $layer $x $y]
}
close $handle

# Match the ports one to one
set ports {}
foreach port [$block getBTerms] {
    if {[[$port getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    lappend ports [$port getName]
}
set missing {}
foreach name $ports {
    if {![dict exists $places $name]} {
        lappend missing $name
    }
}
if {[llength $missing] > 0 || [llength $ports] != [dict size $places]} {
    error "pins: [llength $ports] ports against [dict size $places] rows of $pin_order, not listed: [lrange $missing 0 9]"
}

# Place each pin on its edge
foreach name $ports {
    lassign [dict get $places $name] edge layer x y
    if {$edge in {west east}} {
        set size {0.084 0.024}
    } else {
        set size {0.024 0.084}
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
}
puts "pins: [llength $ports] pins placed from $pin_order"
