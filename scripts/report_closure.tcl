source [file join [file dirname [info script]] .. flow settings.tcl]
if {[info exists ::env(CFAR_LEVEL_SETTINGS)]} {
  source $::env(CFAR_LEVEL_SETTINGS)
}
source $::env(CFAR_PNR_HOOKS)

set stage [expr {[info exists ::env(CFAR_CHECK_STAGE)] ? $::env(CFAR_CHECK_STAGE) : "5_final"}]
read_libraries
read_db $build_dir/$stage.odb
set ::clock_tree_built 1
read_sdc $::env(CFAR_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
extract_for_timing -ext_model_file $platform_dir/rcx_patterns.rules

set report_file $report_dir/closure_paths.rpt
file mkdir $report_dir
set report [open $report_file w]
set failures 0

proc fail {message} {
  puts $::report "FAIL $message"
  incr ::failures
}

# LOAD KINDS
# A row's endpoint is classed again from its Liberty cell, apart from the pin set that the row is timed to, so a
# pin set that takes in loads of another kind fails the row.
set kind_names {
  register     "a register data pin"
  "clock gate" "a clock-gate input"
  SRAM         "an SRAM pin"
  other        "a pin of another cell"
}

proc load_kind {pin} {
  set cell [get_property $pin instance]
  if {[get_property $cell is_memory]} {
    return SRAM
  }
  if {[get_property $cell is_clock_gate]} {
    return "clock gate"
  }
  if {[get_property $cell is_sequential]} {
    return register
  }
  return other
}

# Each group is timed as the SDC gives it, with no exception on these paths, and must meet setup at SS.
proc worst_path {title from to kind {required 1}} {
  set paths [find_timing_paths -from $from -to $to -path_delay max -corner ss -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    puts $::report [format "%-58s no such load" $title]
    if {$required} {
      fail "$title: no path"
    }
    return 0
  }
  set path [lindex $paths 0]
  set slack [sta::time_sta_ui [$path slack]]
  set endpoint [$path pin]

  # Single-cycle check
  # A row counts only as an ordinary path of one clk period, so an exception that reached it fails the row.
  set capture [sta::time_sta_ui [$path target_clk_time]]
  if {[$path is_path_delay] || abs($capture - $::clk_period) > 0.01} {
    fail "$title: captured at $capture ps, not one clk period ($::clk_period ps) as a single-cycle path"
  }
  puts $::report [format "%-58s %8.2f ps  %s" $title $slack [get_full_name $endpoint]]
  set endpoint_kind [load_kind $endpoint]
  if {$endpoint_kind ne $kind} {
    fail "$title: endpoint is [dict get $::kind_names $endpoint_kind], not [dict get $::kind_names $kind]"
  }
  if {$slack < 0.0} {
    fail "$title: negative slack"
  }
  return 1
}

set clk_period [get_property [get_clocks clk] period]

# The footer gives the clk setup uncertainty that the timer holds. The timer
# has no query for it, so it is read back from the constraints as it writes
# them, where a value without -setup serves setup and hold alike.
set loaded_sdc $report_dir/closure_constraints.sdc
write_sdc -no_timestamp $loaded_sdc
set clk_uncertainty ""
set source [open $loaded_sdc]
foreach line [split [read $source] \n] {
  if {[regexp {^set_clock_uncertainty (-setup )?([0-9.]+) (\[get_clocks )?\{?clk\}?\]?$} $line -> setup value]} {
    set clk_uncertainty [format %g $value]
  }
}
close $source

# LOADS
# The timer counts the SRAM macros among the registers, so their pins are taken out of the register loads.
set register_loads {}
foreach pin [all_registers -data_pins] {
  if {![get_property [get_property $pin instance] is_memory]} {
    lappend register_loads $pin
  }
}
set gate_enables [get_pins -hierarchical */ENA -filter "direction == input"]
set sram_enables [get_pins -hierarchical */ce_in]

# STALL
# A copy need not reach every kind of load, but each copy reaches some
# register or enable.
set stall_copies [get_cells -quiet {u_output.stall_copy_*}]
puts $report "STALL: each copy to the clock-gate enables, SRAM enables and registers it reaches"
if {[llength $stall_copies] == 0} {
  fail "no stall register copy u_output.stall_copy_*"
}
foreach copy $stall_copies {
  set name [get_full_name $copy]
  set reached [worst_path "$name -> clock gates" $copy $gate_enables "clock gate" 0]
  incr reached [worst_path "$name -> SRAM enables" $copy $sram_enables SRAM 0]
  incr reached [worst_path "$name -> registers" $copy $register_loads register 0]
  if {$reached == 0} {
    fail "$name reaches no load"
  }
}

# BROADCAST
puts $report ""
puts $report "BROADCAST: staged and active configuration into both lanes and the front end"
foreach {title pattern} {
  "staged reciprocal -> lane copies"  u_config.staged_recip*
  "staged floor -> lane copies"       u_config.staged_floor*
  "staged guard -> front end"         u_config.staged_guard*
  "active table -> lane table reads"  u_config.g_active*
  "staged table -> active table"      u_config.g_staged*
} {
  worst_path $title [get_cells $pattern] $register_loads register
}

puts $report ""
if {$clk_uncertainty eq ""} {
  puts $report "SS, OCV derates 5% (10% on the SRAMs), setup uncertainty unknown, single-cycle paths"
  fail "no setup uncertainty on clk in the constraints as loaded ($loaded_sdc)"
} else {
  puts $report "SS, OCV derates 5% (10% on the SRAMs), setup uncertainty $clk_uncertainty ps, single-cycle paths"
}
close $report
puts [exec cat $report_file]

if {$failures > 0} {
  puts "CLOSURE PATHS FAIL: $failures items"
  exit 1
}
puts "CLOSURE PATHS PASS"
