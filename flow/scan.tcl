# The scan flop has two more pins than its plain twin, which swapMaster
# refuses, so each flop is made anew under its own name and wired as before.
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm $::scan_enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    foreach {plain scan} $::scan_flop_swap {
      if {![string match ${plain}_ASAP7_75t_* $master_name]} {
        continue
      }
      set name [$inst getName]
      set nets [lmap pin {D CLK QN} {[$inst findITerm $pin] getNet}]
      odb::dbInst_destroy $inst
      set master [[ord::get_db] findMaster [string map [list $plain $scan] $master_name]]
      set flop [odb::dbInst_create $block $master $name]
      foreach pin {D CLK QN} net $nets {
        if {$net ne "NULL"} {
          [$flop findITerm $pin] connect $net
        }
      }
      [$flop findITerm SE] connect $scan_enable
      incr swapped
    }
  }
  puts "Scan: $swapped flip-flops swapped to scan flip-flops"
}

proc clock_registers {clock} {
  set names {}
  foreach register [all_registers -clock $clock -edge_triggered] {
    lappend names [[sta::sta_to_db_inst $register] getName]
  }
  return $names
}

proc instance_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Chains run north on the western half of their strip and back south on the
# eastern half, so both ends lie near the scan ports on the south edge.
proc order_by_location {insts} {
  set located [lmap inst $insts {list $inst {*}[instance_center $inst]}]
  set located [lsort -integer -index 1 $located]
  set half [expr {[llength $located] / 2}]
  set north [lsort -integer -increasing -index 2 [lrange $located 0 [expr {$half - 1}]]]
  set south [lsort -integer -decreasing -index 2 [lrange $located $half end]]
  lmap entry [concat $north $south] {lindex $entry 0}
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# The RTL ties every scan output low: drop the tie cell before the port
# takes the chain's last output.
proc connect_scan_out {name net} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set old_net [$bterm getNet]
  if {$old_net ne "NULL"} {
    $bterm disconnect
    if {[llength [$old_net getBTerms]] == 0 && [llength [$old_net getITerms]] <= 1} {
      foreach iterm [$old_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old_net
    }
  }
  $bterm connect $net
}

proc stitch_scan_chains {} {
  set block [ord::get_db_block]

  # FLOPS BY DOMAIN
  set domain [dict create]
  foreach clock [list $::scan_core_clock $::scan_fabric_clock] {
    foreach name [clock_registers $clock] {
      dict set domain $name $clock
    }
  }
  set core_flops {}
  set fabric_flops {}
  set first_stages [dict create]
  foreach name [dict keys $domain] {
    set inst [$block findInst $name]
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match $::reset_sync_pattern $name]} {
      continue
    }
    set driver_domain ""
    set data_net [[$inst findITerm D] getNet]
    foreach iterm [$data_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver_name [[$iterm getInst] getName]
        if {[dict exists $domain $driver_name]} {
          set driver_domain [dict get $domain $driver_name]
        }
      }
    }
    if {$driver_domain ne "" && $driver_domain ne [dict get $domain $name]} {
      dict set first_stages $name 1
    }
    if {[dict get $domain $name] eq $::scan_core_clock} {
      lappend core_flops $inst
    } else {
      lappend fabric_flops $inst
    }
  }

  # CHAINS
  set core_flops [lsort -integer -index 1 [lmap inst $core_flops {list $inst {*}[instance_center $inst]}]]
  set strip [expr {int(ceil([llength $core_flops] / double($::scan_core_chains)))}]
  set chains {}
  for {set i 0} {$i < $::scan_core_chains} {incr i} {
    set members [lrange $core_flops [expr {$i * $strip}] [expr {($i + 1) * $strip - 1}]]
    lappend chains [order_by_location [lmap entry $members {lindex $entry 0}]]
  }
  lappend chains [order_by_location $fabric_flops]

  # STITCH
  set index 0
  foreach chain $chains {
    set last [expr {[llength $chain] - 1}]
    for {set j $last} {$j >= 0 && [dict exists $first_stages [[lindex $chain $j] getName]]} {incr j -1} {}
    if {$j < $last} {
      set chain [concat [lreplace $chain $j $j] [list [lindex $chain $j]]]
    }
    set previous [port_net "${::scan_in_port}\[$index\]"]
    foreach inst $chain {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    connect_scan_out "${::scan_out_port}\[$index\]" $previous
    puts "Scan: chain $index has [llength $chain] flip-flops"
    incr index
  }
  puts "Scan: [dict size $first_stages] synchronizer first stages kept off chain ends"
}
