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

# SCAN FLOPS
# Spare flip-flops stay off the chains only while unused: clock and scan enable
# on a TIELO, D and scan input on a tie cell, and the output open.
proc tie_master {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal]} {
      set master [[[$driver getInst] getMaster] getName]
      return [expr {[string match TIE* $master] ? $master : ""}]
    }
  }
  return ""
}

proc unused_spare {inst} {
  if {![string match spare_* [$inst getName]]} {
    return 0
  }
  foreach pin {CLK SE} {
    if {![string match TIELO* [tie_master [$inst findITerm $pin]]]} {
      return 0
    }
  }
  foreach pin {D SI} {
    if {[tie_master [$inst findITerm $pin]] eq ""} {
      return 0
    }
  }
  expr {[[$inst findITerm QN] getNet] eq "NULL"}
}

set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[unused_spare $inst]} {
    incr spare_flops
  } else {
    incr scan_flops
  }
}

# CHAINS FROM SCAN OUT BACK TO SCAN IN
# Each chain is followed against the data flow, through the flop's SI pin and through any buffer or inverter
# that repair put on the scan net. What the chain holds is written for the testbench, which then shows whether
# the pattern really arrives, so a chain that starts at the wrong scan input is only reported here.
set plusargs {}
set on_chains 0
set chain 0
while {[set port [$block findBTerm "scan_out\[$chain\]"]] ne "NULL"} {
  set net [$port getNet]
  set flops 0
  set inversions 0
  set start "none"
  set visited [dict create]
  while {$net ne "NULL"} {
    set input_port [lsearch -inline -glob [lmap bterm [$net getBTerms] {$bterm getName}] scan_in*]
    if {$input_port ne ""} {
      set start $input_port
      break
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || [dict exists $visited [[$driver getInst] getName]]} {
      break
    }
    set inst [$driver getInst]
    dict set visited [$inst getName] 1
    set master_name [[$inst getMaster] getName]
    if {[string match SDFH* $master_name]} {
      incr flops
      incr inversions
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
      if {[string match INV* $master_name]} {
        incr inversions
      }
      set inputs [lsearch -all -inline -not -exact [lmap iterm [$inst getITerms] {
        expr {[$iterm isInputSignal] ? [$iterm getNet] : "NULL"}
      }] NULL]
      set net [lindex $inputs 0]
    } else {
      puts "scan chain $chain: stopped at $master_name [$inst getName]"
      break
    }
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
