# CLOCKS
create_clock -name clk -period 5000 [get_ports clk]
create_clock -name hclk -period 5000 [get_ports hclk]
set_clock_uncertainty -setup 150 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Shift mode: scan_en is held high, so every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

set sram_masters {fakeram_256x128 fakeram_256x64}
set clk_to_hclk_hold_by_mode 1
source constraints/cfar_ports.tcl

# No hold check from clk to the data pins of the hclk registers, which hold the functional crossings. The scan
# input of the first hclk register of chain 7 stays timed: in shift mode both ports carry the tester's shift
# clock, and that link holds because the hclk tree is the earlier one.
set fabric_data_pins {}
foreach pin [all_registers -clock hclk -data_pins] {
    if {[get_property $pin lib_pin_name] eq "D"} {
        lappend fabric_data_pins $pin
    }
}
set_false_path -hold -from [get_clocks clk] -to $fabric_data_pins

# SCAN PORTS
# Chains 0 to 6 shift on clk. Chain 7 starts on clk and ends on hclk, whose tree is the earlier one. The tester gets
# a fifth of the shift period on each side.
set core_scan [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max 1000 $core_scan
set_input_delay {*}$core_clock -min 0 $core_scan
set_output_delay {*}$core_clock -max 1000 $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
set_output_delay {*}$fabric_clock -max 1000 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric_clock -min 0 [get_ports {scan_out[7]}]
