# CLOCKS
create_clock -name clk -period 709.2 [get_ports clk]
create_clock -name hclk -period 2000 [get_ports hclk]
set_clock_uncertainty -setup 21.3 [get_clocks clk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Functional mode: scan_en is held low, so every flop takes its data input and every clock gate its enable.
set_case_analysis 0 [get_ports scan_en]

set sram_masters {fakeram_256x128 fakeram_256x64}
set clk_to_hclk_hold_by_mode 1
source constraints/cfar_ports.tcl
source constraints/cfar_bus_reset.sdc

# No hold check from clk to hclk: the clocks are asynchronous and the synchronizers absorb any arrival.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# SCAN PORTS
# Chain 7 starts with core flops and ends with the fabric ones, so its input is on clk and its output on hclk.
# The chains are idle in functional use. A 100 ps budget keeps their end registers timed while asking almost
# nothing of the neighbours.
set core_scan [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max 100 $core_scan
set_input_delay {*}$core_clock -min 0 $core_scan
set_output_delay {*}$core_clock -max 100 $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
set_output_delay {*}$fabric_clock -max 100 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric_clock -min 0 [get_ports {scan_out[7]}]
