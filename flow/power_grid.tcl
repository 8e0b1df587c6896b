# Power grid

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Place the M7 straps in the middle of the free gaps between the stripes of the chip top.
# The stripes hold tracks 0 to 27 of each 84, so a gap centre lies 55.5 tracks into each period.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x0 [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set track_pitch 0.064
set period [expr {84 * $track_pitch}]
set m7_width 0.544
set gap_centre [expr {0.016 + 55.5 * $track_pitch}]
set m7_offset [expr {fmod($gap_centre - $m7_width / 2 - $core_x0 + 10 * $period, $period)}]

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch 5.4 -spacing 2.58 -offset 1.2
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 2.7 -spacing 1.062 -offset 0.4
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch [expr {2 * $period}] \
    -spacing [expr {$period - $m7_width}] -offset $m7_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the V6 cuts at 80 nm, since the default arrays break the deck's cut spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# Register files, M5 straps over their M4 rails
# The core grid already joins M6 to M7 over the register files. A second set of V6 arrays from this grid lands
# 8 nm beside the first and breaks the cut spacing.
define_pdn_grid -name register_files -macro -cells {fakeregfile_64x64 fakeregfile_32x46} -voltage_domains CORE -halo 1.0
add_pdn_stripe -grid register_files -layer M5 -width 0.12 -pitch 2.4 -spacing 1.08 -offset 0.6
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}

puts [format "power_grid: M7 straps %.3f um wide every %.3f um, first at %.3f um from the core" \
    $m7_width [expr {2 * $period}] $m7_offset]
