source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

# DESIGN
read_libraries
read_db $build_dir/3_cts.odb
set ::clock_tree_built 1
read_sdc $::env(CFAR_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# GLOBAL ROUTING
set keepout [add_notch_clearance]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_report_file $report_dir/4_route_congestion.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
# Only the ends that miss the margin get hold cells here. Padding every end
# near it added 1,658 buffers for 25 ends under 5 ps on the first tree of
# release 1.1; the ECO stage repairs hold again on extracted wires.
source $::env(CFAR_PNR_HOOKS)
repair_hold_missed $hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental

# DETAILED ROUTING
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $report_dir/4_route_drc.rpt

# MARKER CLEAN-UP
# Where the router leaves a marker at a cell's pins that its own rounds cannot solve, a level that sets
# marker_rounds pads the cells named in the markers by a site on each side, legalizes them, and routes their nets
# again.
proc marker_cells {report} {
  set names {}
  set source [open $report]
  foreach line [split [read $source] \n] {
    foreach {match name} [regexp -all -inline {inst:(\S+)} $line] {
      set name [string map {\\ {}} $name]
      if {$name ni $names} {
        lappend names $name
      }
    }
  }
  close $source
  return $names
}

if {[info exists ::marker_rounds]} {
  set block [ord::get_db_block]
  for {set round 1} {$round <= $::marker_rounds} {incr round} {
    set names [marker_cells $report_dir/4_route_drc.rpt]
    if {[llength $names] == 0} {
      break
    }
    puts "Router markers: round $round pads [join $names {, }]"
    global_route -start_incremental
    set nets {}
    foreach name $names {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "Router markers: no cell $name"
      }
      set_placement_padding -instances [get_cells $name] -left 1 -right 1
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && $net ni $nets} {
          lappend nets $net
        }
      }
    }
    detailed_placement
    foreach net $nets {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
      -output_drc $report_dir/4_route_drc.rpt
  }
}
foreach obstruction $keepout {
  odb::dbObstruction_destroy $obstruction
}

estimate_parasitics -global_routing
write_stage 4_route
report_stage_timing 4_route
