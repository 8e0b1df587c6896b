# Hand-off views

# Load one corner
# Each corner's views come from a session of their own, so that no other corner's delays leak into them.
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_DIR)
read_db $::env(VIEW_ODB)
foreach library $::env(VIEW_LIBS) {
    read_liberty $library
}
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# Hold scan_en low for the functional models
# The layout's constraints leave it free so that repair sees the shift paths.
set_case_analysis 0 [get_ports scan_en]

# Extract and write the parasitics
extract_parasitics -ext_model_file $::env(VIEW_RCX)
write_spef $out/tlp_order_$corner.spef
read_spef $out/tlp_order_$corner.spef
puts "write_views: $out/tlp_order_$corner.spef"

# Write the timing model
write_timing_model -library_name tlp_order_$corner $out/tlp_order_$corner.lib
puts "write_views: $out/tlp_order_$corner.lib"

# Write the corner-free views once
if {$::env(VIEW_ABSTRACT)} {
    # Write the netlist without fill, taps and decaps
    write_verilog -remove_cells [list {*}[get_lib_cells -quiet {*/FILLER* */DECAP* */TAPCELL*}]] $out/tlp_order.v
    puts "write_views: $out/tlp_order.v"

    # Drop the chip top's M7 stripes from the abstract
    # They are routing blockages of this block only; the chip top routes on those tracks, so they must stay free.
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set stripes {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq "M7"} {
            lappend stripes [list [$box xMin] [$box xMax]]
            odb::dbObstruction_destroy $obstruction
        }
    }
    write_abstract_lef $out/tlp_order.lef
    puts "write_views: $out/tlp_order.lef, [llength $stripes] M7 stripes left free"

    # Check that no M7 shape of the abstract lies on a stripe
    set lef [open $out/tlp_order.lef]
    set layer ""
    set blocked 0
    while {[gets $lef line] >= 0} {
        if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
            set layer $name
        } elseif {$layer eq "M7" && [regexp {^\s*RECT\s+([-\d.]+)\s+[-\d.]+\s+([-\d.]+)} $line -> x0 x1]} {
            foreach stripe $stripes {
                lassign $stripe low high
                if {round($x0 * $dbu) < $high && round($x1 * $dbu) > $low} {
                    incr blocked
                    break
                }
            }
        }
    }
    close $lef
    if {$blocked > 0} {
        error "write_views: $blocked M7 shapes of the abstract lie on the chip top's stripes"
    }
    puts "write_views: no M7 shape of the abstract lies on a stripe"
}
