# Clock tree preparation

# Estimate clock wires on M5, where the tree is routed
set_wire_rc -clock -layer M5

# Take the register files off clk_core
# The tree builder would give them a macro tree of their own, clocked well ahead of the flops. They join the
# register tree after it is built, so that their arrival follows from the leaves near them.
set block [ord::get_db_block]
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin {rclk wclk} {
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] eq "NULL"} {
            error "clock_tree: [$inst getName]/$pin is unconnected"
        }
        lappend ::macro_clock_pins [list $inst $pin]
        $iterm disconnect
    }
}
puts "clock_tree: [llength $::macro_clock_pins] register file clock pins taken off until the tree is built"
