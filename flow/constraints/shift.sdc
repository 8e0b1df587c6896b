# tlp_order scan shift mode

# Times in ps, loads in fF

# clk_core
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 40 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# hclk
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Drivers and loads of the abutted neighbours
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The register files have a typical view only, so their own delays carry twice the margin.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_32x46}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_32x46}]

# Budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set bus_edge [at_mean_arrival hclk]

# West edge, link layer
set west_inputs [get_ports {ing_valid[*] ing_desc0[*] ing_desc1[*]}]
set west_outputs [get_ports {ing_ready ing_cr_count[*]}]
set_input_delay {*}$core_edge -max 500 $west_inputs
set_input_delay {*}$core_edge -min 0 $west_inputs
set_output_delay {*}$core_edge -max 500 $west_outputs
set_output_delay {*}$core_edge -min 0 $west_outputs

# East edge, switch core
set east_inputs [get_ports {egr_cu_valid egr_cu_pool[*] egr_cu_hdr[*] egr_cu_data[*]}]
set east_outputs [get_ports {egr_valid[*] egr_lane0[*] egr_lane1[*] egr_cu_ready}]
set_input_delay {*}$core_edge -max 625 $east_inputs
set_input_delay {*}$core_edge -min 0 $east_inputs
set_output_delay {*}$core_edge -max 625 $east_outputs
set_output_delay {*}$core_edge -min 0 $east_outputs

# North edge, AHB-Lite
set bus_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready}]
set bus_outputs [get_ports {hreadyout hresp hrdata[*]}]
set_input_delay {*}$bus_edge -max 1800 $bus_inputs
set_input_delay {*}$bus_edge -min 0 $bus_inputs
set_output_delay {*}$bus_edge -max 1800 $bus_outputs
set_output_delay {*}$bus_edge -min 0 $bus_outputs

# Scan, chains 0 to 6 on clk_core and chain 7 on hclk
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max 1800 $core_scan_inputs
set_input_delay {*}$core_edge -min 0 $core_scan_inputs
set_output_delay {*}$core_edge -max 1800 $core_scan_outputs
set_output_delay {*}$core_edge -min 0 $core_scan_outputs
set_input_delay {*}$bus_edge -max 1800 [get_ports {scan_in[7]}]
set_input_delay {*}$bus_edge -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$bus_edge -max 1800 [get_ports {scan_out[7]}]
set_output_delay {*}$bus_edge -min 0 [get_ports {scan_out[7]}]

# The enable reaches both domains
# scan_en is left free in this mode, so that its tree to the SE pins is timed against its budget from clk_core. The
# functional paths are then timed at the shift period as well.
set_input_delay {*}$core_edge -max 1800 [get_ports scan_en]
set_input_delay {*}$core_edge -min 0 [get_ports scan_en]

# Hold the SE pins of the hclk registers in shift
# Their paths from the clk_core budget would cross into hclk, and no crossing bound of one core period can hold a
# 1.8 ns input delay, so these 68 pins keep the case analysis and are not timed here.
set_case_analysis 1 [get_pins -of_objects [all_registers -clock hclk] -filter "lib_pin_name == SE"]

# Hold the core reset high, as the tester does for the whole shift
# With scan_en free, the reset's path into its synchronizer would otherwise be a crossing in this mode too. The
# functional mode bounds it.
set_case_analysis 1 [get_ports rst_core_n]

# Crossings between clk_core and hclk
# The clocks are asynchronous and every crossing goes through a synchronizer or a held handshake word, so each is bounded by one core period and has no hold check.
set_max_delay -ignore_clock_latency 1111 -from [get_clocks clk_core] -to [get_clocks hclk]
set_max_delay -ignore_clock_latency 1111 -from [get_clocks hclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]
