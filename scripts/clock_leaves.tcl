source [file join [file dirname [info script]] .. flow settings.tcl]
if {[info exists ::env(CFAR_LEVEL_SETTINGS)]} {
  source $::env(CFAR_LEVEL_SETTINGS)
}
source $::env(CFAR_PNR_HOOKS)
set_thread_count $threads

set clock_name $::env(CFAR_CLOCK)
set corner $::env(CFAR_CORNER)
set design $::env(CFAR_DB)

# DESIGN
# One corner a session, so that its arrivals are not mixed with another's.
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
if {[llength [get_clocks -quiet $clock_name]] == 0} {
  error "clock $clock_name is not defined"
}

set arrival_type [dict get {ss max ff min} $corner]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc arrival {pin} {
  get_property $pin arrival_${::arrival_type}_rise
}

# LEAVES
# The tree is walked from the port through buffers and gates. A net that drives registers is a leaf, and its
# shape lists the cells above it from the root down (B a buffer or inverter, G a gate).
set leaves {}
set queue [list [list [get_nets -of_objects [get_ports $clock_name]] "port" ""]]
while {[llength $queue]} {
  lassign [lindex $queue 0] net driver shape
  set queue [lrange $queue 1 end]
  set registers {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_property $pin instance]
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter] || [get_property $cell is_clock_gate]} {
      set kind [expr {[get_property $cell is_clock_gate] ? "G" : "B"}]
      set output [get_pins -of_objects $cell -filter "direction == output"]
      lappend queue [list [get_nets -of_objects $output] [get_full_name $cell] [string trim "$shape $kind"]]
    } elseif {[get_property $cell is_sequential] && ![get_property $cell is_memory]} {
      lappend registers $pin
    }
  }
  if {[llength $registers] == 0} {
    continue
  }
  set values [lmap pin $registers {arrival $pin}]
  set xs {}
  set ys {}
  foreach pin $registers {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    lappend xs [expr {$x / double($dbu)}]
    lappend ys [expr {$y / double($dbu)}]
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
    - [tcl::mathfunc::min {*}$ys]}]
  set reference [expr {$driver eq "port" ? "port" : [get_property [get_cells $driver] ref_name]}]
  lappend leaves [list $driver $reference [expr {$shape eq "" ? "-" : $shape}] [llength $registers] [tcl::mathfunc::min {*}$values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values] $span $values]
}

# REPORT
file mkdir $report_dir
set report [open $report_dir/clock_leaves_${clock_name}_$corner.rpt w]
set row_format "%-44s %-22s %-12s %9s %8s %8s %8s %8s"
puts $report [format $row_format driver cell shape registers min_ps mean_ps max_ps span_um]
foreach leaf [lsort -real -index 6 $leaves] {
  lassign $leaf driver reference shape count early mean late span
  puts $report [format $row_format $driver $reference $shape $count [format %.1f $early] [format %.1f $mean] \
    [format %.1f $late] [format %.1f $span]]
}

# Registers by the shape of the tree above them.
set shapes [dict create]
foreach leaf $leaves {
  dict lappend shapes [lindex $leaf 2] {*}[lindex $leaf end]
}
puts $report ""
puts $report [format "%-12s %9s %8s %8s %8s" shape registers min_ps mean_ps max_ps]
dict for {shape values} $shapes {
  puts $report [format "%-12s %9d %8.1f %8.1f %8.1f" $shape [llength $values] [tcl::mathfunc::min {*}$values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}
close $report
puts "Clock leaves: [llength $leaves] leaves of $clock_name at $corner in $report_dir/clock_leaves_${clock_name}_$corner.rpt"
