source [file join [file dirname [info script]] .. flow settings.tcl]
if {[info exists ::env(CFAR_LEVEL_SETTINGS)]} {
  source $::env(CFAR_LEVEL_SETTINGS)
}
source $::env(CFAR_PNR_HOOKS)

# DESIGN
# One corner a session, on extracted parasitics with the built tree.
set corner $::env(CFAR_CORNER)
define_corners $corner
foreach lib $corner_libs($corner) {
  read_liberty $lib
}
read_db $::env(CFAR_DB)
set ::clock_tree_built 1
read_sdc $::env(CFAR_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
extract_for_timing -ext_model_file $platform_dir/rcx_patterns.rules

# LEADS
# The lead of a macro is the mean clock arrival at the registers that drive its inputs less the arrival at its
# clock pin, late arrivals at SS and early ones at FF, as the clock stage sets it at SS.
set type [expr {$corner eq "ss" ? "max" : "min"}]
file mkdir $report_dir
set report_file $report_dir/sram_leads_$corner.rpt
set report [open $report_file w]
puts $report [format "%-46s %9s %9s %9s" macro registers "lead ps" "clock ps"]
set leads {}
foreach inst [get_cells -hierarchical * -filter "is_memory == 1"] {
  set name [get_full_name $inst]
  set total 0.0
  set count 0
  foreach register [get_fanin -to [get_pins $name/*_in*] -startpoints_only -only_cells] {
    set clock_pin [get_pins -quiet [get_full_name $register]/CLK]
    if {[llength $clock_pin] == 1} {
      set total [expr {$total + [get_property $clock_pin arrival_${type}_rise]}]
      incr count
    }
  }
  if {$count == 0} {
    error "SRAM leads: no register drives $name"
  }
  set clock [get_property [get_pins $name/clk] arrival_${type}_rise]
  set lead [expr {$total / $count - $clock}]
  lappend leads $lead
  puts $report [format "%-46s %9d %9.1f %9.1f" $name $count $lead $clock]
}
if {[llength $leads] == 0} {
  error "SRAM leads: no SRAM macro"
}
set leads [lsort -real $leads]
puts $report [format "SRAM leads at %s: %d macros, %.1f to %.1f ps" [string toupper $corner] [llength $leads] \
  [lindex $leads 0] [lindex $leads end]]
close $report
puts [exec cat $report_file]
