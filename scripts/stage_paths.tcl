source [file join [file dirname [info script]] .. flow settings.tcl]
if {[info exists ::env(CFAR_LEVEL_SETTINGS)]} {
  source $::env(CFAR_LEVEL_SETTINGS)
}

# DESIGN
# A placed database is timed on placement estimates with ideal clocks, a later one on extracted parasitics with
# the built tree.
set stage [expr {[info exists ::env(CFAR_CHECK_STAGE)] ? $::env(CFAR_CHECK_STAGE) : "2_place"}]
read_libraries
read_db $build_dir/$stage.odb
source $platform_dir/setRC.tcl
if {$stage in {1_floorplan 2_place}} {
  read_sdc $::env(CFAR_SDC)
  estimate_parasitics -placement
} else {
  set ::clock_tree_built 1
  read_sdc $::env(CFAR_SDC)
  set_propagated_clock [all_clocks]
  source $::env(CFAR_PNR_HOOKS)
  extract_for_timing -ext_model_file $platform_dir/rcx_patterns.rules
}

# STAGES
# The first pattern that matches the endpoint's cell names the stage, or the startpoint's for the stall and the
# broadcast, which start in the output stage and the configuration.
set stages {
  "input stream"              {start s_axis_*}
  "input stream"              {end u_input.*}
  "stall and broadcast"       {start u_output.stall_copy_*}
  "stall and broadcast"       {start u_config.staged_* u_config.g_active* u_config.g_staged*}
  "SRAM inputs"               {memory}
  "line-buffer read"          {end u_line_buffer.*}
  "column update"             {end u_column_accum.*}
  "hollow sums"               {end u_range_sums.*}
  "square root"               {end *.u_threshold.variance* *.u_threshold.root_stage* *.u_threshold.sigma[[]* *.u_threshold.sigma_zero*}
  "table read"                {end *.u_threshold.sigma_log* *.u_threshold.index* *.u_threshold.scale[[]* *.u_threshold.sigma_at_index* *.u_threshold.mean_log*}
  "scale and compare"         {end *.u_threshold.scale_digit* *.u_threshold.scaled_* *.u_threshold.sigma_at_scale* *.u_threshold.threshold* *.u_threshold.floor_level* *.u_threshold.dec_*}
  "multipliers"               {end *.u_threshold.*}
  "output and skid buffer"    {end u_output.* m_axis_*}
  "output and skid buffer"    {start m_axis_*}
  "configuration and counters" {end u_config.* u_regs.* ahb_* *sync*}
}
set stage_names {}
foreach {name rule} $stages {
  if {$name ni $stage_names} {
    lappend stage_names $name
  }
}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc stage_of {start_pin end_pin} {
  set start [get_full_name $start_pin]
  set end [get_full_name $end_pin]
  set end_memory 0
  if {[get_property $end_pin is_port] == 0} {
    set end_memory [get_property [get_property $end_pin instance] is_memory]
  }
  foreach {name rule} $::stages {
    set kind [lindex $rule 0]
    set patterns [lrange $rule 1 end]
    if {($kind eq "start" && [matches $start $patterns]) || ($kind eq "end" && [matches $end $patterns])
        || ($kind eq "memory" && $end_memory)} {
      return $name
    }
  }
  return "other"
}

# WORST PATH TO EACH ENDPOINT
set paths [find_timing_paths -path_delay max -corner ss -group_path_count 200000 -endpoint_path_count 1 \
  -sort_by_slack]
foreach name [concat $stage_names other] {
  set worst($name) ""
  set count($name) 0
  set failing($name) 0
  set total($name) 0.0
}
foreach path $paths {
  set slack [get_property $path slack]
  if {$slack eq "INF" || $slack > 1e20} {
    continue
  }
  set start_pin [get_property $path startpoint]
  set end_pin [get_property $path endpoint]
  set name [stage_of $start_pin $end_pin]
  incr count($name)
  if {$slack < 0} {
    incr failing($name)
    set total($name) [expr {$total($name) + $slack}]
  }
  if {$worst($name) eq "" || $slack < [lindex $worst($name) 0]} {
    set worst($name) [list $slack [get_full_name $start_pin] [get_full_name $end_pin]]
  }
}

# REPORT
file mkdir $report_dir
set report_file $report_dir/${stage}_stages.rpt
set report [open $report_file w]
puts $report [format "Worst setup path of each stage at SS, %s, %d endpoints" $stage [llength $paths]]
puts $report [format "%-26s %9s %9s %7s %7s  %s" stage "WNS ps" "TNS ps" failing ends "worst path"]
foreach name [concat $stage_names other] {
  if {$worst($name) eq ""} {
    puts $report [format "%-26s %9s" $name "no path"]
    continue
  }
  lassign $worst($name) slack start end
  puts $report [format "%-26s %9.1f %9.1f %7d %7d  %s -> %s" $name $slack $total($name) $failing($name) \
    $count($name) $start $end]
}
report_wns -max >> $report_file
close $report
report_wns -max
report_tns -max
puts [exec cat $report_file]
