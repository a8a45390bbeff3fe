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

# A flop whose data input comes from a register of the other clock, through at
# most a few buffers or inverters, is kept off a chain end. That takes in
# every synchronizer's first stage and also the flops that capture the words
# that a synchronizer qualifies.
proc scan_domains {} {
  set domain [dict create]
  foreach clock [list $::scan_core_clock $::scan_fabric_clock] {
    foreach name [clock_registers $clock] {
      dict set domain $name $clock
    }
  }
  return $domain
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc driving_register {net domain} {
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[dict exists $domain [$inst getName]]} {
      return [$inst getName]
    }
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return ""
    }
    set net [input_net $inst]
  }
  return ""
}

proc scan_flops_by_domain {} {
  set block [ord::get_db_block]
  set domain [scan_domains]
  set flops [dict create $::scan_core_clock {} $::scan_fabric_clock {}]
  set first_stages [dict create]
  foreach name [dict keys $domain] {
    set inst [$block findInst $name]
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match $::reset_sync_pattern $name]} {
      continue
    }
    set driver [driving_register [[$inst findITerm D] getNet] $domain]
    if {$driver ne "" && [dict get $domain $driver] ne [dict get $domain $name]} {
      dict set first_stages $name 1
    }
    dict lappend flops [dict get $domain $name] $inst
  }
  list $flops $first_stages
}

# Core flops are cut into strips by x, one chain a strip, and the fabric
# flops make the last chain.
proc scan_chain_members {flops} {
  set core_flops [lsort -integer -index 1 [lmap inst [dict get $flops $::scan_core_clock] {
    list $inst {*}[instance_center $inst]
  }]]
  set strip [expr {int(ceil([llength $core_flops] / double($::scan_core_chains)))}]
  set chains {}
  for {set i 0} {$i < $::scan_core_chains} {incr i} {
    set members [lrange $core_flops [expr {$i * $strip}] [expr {($i + 1) * $strip - 1}]]
    lappend chains [lmap entry $members {lindex $entry 0}]
  }
  lappend chains [dict get $flops $::scan_fabric_clock]
}

# A chain never ends on a synchronizer's first stage, because its scan output
# would then leave the block straight from a metastable flop.
proc move_first_stage_off_end {chain first_stages} {
  set last [expr {[llength $chain] - 1}]
  for {set j $last} {$j >= 0 && [dict exists $first_stages [[lindex $chain $j] getName]]} {incr j -1} {}
  if {$j < $last} {
    set chain [concat [lreplace $chain $j $j] [list [lindex $chain $j]]]
  }
  return $chain
}

