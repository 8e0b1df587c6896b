# Pin placement by edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]

proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_full_name $port]
    }
    return $names
}

# West edge, link layer, beside the central channel between the macro rows
set channel_low [expr {0.28 * $die_height}]
set channel_high [expr {0.72 * $die_height}]
set_io_pin_constraint -region left:[format %.2f $channel_low]-[format %.2f $channel_high] -pin_names [port_names {ing_*}]

# East edge, switch core
set_io_pin_constraint -region right:* -pin_names [port_names {egr_*}]

# North edge, AHB-Lite over the north-east corner where the slave sits
set bus_start [expr {0.62 * $die_width}]
set_io_pin_constraint -region top:[format %.2f $bus_start]-[format %.2f $die_width] \
    -pin_names [port_names {hclk hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready hreadyout hresp hrdata*}]

# North edge, core clock and reset over the middle of the block
set clock_start [expr {0.46 * $die_width}]
set clock_end [expr {0.54 * $die_width}]
set_io_pin_constraint -region top:[format %.2f $clock_start]-[format %.2f $clock_end] -pin_names [port_names {clk_core rst_core_n}]

# North edge, scan west of the clock
set scan_start [expr {0.04 * $die_width}]
set scan_end [expr {0.44 * $die_width}]
set_io_pin_constraint -region top:[format %.2f $scan_start]-[format %.2f $scan_end] -pin_names [port_names {scan_*}]
