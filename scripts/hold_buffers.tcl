source [file join [file dirname [info script]] .. flow settings.tcl]
if {[info exists ::env(CFAR_LEVEL_SETTINGS)]} {
  source $::env(CFAR_LEVEL_SETTINGS)
}
source $::env(CFAR_PNR_HOOKS)
set_thread_count $threads

set corner $::env(CFAR_CORNER)
set design $::env(CFAR_DB)

# DESIGN
if {![info exists corner_libs($corner)]} {
  error "no libraries for corner $corner"
}
foreach lib $corner_libs($corner) {
  read_liberty $lib
}
read_db $design
set ::clock_tree_built 1
read_sdc $::env(CFAR_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
extract_for_timing -ext_model_file $platform_dir/rcx_patterns.rules

set block [ord::get_db_block]
set fabric_registers [dict create]
foreach register [all_registers -clock $scan_fabric_clock -edge_triggered] {
  dict set fabric_registers [get_full_name $register] 1
}

# NETLIST WALK
# Repair names its hold cells hold<N>. Buffers and inverters in front of or behind them are passed through.
proc is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc is_hold_buffer {inst} {
  regexp {^hold[0-9]+$} [$inst getName]
}

proc is_endpoint {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [string match *DF* [$master getName]] || [string match ICG* [$master getName]]}
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc timer_pin {iterm} {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# The cell that drives a net through repeaters, or "port" for an input port.
proc source_of {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return port
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![is_repeater $inst]} {
      return [$inst getName]
    }
    set net [[input_iterm $inst] getNet]
  }
  return ""
}

# Inputs of the first cells behind a hold buffer that are no repeaters, and "port" for an output port.
proc sinks_of {inst} {
  set sinks {}
  set nets [list [output_net $inst]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend sinks port
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[is_repeater [$iterm getInst]]} {
        lappend nets [output_net [$iterm getInst]]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# Register and macro inputs that a logic input reaches, within a bounded cone.
proc endpoints_behind {iterm} {
  set endpoints {}
  set seen [dict create]
  set queue [list $iterm]
  while {[llength $queue] && [dict size $seen] < 2000} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set inst [$current getInst]
    if {[is_endpoint $inst]} {
      lappend endpoints $current
      continue
    }
    set net [output_net $inst]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      lappend endpoints port
    }
    foreach next [$net getITerms] {
      set key "[[$next getInst] getName]/[[$next getMTerm] getName]"
      if {[$next isInputSignal] && ![dict exists $seen $key]} {
        dict set seen $key 1
        lappend queue $next
      }
    }
  }
  return $endpoints
}

proc unit_of {name} {
  set parts [split [string map {\\ ""} $name] .]
  if {[string match g_lane* [lindex $parts 0]]} {
    return [join [lrange $parts 0 1] .]
  }
  if {[llength $parts] == 1} {
    return top
  }
  return [lindex $parts 0]
}

# ENDPOINT GROUPS
# Listed by rank: a buffer that serves several groups counts in the first.
set group_order {sram scan_port chain_link scan_link input_port output_port register other}

proc group_of {endpoint source} {
  if {$endpoint eq "port"} {
    return [list output_port "output port"]
  }
  set inst [$endpoint getInst]
  set pin [[$endpoint getMTerm] getName]
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    regsub {\[.*} $pin {} pin_group
    return [list sram "SRAM $pin_group"]
  }
  if {$pin eq "SI"} {
    set previous [source_of [$endpoint getNet]]
    if {$previous eq "port"} {
      return [list scan_port "scan_in port to SI"]
    }
    if {[dict exists $::fabric_registers $name] && $previous ne "" && ![dict exists $::fabric_registers $previous]} {
      return [list chain_link "chain link $::scan_core_clock to $::scan_fabric_clock"]
    }
    return [list scan_link "scan link to SI"]
  }
  set clock [expr {[dict exists $::fabric_registers $name] ? $::scan_fabric_clock : $::scan_core_clock}]
  if {$source eq "port"} {
    return [list input_port "input port to [unit_of $name]"]
  }
  if {[string match *DF* [[$inst getMaster] getName]]} {
    return [list register "[unit_of $name] $pin ($clock)"]
  }
  return [list other "[[$inst getMaster] getName] $pin"]
}