proc stitch_scan_chains {} {
  lassign [scan_flops_by_domain] flops first_stages
  set index 0
  foreach chain [scan_chain_members $flops] {
    set chain [move_first_stage_off_end [order_by_location $chain] $first_stages]
    set previous [port_net "${::scan_in_port}\[$index\]"]
    foreach inst $chain {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    connect_scan_out "${::scan_out_port}\[$index\]" $previous
    puts "Scan: chain $index has [llength $chain] flip-flops"
    incr index
  }
  puts "Scan: [dict size $first_stages] flip-flops that capture the other clock kept off chain ends"
}

# RE-ORDER AFTER THE CLOCK TREE
# Each chain keeps its strip and is walked leaf cluster by leaf cluster, so a
# link crosses clusters only between one cluster and the next. The next
# cluster is the nearest one, where a cluster clocked later than the current
# one counts as farther by scan_link_um_per_ps for each ps, because that link
# would fail hold by the difference.
proc clock_leaf_net {inst} {
  [$inst findITerm CLK] getNet
}

proc leaf_clusters {chain} {
  set clusters [dict create]
  foreach inst $chain {
    dict lappend clusters [[clock_leaf_net $inst] getName] $inst
  }
  set result {}
  dict for {net members} $clusters {
    set x 0.0
    set y 0.0
    set arrival 0.0
    foreach inst $members {
      lassign [instance_center $inst] inst_x inst_y
      set x [expr {$x + $inst_x}]
      set y [expr {$y + $inst_y}]
      set arrival [expr {$arrival + [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]}]
    }
    set count [llength $members]
    lappend result [list $members [expr {$x / $count}] [expr {$y / $count}] [expr {$arrival / $count}]]
  }
  return $result
}

proc nearest_first {insts x y} {
  set order {}
  set left [lmap inst $insts {list $inst {*}[instance_center $inst]}]
  while {[llength $left]} {
    set best 0
    set best_distance ""
    set i 0
    foreach entry $left {
      set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
      incr i
    }
    lassign [lindex $left $best] inst x y
    lappend order $inst
    set left [lreplace $left $best $best]
  }
  return $order
}

proc order_by_cluster {chain x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set penalty [expr {$::scan_link_um_per_ps * $dbu}]
  set left [leaf_clusters $chain]
  set arrival ""
  set order {}
  while {[llength $left]} {
    set best 0
    set best_cost ""
    set i 0
    foreach cluster $left {
      lassign $cluster members cluster_x cluster_y cluster_arrival
      set cost [expr {abs($cluster_x - $x) + abs($cluster_y - $y)}]
      if {$arrival ne ""} {
        set cost [expr {$cost + $penalty * max(0.0, $cluster_arrival - $arrival)}]
      }
      if {$best_cost eq "" || $cost < $best_cost} {
        set best $i
        set best_cost $cost
      }
      incr i
    }
    lassign [lindex $left $best] members cluster_x cluster_y arrival
    set left [lreplace $left $best $best]
    set members [nearest_first $members $x $y]
    lappend order {*}$members
    lassign [instance_center [lindex $members end]] x y
  }
  return $order
}

proc scan_predecessor {inst} {
  set net [[$inst findITerm SI] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set driver_inst [$driver getInst]
    set master_name [[$driver_inst getMaster] getName]
    if {[string match SDFH* $master_name]} {
      return $driver_inst
    }
    if {![regexp {^(BUF|INV|HB)} $master_name]} {
      return NULL
    }
    set net [input_net $driver_inst]
  }
  return NULL
}

proc scan_links_across_clusters {chain} {
  set count 0
  foreach inst $chain {
    set previous [scan_predecessor $inst]
    if {$previous ne "NULL" && [clock_leaf_net $previous] ne [clock_leaf_net $inst]} {
      incr count
    }
  }
  return $count
}

# Buffers and inverters that only fed the old links are left without a load
# and are removed. Spare cells are held by dont_touch and their outputs are
# open, so the sweep passes them by.
proc remove_unloaded_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {[$inst isDoNotTouch] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      set net [output_net $inst]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
        continue
      }
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set found 1
    }
  }
  return $removed
}

# The net behind an input port's own buffer, or the port's net if it has none.
proc port_input_net {bterm} {
  set net [$bterm getNet]
  if {[llength [$net getITerms]] == 1} {
    set inst [[lindex [$net getITerms] 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# The buffer that drives an output port alone, or "".
proc port_output_buffer {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
    return ""
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return ""
  }
  return $inst
}

proc restitch_scan_chains {} {
  set block [ord::get_db_block]
  lassign [scan_flops_by_domain] flops first_stages
  set before 0
  set after 0
  set index 0
  set chains {}
  foreach chain [scan_chain_members $flops] {
    incr before [scan_links_across_clusters $chain]
    set scan_in [$block findBTerm "${::scan_in_port}\[$index\]"]
    set box [$scan_in getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set chain [move_first_stage_off_end [order_by_cluster $chain $x $y] $first_stages]

    foreach inst $chain {
      [$inst findITerm SI] disconnect
    }
    set previous [port_input_net $scan_in]
    foreach inst $chain {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    # The new chain end drives the port's own buffer, which stays beside the
    # port; a port without one takes the chain end's net.
    set scan_out [$block findBTerm "${::scan_out_port}\[$index\]"]
    set port_buffer [port_output_buffer $scan_out]
    if {$port_buffer ne ""} {
      set held [$port_buffer isDoNotTouch]
      $port_buffer setDoNotTouch 0
      set input [$port_buffer findITerm A]
      $input disconnect
      $input connect $previous
      $port_buffer setDoNotTouch $held
    } else {
      $scan_out disconnect
      $scan_out connect $previous
    }
    lappend chains $chain
    incr index
  }
  foreach chain $chains {
    incr after [scan_links_across_clusters $chain]
  }
  puts "Scan: links across leaf clusters $before by location, $after by cluster"
  puts "Scan: [dict size $first_stages] flip-flops that capture the other clock kept off chain ends"
  puts "Scan: [remove_unloaded_buffers] buffers of the old links removed"
}
