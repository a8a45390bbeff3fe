set build $::env(CFAR_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
set liberty $platform/lib/NLDM

# LIBRARIES
# LVT is read first, so it gives the units and is preferred. SLVT adds combinational cells only, which keeps every
# flop and clock gate in LVT for the scan swap and for hold.
foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $liberty/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib*]] 0]
}
foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $liberty/asap7sc7p5t_${group}_SLVT_SS_nldm_*.lib*]] 0]
}
# The derivative names its own top and macros in the environment; the release's are the defaults.
set top [expr {[info exists ::env(CFAR_TOP)] ? $::env(CFAR_TOP) : "cfar"}]
set macros [expr {[info exists ::env(CFAR_MACROS)] ? $::env(CFAR_MACROS) : "fakeram_256x128 fakeram7_128x64"}]
foreach macro $macros {
    read_liberty $liberty/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}
source $platform/setRC.tcl

# Every flop must have a scan twin (DFFHQN to SDFH), so DFFHQx4 and the negative-edge and multi-bit flops are barred.
# DFFASRHQNx1 stays for the two flops of cfar_reset_sync, which need an asynchronous clear and stay off the chains.
# Scan flops and clock gates are placed by the scan step and the RTL's own gate wrapper only.
# Fractional-drive logic cells (*xp*, *x1p*) are free here: they carry a third to a half of the input capacitance
# of x1, and a 1.0 trial with them gave 4.9% less cell area (runs/dont-use.rst). Their delay cells (HB*) stay
# barred, because they became the port buffers and hold buffers in that trial. The layout stages bar every
# fractional cell, and hold the scan-enable and reset trees and high-fanout nets to full drive.
set_dont_use {HB*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

# DESIGN
set_thread_count $::env(CFAR_THREADS)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n ahb_hresetn}
read_rtl -top $top {*}$argv
read_sdc -read_dir /opt/signoff $::env(CFAR_SDC)

# SYNTHESIS
file mkdir $build/reports
synthesize -stages $build/stages

# REPORTS
report_results > $build/reports/synth_results.rpt
report_cell_usage -flat > $build/reports/synth_cells.rpt
report_checks -path_count 20 > $build/reports/synth_timing.rpt
report_estimate > $build/reports/synth_estimate.rpt
report_check_types > $build/reports/synth_electrical.rpt

set total 0
set slvt 0
foreach cell [get_cells *] {
    incr total
    if {[string match *_SL [get_property $cell ref_name]]} { incr slvt }
}
set summary [open $build/reports/synth_vt.rpt w]
puts $summary "cells $total"
puts $summary "slvt_cells $slvt"
puts $summary [format "slvt_share %.3f" [expr {$total ? double($slvt) / $total : 0}]]
close $summary

write_netlist $build/synth.v
