# DRIVERS AND LOADS
# The neighbours' ports are not specified. BUFx4 stands for a neighbour's port buffer, and 5 fF for one buffer
# input behind about 25 um of M4 or M5 wire. The hand-off timing views leave the driver out, because the top times
# its own, and a driver here would be counted into every arc of the view.
if {![info exists ::cfar_views]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM Liberty is typical only, so the macros carry twice the cells' derate. A level with other macros names
# them in sram_masters before it sources this file.
if {![info exists sram_masters]} {
    set sram_masters {fakeram_256x128 fakeram7_128x64}
}
set sram_cells [get_lib_cells [lmap master $sram_masters {string cat */ $master}]]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# INPUT STREAM
# Port budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set stream_inputs [get_ports -filter "direction == input" s_axis_*]
set_input_delay {*}$core_clock -max 320 $stream_inputs
set_input_delay {*}$core_clock -min 0 $stream_inputs
set_output_delay {*}$core_clock -max 320 [get_ports s_axis_tready]
set_output_delay {*}$core_clock -min 0 [get_ports s_axis_tready]

# OUTPUT STREAM
set_input_delay {*}$core_clock -max 250 [get_ports m_axis_tready]
set_input_delay {*}$core_clock -min 0 [get_ports m_axis_tready]
set stream_outputs [get_ports -filter "direction == output" m_axis_*]
set_output_delay {*}$core_clock -max 250 $stream_outputs
set_output_delay {*}$core_clock -min 0 $stream_outputs

# AHB-LITE
# ahb_hresetn is released on an hclk edge and is timed as one of the bus inputs.
set fabric_clock [at_mean_arrival hclk]
set bus_inputs [get_ports -filter "direction == input" ahb_*]
set bus_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$fabric_clock -max 1000 $bus_inputs
set_input_delay {*}$fabric_clock -min 0 $bus_inputs
set_output_delay {*}$fabric_clock -max 1000 $bus_outputs
set_output_delay {*}$fabric_clock -min 0 $bus_outputs

# CORE RESET
set core_period [get_property [get_clocks clk] period]

# rst_n has no clock. It only clears cfar_reset_sync, whose release is synchronized, so it is bounded to one core period.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $core_period

# No hold check on rst_n: its assertion is asynchronous and its release is resynchronized.
set_false_path -hold -from [get_ports rst_n]

# CLOCK CROSSINGS
# clk and hclk are asynchronous. Synchronizer inputs and the words that they qualify are bounded to one core period
# without clock latency, so a commit or snapshot word settles well before its request leaves the synchronizer.
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk] $core_period

# No hold check between asynchronous clocks: the synchronizers absorb any arrival.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# Core to fabric: counter snapshots, acknowledges and error toggles, bounded like the other direction.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk] $core_period

# No hold check from clk to hclk, for the same reason. A level whose shift mode needs part of that check sets
# clk_to_hclk_hold_by_mode and puts the exception in each mode's SDC.
if {![info exists clk_to_hclk_hold_by_mode]} {
    set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
}
