source [file join [file dirname [info script]] .. flow settings.tcl]

set stage [expr {[info exists ::env(CFAR_CHECK_STAGE)] ? $::env(CFAR_CHECK_STAGE) : "5_final"}]
read_libraries
read_db $build_dir/$stage.odb
set ::clock_tree_built 1
read_sdc $::env(CFAR_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing

set report_file $report_dir/closure_paths.rpt
file mkdir $report_dir
set report [open $report_file w]
set failures 0

# Each group is timed as the SDC gives it, with no exception on these paths, and must meet setup at SS.
proc worst_path {title from to {required 1}} {
  set paths [find_timing_paths -from $from -to $to -path_delay max -corner ss -group_path_count 1]
  if {[llength $paths] == 0} {
    puts $::report [format "%-58s no such load" $title]
    if {$required} {
      incr ::failures
    }
    return 0
  }
  set path [lindex $paths 0]
  set slack [sta::time_sta_ui [$path slack]]
  set endpoint [get_full_name [$path pin]]
  puts $::report [format "%-58s %8.2f ps  %s" $title $slack $endpoint]
  if {$slack < 0.0} {
    incr ::failures
  }
  return 1
}

# STALL
# A copy need not reach both kinds of enable, but each copy reaches some
# register or enable.
set stall_copies [get_cells {u_output.stall_copy_*}]
set gate_enables [get_pins -hierarchical */ENA -filter "direction == input"]
set sram_enables [get_pins -hierarchical */ce_in]
puts $report "STALL: each copy to the clock-gate enables, SRAM enables and registers it reaches"
foreach copy $stall_copies {
  set name [get_full_name $copy]
  set reached [worst_path "$name -> clock gates" $copy $gate_enables 0]
  incr reached [worst_path "$name -> SRAM enables" $copy $sram_enables 0]
  incr reached [worst_path "$name -> registers" $copy [all_registers -data_pins] 0]
  if {$reached == 0} {
    incr failures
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
  worst_path $title [get_cells $pattern] [all_registers -data_pins]
}

puts $report ""
puts $report "SS, OCV derates 5% (10% on the SRAMs), setup uncertainty 21.3 ps, single-cycle paths"
close $report
puts [exec cat $report_file]

if {$failures > 0} {
  puts "CLOSURE PATHS FAIL: $failures groups"
  exit 1
}
puts "CLOSURE PATHS PASS"