# The hold slack at a sink less the delay of the hold buffers in front of it.
proc slack_without_holds {iterm} {
  set delay 0.0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
      break
    }
    set inst [$driver getInst]
    if {[is_hold_buffer $inst]} {
      set output [timer_pin $driver]
      set input [timer_pin [input_iterm $inst]]
      set delay [expr {$delay + min([get_property $output arrival_min_rise], [get_property $output arrival_min_fall]) \
        - min([get_property $input arrival_min_rise], [get_property $input arrival_min_fall])}]
    }
    set net [[input_iterm $inst] getNet]
  }
  expr {[get_property [timer_pin $iterm] slack_min] - $delay}
}

# HOLD BUFFERS BY ENDPOINT
# A buffer meets without its hold cells where every input behind it keeps its hold slack, uncertainty included,
# once the delay of the hold buffers in front of that input is taken off. The slack is the timer's, so a buffer in
# front of a near miss may count although one of two in series would do.
set counts [dict create "chain link $scan_core_clock to $scan_fabric_clock" 0 "output port" 0]
set without [dict create]
set worst_without [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} {
    continue
  }
  incr total
  set source [source_of [[input_iterm $inst] getNet]]
  set best ""
  set least ""
  foreach sink [sinks_of $inst] {
    if {$sink ne "port"} {
      set slack [slack_without_holds $sink]
      if {$least eq "" || $slack < $least} {
        set least $slack
      }
    }
    set endpoints [expr {$sink eq "port" || [is_endpoint [$sink getInst]] ? [list $sink] : [endpoints_behind $sink]}]
    foreach endpoint $endpoints {
      set group [group_of $endpoint $source]
      if {$best eq "" || [lsearch $group_order [lindex $group 0]] < [lsearch $group_order [lindex $best 0]]} {
        set best $group
      }
    }
  }
  if {$best eq ""} {
    set best [list other "no endpoint"]
  }
  set group [lindex $best 1]
  dict incr counts $group
  if {$least eq "" || $least >= 0.0} {
    dict incr without $group
  }
  if {$least ne "" && (![dict exists $worst_without $group] || $least < [dict get $worst_without $group])} {
    dict set worst_without $group $least
  }
}

file mkdir $report_dir
set report [open $report_dir/hold_buffers_$corner.rpt w]
puts $report [format "%-40s %8s %14s %16s" group buffers meet_without worst_without_ps]
foreach {group count} [lsort -integer -decreasing -stride 2 -index 1 $counts] {
  set met [expr {[dict exists $without $group] ? [dict get $without $group] : 0}]
  set worst [expr {[dict exists $worst_without $group] ? [format %.1f [dict get $worst_without $group]] : "-"}]
  puts $report [format "%-40s %8d %14d %16s" $group $count $met $worst]
}
puts $report [format "%-40s %8d %14d" total $total [tcl::mathop::+ 0 {*}[dict values $without]]]

# SRAM INPUTS
# Worst hold slack of each pin group of each macro, and the hold buffers in front of the group.
puts $report ""
puts $report [format "%-48s %-8s %10s %8s" macro pins hold_ps buffers]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin_group {addr_in wd_in we_in ce_in} {
    set worst ""
    set buffers [dict create]
    foreach iterm [$inst getITerms] {
      if {![string match ${pin_group}* [[$iterm getMTerm] getName]]} {
        continue
      }
      set slack [get_property [timer_pin $iterm] slack_min]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      set net [$iterm getNet]
      while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
          break
        }
        if {[is_hold_buffer [$driver getInst]]} {
          dict set buffers [[$driver getInst] getName] 1
        }
        set net [[input_iterm [$driver getInst]] getNet]
      }
    }
    if {$worst eq ""} {
      error "[$inst getName] has no $pin_group pins"
    }
    puts $report [format "%-48s %-8s %10.1f %8d" [string map {\\ ""} [$inst getName]] $pin_group $worst \
      [dict size $buffers]]
  }
}
close $report
puts "Hold buffers: $total at $corner in $report_dir/hold_buffers_$corner.rpt"
