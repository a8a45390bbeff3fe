set design $::env(CFAR_NETLIST)
set chains_file $::env(CFAR_CHAINS)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set top [expr {[info exists ::env(CFAR_TOP)] ? $::env(CFAR_TOP) : "cfar"}]
set macros [expr {[info exists ::env(CFAR_MACROS)] ? $::env(CFAR_MACROS) : "fakeram_256x128 fakeram7_128x64"}]

# DESIGN
# A database or DEF is written out as a netlist for the simulation.
if {[string match *.odb $design]} {
  read_db $design
} else {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL SRAM} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $platform_dir/lef/$macro.lef
  }
  if {[string match *.def $design]} {
    read_def $design
  } else {
    read_verilog $design
    link_design $top
  }
}
if {![string match *.v $design]} {
  write_verilog $::env(CFAR_SIM_NETLIST)
}
set block [ord::get_db_block]
source [file join [file dirname [info script]] scan_chains.tcl]

# SCAN FLOPS
set census [count_scan_flops $block]
set scan_flops [llength [dict get $census used]]
set spare_flops [dict get $census spares]

# CHAINS FROM SCAN OUT BACK TO SCAN IN
# What each chain holds is written for the testbench, which then shows whether the pattern really arrives, so a
# chain that starts at the wrong scan input is only reported here.
set plusargs {}
set on_chains 0
set chain 0
while {[$block findBTerm "scan_out\[$chain\]"] ne "NULL"} {
  set walk [scan_chain_walk $block "scan_out\[$chain\]" scan_in*]
  set flops [llength [dict get $walk flops]]
  set inversions [dict get $walk inversions]
  set start [dict get $walk start]
  if {[dict get $walk stop] ne ""} {
    puts "scan chain $chain: stopped at [dict get $walk stop]"
  }
  if {$start ne "scan_in\[$chain\]"} {
    puts "scan chain $chain: starts at $start, not at scan_in\[$chain\]"
  }
  puts [format "scan chain %d: %5d flip-flops, %5d inversions, from %s" $chain $flops $inversions $start]
  lappend plusargs "+chain${chain}_length=$flops" "+chain${chain}_inverted=[expr {$inversions % 2}]"
  incr on_chains $flops
  incr chain
}

set output [open $chains_file w]
puts $output [join [linsert $plusargs 0 "+chains=$chain"] \n]
close $output

# FLOPS ON NO CHAIN
puts "scan flip-flops: $scan_flops, on chains: $on_chains; unused spare flip-flops: $spare_flops"
if {$chain == 0 || $scan_flops != $on_chains} {
  puts "SCAN SHIFT FAIL: [expr {$scan_flops - $on_chains}] scan flip-flops are on no chain"
  exit 1
}
