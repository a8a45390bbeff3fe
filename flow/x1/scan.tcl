source flow/scan.tcl

# BALANCED CHAINS
# At one lane the fabric domain keeps its 1,240 or so flops while the core
# shrinks, so one chain of hclk flops beside seven of clk flops would be a
# quarter shorter than the rest. Every chain therefore takes the same share of
# all flops. The core flops fill chains by strips of x, and those left over
# run at the head of the fabric chain, ahead of its hclk flops. That one link
# goes from clk to hclk, whose tree is about 100 ps earlier (the insertion
# targets in the settings), so it keeps hold in shift mode without a lockup
# latch. The order never runs from hclk to clk.
proc scan_chain_members {flops} {
  set core [dict get $flops $::scan_core_clock]
  set fabric [dict get $flops $::scan_fabric_clock]
  set ::scan_domain [dict create]
  foreach inst $core {
    dict set ::scan_domain [$inst getName] $::scan_core_clock
  }
  foreach inst $fabric {
    dict set ::scan_domain [$inst getName] $::scan_fabric_clock
  }

  set length [expr {int(ceil(([llength $core] + [llength $fabric]) / double($::scan_chains)))}]
  set core_chains [expr {[llength $core] / $length}]
  set fabric_chains [expr {$::scan_chains - $core_chains}]
  if {$core_chains != $::scan_core_chains} {
    error "Scan: the flop counts give $core_chains core chains, the constraints $::scan_core_chains"
  }

  set located [lsort -integer -index 1 [lmap inst $core {list $inst {*}[instance_center $inst]}]]
  set chains {}
  for {set i 0} {$i < $core_chains} {incr i} {
    set members [lrange $located [expr {$i * $length}] [expr {($i + 1) * $length - 1}]]
    lappend chains [lmap entry $members {lindex $entry 0}]
  }
  set left [lmap entry [lrange $located [expr {$core_chains * $length}] end] {lindex $entry 0}]

  set located [lsort -integer -index 1 [lmap inst $fabric {list $inst {*}[instance_center $inst]}]]
  set strip [expr {int(ceil(([llength $fabric] + [llength $left]) / double($fabric_chains)))}]
  set at 0
  for {set i 0} {$i < $fabric_chains} {incr i} {
    set take [expr {$i == 0 ? $strip - [llength $left] : $strip}]
    set members [lmap entry [lrange $located $at [expr {$at + $take - 1}]] {lindex $entry 0}]
    incr at $take
    if {$i == 0} {
      set members [concat $left $members]
    }
    lappend chains $members
  }

  set lengths [lmap chain $chains {llength $chain}]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  puts [format "Scan: %d core and %d fabric flip-flops, %d core flip-flops ahead of the fabric chain,\
    chains of %d to %d, the longest %.1f%% over the shortest" [llength $core] [llength $fabric] [llength $left] \
    $shortest $longest [expr {100.0 * ($longest - $shortest) / max(1, $shortest)}]]
  return $chains
}

# A chain with both domains is ordered one domain at a time, core first.
proc split_by_domain {insts} {
  set core {}
  set fabric {}
  foreach inst $insts {
    if {[dict get $::scan_domain [$inst getName]] eq $::scan_core_clock} {
      lappend core $inst
    } else {
      lappend fabric $inst
    }
  }
  list $core $fabric
}

rename order_by_location order_by_location_in_domain
proc order_by_location {insts} {
  set order {}
  foreach part [split_by_domain $insts] {
    if {[llength $part]} {
      lappend order {*}[order_by_location_in_domain $part]
    }
  }
  return $order
}

rename order_by_cluster order_by_cluster_in_domain
proc order_by_cluster {chain x y} {
  set order {}
  foreach part [split_by_domain $chain] {
    if {[llength $part]} {
      lappend order {*}[order_by_cluster_in_domain $part $x $y]
      lassign [instance_center [lindex $order end]] x y
    }
  }
  return $order
}
