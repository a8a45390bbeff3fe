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

set block [ord::get_db_block]
set failures 0

# Items that signoff/pending lists may fail here without failing the gate. A derivative's items carry its own
# level name.
set level [expr {[info exists ::env(CFAR_LEVEL)] ? $::env(CFAR_LEVEL) : "cfar"}]
set pending {}
set pending_file [file join [file dirname [info script]] .. signoff pending]
if {[file exists $pending_file]} {
  set source [open $pending_file]
  foreach line [split [read $source] \n] {
    if {[regexp {^(\S+)} $line -> key]} {
      lappend pending $key
    }
  }
  close $source
}

proc judge {ok key message} {
  if {$ok} {
    puts "PASS $message"
  } elseif {[lsearch -exact $::pending $key] >= 0} {
    puts "OPEN $message (listed as $key)"
  } else {
    puts "FAIL $message"
    incr ::failures
  }
}

# MACROS
set die [$block getDieArea]
set misplaced {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![$inst isPlaced] || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
      || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend misplaced [$inst getName]
  }
}
judge [expr {[llength $misplaced] == 0}] $level:macros "every macro placed inside the die ([llength $misplaced] outside: [lrange $misplaced 0 4])"

set illegal [catch {check_placement} message]
judge [expr {!$illegal}] $level:placement "placement legal"

# SUPPLIES
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
judge [expr {[llength $unconnected] == 0}] $level:grid "every supply pin on a supply net ([llength $unconnected] open: [lrange $unconnected 0 4])"

# ROUTING
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getITermCount] + [$net getBTermCount] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
judge [expr {[llength $unrouted] == 0}] $level:routing "every signal net routed ([llength $unrouted] unrouted: [lrange $unrouted 0 4])"

# Both router reports count every marker, including those against the notch's
# obstructions. A line of either report that is not part of a marker fails it.
foreach drc_report [list $report_dir/4_route_drc.rpt $report_dir/4_eco_drc.rpt] {
  set markers 0
  set unread 0
  if {[file exists $drc_report]} {
    set source [open $drc_report]
    set lines [split [string trimright [read $source]] \n]
    close $source
    foreach line $lines {
      if {[string match "violation type:*" $line]} {
        incr markers
      } elseif {![regexp {^\s+(srcs:|bbox = )} $line] && [string trim $line] ne ""} {
        incr unread
      }
    }
  }
  set state [expr {[file exists $drc_report] ? "present with $markers violations ($unread lines unread)" : "missing"}]
  judge [expr {[file exists $drc_report] && $markers == 0 && $unread == 0}] $level:routing \
    "router DRC report [file tail $drc_report] $state"
}

# SLACK
extract_for_timing -ext_model_file $platform_dir/rcx_patterns.rules
foreach {kind check} {max setup min hold} {
  set slack [sta::time_sta_ui [sta::worst_slack_cmd $kind]]
  judge [expr {$slack >= 0.0}] $level:slack [format "worst %s slack over the corners %.2f ps" $check $slack]
}

if {$failures > 0} {
  puts "FLOW CHECK FAIL: $failures items"
  exit 1
}
puts "FLOW CHECK PASS"
