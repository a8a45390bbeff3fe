source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

# DESIGN
read_libraries
read_db $build_dir/2_place.odb
read_sdc $::env(CFAR_SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own and clock
# them far from their registers, so they wait off the tree until it is built.
set block [ord::get_db_block]
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in [list $line_buffer_master $column_master]} {
    set iterm [$inst findITerm clk]
    lappend sram_clock_pins $iterm
    $iterm disconnect
  }
}

# CLOCK TREE
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM CLOCK TAPS
# Each SRAM takes the tree net whose arrival lies closest to the SRAM lead
# ahead of the mean arrival at the registers that drive its inputs. Distance
# counts against a tap because the extra wire arrives late.
set dbu [$block getDbUnitsPerMicron]
set tree_taps {}
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set arrival [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
        lappend tree_taps [list [$iterm getNet] $arrival {*}[$iterm getAvgXY]]
      }
    }
  }
}

proc driver_clock_arrival {inst_name} {
  set total 0.0
  set count 0
  foreach register [get_fanin -to [get_pins $inst_name/*_in*] -startpoints_only -only_cells] {
    set clock_pin [get_pins -quiet [get_full_name $register]/CLK]
    if {[llength $clock_pin] == 1} {
      set total [expr {$total + [get_property $clock_pin arrival_max_rise]}]
      incr count
    }
  }
  expr {$count ? $total / $count : 0.0}
}

# The wire from a tap to its SRAM adds delay that the tap's own arrival does
# not show, so each round moves the target by the lead still missing.
set correction [dict create]
foreach iterm $sram_clock_pins {
  dict set correction [[$iterm getInst] getName] 0.0
}
for {set round 0} {$round < $sram_tap_rounds} {incr round} {
  foreach iterm $sram_clock_pins {
    set name [[$iterm getInst] getName]
    set target [expr {[driver_clock_arrival $name] - $sram_clock_lead - [dict get $correction $name]}]
    lassign [$iterm getAvgXY] ok x y
    set best ""
    foreach tap $tree_taps {
      lassign $tap net arrival has_xy tap_x tap_y
      set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
      set cost [expr {abs($arrival - $target) + $sram_tap_ps_per_um * $distance}]
      if {$best eq "" || $cost < $best_cost} {
        set best $net
        set best_cost $cost
      }
    }
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $best
  }
  estimate_parasitics -placement

  foreach iterm $sram_clock_pins {
    set name [[$iterm getInst] getName]
    set lead [expr {[driver_clock_arrival $name] - [get_property [get_pins $name/clk] arrival_max_rise]}]
    dict set correction $name [expr {[dict get $correction $name] + $sram_clock_lead - $lead}]
    puts [format "SRAM clock: round %d, %s leads its registers by %.1f ps" $round $name $lead]
  }
}

# TIMING REPAIR
set ::clock_tree_built 1
read_sdc $::env(CFAR_SDC)
repair_clock_nets
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
write_stage 3_cts
report_stage_timing 3_cts
report_clock_latency -clock clk > $report_dir/3_cts_latency.rpt
report_clock_skew >> $report_dir/3_cts_latency.rpt
