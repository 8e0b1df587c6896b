# Clock tree preparation

# Estimate clock wires on M5, where the tree is routed
set_wire_rc -clock -layer M5

# Take the register file clock gates off clk_core
# Each rclk and wclk pin hangs on a clock gate of its own. Left on clk_core, the gates would be balanced as
# ordinary sinks and clock the register files after the flops near them. They join the tree after it is built,
# ahead of the leaves, and their outputs stay on the register file pins throughout.
set block [ord::get_db_block]
set ::macro_clock_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin {rclk wclk} {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} {
            error "clock_tree: [$inst getName]/$pin is unconnected"
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
            error "clock_tree: [$inst getName]/$pin is on [$net getName], which no clock gate drives"
        }
        if {[llength [$net getITerms]] != 2} {
            error "clock_tree: [$inst getName]/$pin shares [$net getName] with other loads"
        }
        set gate [$driver getInst]
        lappend ::macro_clock_gates [list $inst $pin $gate]
        [$gate findITerm CLK] disconnect
    }
}
puts "clock_tree: [llength $::macro_clock_gates] register file clock gates taken off until the tree is built"
