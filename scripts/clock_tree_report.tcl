source [file join [file dirname [info script]] .. flow settings.tcl]
if {[info exists ::env(CFAR_LEVEL_SETTINGS)]} {
  source $::env(CFAR_LEVEL_SETTINGS)
}
source $::env(CFAR_PNR_HOOKS)
set_thread_count $threads

set mode $::env(CFAR_MODE)
set corner $::env(CFAR_CORNER)
set design $::env(CFAR_DB)
set failures 0

proc fail {message} {
  puts "FAIL $::mode $::corner: $message"
  incr ::failures
}

proc give_up {message} {
  fail $message
  puts "CLOCK TREE FAIL $::mode $::corner"
  exit 1
}

# LIBRARIES
# One corner and one mode a session, because a session with several corners can mix their latencies.
if {![info exists corner_libs($corner)]} {
  give_up "no libraries for corner $corner"
}
foreach lib $corner_libs($corner) {
  if {![file exists $lib]} {
    give_up "library $lib not found"
  }
  read_liberty $lib
}

# DESIGN
set sdc_files [dict create func $::env(CFAR_SDC) shift $::env(CFAR_SHIFT_SDC)]
if {![dict exists $sdc_files $mode]} {
  give_up "no SDC for mode $mode"
}
if {![file exists $design]} {
  give_up "database $design not found"
}
read_db $design
set ::clock_tree_built 1
read_sdc [dict get $sdc_files $mode]
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
extract_for_timing -ext_model_file $platform_dir/rcx_patterns.rules

# PARASITICS
# A tree net that the extraction missed would be timed on its pin loads alone, so the drivers left without
# parasitics are listed and looked up during the trace.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  give_up "parasitic annotation report not understood"
}
set unannotated [dict create]
foreach line [lrange [split $annotation \n] 1 end] {
  if {[regexp {^\s+(\S+)$} $line -> name]} {
    dict set unannotated $name 1
  }
}

# ARRIVALS
# Late arrivals at SS and early ones at FF, as the setup and hold checks see them, derates included.
set arrival_type [dict get {ss max ff min} $corner]

proc arrival {pin} {
  set value [get_property $pin arrival_${::arrival_type}_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    fail "no clock arrival at [get_full_name $pin]"
    return 0.0
  }
  return $value
}

proc spread {pins} {
  if {[llength $pins] == 0} {
    return {0 - - -}
  }
  set values [lmap pin $pins {arrival $pin}]
  set total [tcl::mathop::+ {*}$values]
  list [llength $pins] [tcl::mathfunc::min {*}$values] [expr {$total / [llength $values]}] \
    [tcl::mathfunc::max {*}$values]
}

proc worst_slew {pins} {
  set worst 0.0
  set worst_pin ""
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  list $worst $worst_pin
}

# The timer gives NULL for the net of an unconnected pin.
proc nets_of {pins} {
  lsearch -all -inline -not -exact [get_nets -quiet -of_objects $pins] NULL
}

proc number {value} {
  if {[string is integer -strict $value]} {
    return $value
  }
  if {[string is double -strict $value]} {
    return [format %.1f $value]
  }
  return $value
}

# TABLE
file mkdir $report_dir
set report [open $report_dir/clock_tree_${mode}_$corner.rpt w]
set columns {mode corner clock flops flop_min flop_mean flop_max skew srams sram_min sram_max gates gate_min gate_max
  buffers inverters sink_slew tree_slew}
set row_format "%-5s %-6s %-5s %6s %8s %9s %8s %5s %5s %8s %8s %5s %8s %8s %7s %9s %9s %9s"
puts $report [format $row_format {*}$columns]
puts [format $row_format {*}$columns]

# TREES
# Each tree is traced from its port through buffers, inverters and clock gates down to the clock pins.
foreach clock_name {clk hclk} {
  set clock [get_clocks -quiet $clock_name]
  if {[llength $clock] == 0} {
    fail "clock $clock_name is not defined"
    continue
  }
  set nets [nets_of [get_property $clock sources]]
  if {[llength $nets] == 0} {
    fail "clock $clock_name has no net at its source"
    continue
  }

  set source_arrival [arrival [get_property $clock sources]]
  set buffers 0
  set inverters 0
  set tree_pins [get_property $clock sources]
  set flop_pins {}
  set sram_pins {}
  set gate_pins {}
  set other_pins {}
  set visited [dict create]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $visited [get_full_name $net]]} {
      continue
    }
    dict set visited [get_full_name $net] 1
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] ne "input"} {
        if {[dict exists $unannotated [get_full_name $pin]]} {
          fail "tree net [get_full_name $net] has no parasitics"
        }
        continue
      }
      set cell [get_property $pin instance]
      set next {}
      if {[get_property $cell is_buffer]} {
        incr buffers
        set next [get_pins -of_objects $cell -filter "direction == output"]
      } elseif {[get_property $cell is_inverter]} {
        incr inverters
        set next [get_pins -of_objects $cell -filter "direction == output"]
      } elseif {[get_property $cell is_clock_gate]} {
        lappend gate_pins $pin
        set next [get_pins -of_objects $cell -filter "direction == output"]
      } elseif {[get_property $cell is_memory]} {
        lappend sram_pins $pin
      } elseif {[get_property $cell is_sequential]} {
        lappend flop_pins $pin
      } else {
        lappend other_pins $pin
      }
      lappend tree_pins $pin {*}$next
      lappend nets {*}[nets_of $next]
    }
  }

  # A clock pin that the timer clocks but the trace misses means a cell on the tree that is not counted.
  set timed_flops 0
  set timed_srams 0
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    if {[get_property [get_property $pin instance] is_memory]} {
      incr timed_srams
    } else {
      incr timed_flops
    }
  }
  if {[llength $flop_pins] == 0} {
    fail "no flop clock pins on $clock_name"
    continue
  }
  if {[llength $flop_pins] != $timed_flops || [llength $sram_pins] != $timed_srams} {
    fail "trace of $clock_name reaches [llength $flop_pins] flops and [llength $sram_pins] SRAMs,\
      the timer clocks $timed_flops and $timed_srams"
  }
  foreach pin $other_pins {
    fail "$clock_name reaches [get_full_name $pin], which is no buffer, gate or register"
  }

  lassign [spread $flop_pins] flops flop_min flop_mean flop_max
  lassign [spread $sram_pins] srams sram_min sram_mean sram_max
  lassign [spread $gate_pins] gates gate_min gate_mean gate_max
  lassign [worst_slew [concat $flop_pins $sram_pins]] sink_slew sink_slew_pin
  lassign [worst_slew $tree_pins] tree_slew tree_slew_pin
  set row [list $mode $corner $clock_name $flops]
  foreach value [list $flop_min $flop_mean $flop_max [expr {$flop_max - $flop_min}] $srams $sram_min $sram_max \
                   $gates $gate_min $gate_max $buffers $inverters $sink_slew $tree_slew] {
    lappend row [number $value]
  }
  puts $report [format $row_format {*}$row]
  puts [format $row_format {*}$row]
  puts [format "%s: source arrival %.1f ps, %d tree pins, worst slew %.1f ps at %s, at a clock pin %.1f ps at %s" \
    $clock_name $source_arrival [llength $tree_pins] $tree_slew $tree_slew_pin $sink_slew $sink_slew_pin]
}
close $report

if {$failures > 0} {
  puts "CLOCK TREE FAIL $mode $corner"
  exit 1
}
puts "CLOCK TREE PASS $mode $corner"
