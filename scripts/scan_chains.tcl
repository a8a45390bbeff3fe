# SPARE FLIP-FLOPS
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

# Scan flip-flops in use and unused spares
proc count_scan_flops {block} {
  set used {}
  set spares 0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    if {[unused_spare $inst]} {
      incr spares
    } else {
      lappend used $inst
    }
  }
  dict create used $used spares $spares
}

# CHAIN WALK
# A chain is followed from its scan output against the data flow, through each flop's SI pin and through any
# buffer or inverter that repair put on the scan net, until a net reaches a port that matches input_pattern.
# The flops come back in shift order, from the scan input on. A flop's QN output and each inverter count as an
# inversion. Any other driver stops the walk and is returned as stop.
proc scan_chain_walk {block output_port input_pattern} {
  set port [$block findBTerm $output_port]
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set flops {}
  set inversions 0
  set start none
  set stop ""
  set visited [dict create]
  while {$net ne "NULL"} {
    set input_port [lsearch -inline -glob [lmap bterm [$net getBTerms] {$bterm getName}] $input_pattern]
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
      lappend flops $inst
      incr inversions
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
      if {[string match INV* $master_name]} {
        incr inversions
      }
      set inputs [lsearch -all -inline -not -exact [lmap iterm [$inst getITerms] {
        expr {[$iterm isInputSignal] ? [$iterm getNet] : "NULL"}
      }] NULL]
      set net [expr {[llength $inputs] ? [lindex $inputs 0] : "NULL"}]
    } else {
      set stop "$master_name [$inst getName]"
      break
    }
  }
  dict create flops [lreverse $flops] inversions $inversions start $start stop $stop
}
