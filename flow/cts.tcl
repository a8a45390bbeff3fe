source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] scan.tcl]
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
set dbu [$block getDbUnitsPerMicron]
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in [list $line_buffer_master $column_master]} {
    set iterm [$inst findITerm clk]
    lappend sram_clock_pins $iterm
    $iterm disconnect
  }
}

# CLOCK GATES
# A gate of the RTL drives one register group, and the gate cell sets how much of the
# group it can drive before the tree builder adds a buffer level below it.
foreach gate [get_cells -hierarchical -filter "is_clock_gate == true"] {
  replace_cell [get_full_name $gate] [get_lib_cells */$clock_gate_cell]
}

# CLOCK TREE
source $::env(CFAR_PNR_HOOKS)
build_clock_tree $clock_buffers $clock_root_buffer $clock_max_skew $clock_leaf_slew $clock_cluster_size \
  $clock_cluster_diameter
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TREE WALK
# Every buffer and gate of a tree, with its depth and the register clock pins below it.
proc walk_tree {clock} {
  set cells {}
  set queue [list [list [get_nets -of_objects [get_ports $clock]] "" 0]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net parent depth
    set queue [lrange $queue 1 end]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_property $pin instance]
      set name [get_full_name $cell]
      if {[get_property $cell is_buffer] || [get_property $cell is_clock_gate]} {
        lappend cells $name
        set ::tree_depth($name) $depth
        set ::tree_parent($name) $parent
        set ::tree_registers($name) {}
        set output [get_pins -of_objects $cell -filter "direction == output"]
        foreach next [get_nets -quiet -of_objects $output] {
          lappend queue [list $next $name [expr {$depth + 1}]]
        }
      } elseif {$parent ne "" && [get_property $cell is_sequential] && ![get_property $cell is_memory]} {
        lappend ::tree_registers($parent) $pin
      }
    }
  }
  foreach name [lreverse $cells] {
    if {$::tree_parent($name) ne ""} {
      lappend ::tree_registers($::tree_parent($name)) {*}$::tree_registers($name)
    }
  }
  return $cells
}

proc center {iterm} {
  lassign [$iterm getAvgXY] ok x y
  list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  expr {$total / [llength $pins]}
}

proc arrival_range {pins} {
  set early 1e9
  set late -1e9
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    set early [expr {min($early, $arrival)}]
    set late [expr {max($late, $arrival)}]
  }
  list $early $late
}

proc worst_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# GATES WITHOUT LEAVES
# The tree builder cuts a gate's register group that is wider than a leaf into
# leaves below the gate, one level deeper than the groups that fit a leaf. On
# the clocks that a level lists in direct_gate_clocks, a gate whose group fits
# one cluster loses those leaves and drives its registers itself.
if {![info exists direct_gate_clocks]} {
  set direct_gate_clocks {}
}
foreach clock $direct_gate_clocks {
  set gates {}
  foreach name [walk_tree $clock] {
    if {[get_property [get_cells $name] is_clock_gate]} {
      lappend gates $name
    }
  }
  set removed 0
  set direct 0
  foreach name $gates {
    set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    set gate_net [get_nets -of_objects $output]
    set leaves {}
    foreach pin [get_pins -of_objects $gate_net -filter "direction == input"] {
      set leaf [get_property $pin instance]
      if {![get_property $leaf is_buffer]} {
        set leaves {}
        break
      }
      set leaf_output [get_pins -of_objects $leaf -filter "direction == output"]
      set leaf_loads [get_pins -of_objects [get_nets -of_objects $leaf_output] -filter "direction == input"]
      if {[llength $leaf_loads] != [llength $tree_registers([get_full_name $leaf])]} {
        set leaves {}
        break
      }
      lappend leaves [sta::sta_to_db_inst $leaf]
    }
    if {![llength $leaves] || [llength $tree_registers($name)] > $clock_cluster_size} {
      continue
    }
    set gate_net [sta::sta_to_db_net $gate_net]
    foreach leaf $leaves {
      set leaf_net [[$leaf findITerm Y] getNet]
      foreach iterm [$leaf_net getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
          $iterm connect $gate_net
        }
      }
      odb::dbInst_destroy $leaf
      odb::dbNet_destroy $leaf_net
      incr removed
    }
    incr direct
  }
  puts "Clock $clock: $direct gates drive their registers without leaves, $removed leaf buffers removed"
}

# GATE PLACES
# A gate that drives its registers itself stays where placement put it, often at one end
# of its group, and the far registers of a table word on hclk came up to 7 ps after the
# near ones. Such a gate moves to the middle of its registers.
foreach clock {clk hclk} {
  foreach name [walk_tree $clock] {
    set cell [get_cells $name]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
    if {![get_property $cell is_clock_gate] || [llength $loads] != [llength $tree_registers($name)]} {
      continue
    }
    set xs {}
    set ys {}
    foreach pin $loads {
      lassign [center [sta::sta_to_db_pin $pin]] x y
      lappend xs $x
      lappend ys $y
    }
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    [sta::sta_to_db_inst $cell] setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  }
}
detailed_placement
estimate_parasitics -placement

# TREE SIZES
# The tree builder keeps each tree within its skew limit only. On hclk its 25 um leaves cut
# 50 of the 64 table words (16 registers over about 40 um) into leaves of two to six
# registers below the gate, and the mean arrival came 11 ps after release 1.0's. So every
# buffer and gate below the root, from the top down, takes the size that centres the
# arrivals of its registers on the target, with their clock slew inside the leaf limit.
# A tree that comes early (clk, with nearly all of the clock power) aims at its own mean and
# lets no cell grow past the builder's size, so the sizes only slow its early branches and
# the delay buffers below add the rest. The root keeps its size, because its input is part
# of the clock pin's load at the top. A second pass settles what later input loads moved.
proc size_tree {cells target grow} {
  foreach name $cells {
    if {$::tree_depth($name) == 0 || ![llength $::tree_registers($name)]} {
      continue
    }
    set cell [get_cells $name]
    set sizes [expr {[get_property $cell is_clock_gate] ? $::clock_gate_sizes : $::clock_sizes}]
    set current [lsearch $sizes [get_property $cell ref_name]]
    if {$current < 0} {
      continue
    }
    if {!$grow} {
      set sizes [lrange $sizes 0 $current]
    }
    set best ""
    foreach size $sizes {
      replace_cell $name [get_lib_cells */$size]
      lassign [arrival_range $::tree_registers($name)] early late
      set miss [expr {max(abs($early - $target), abs($late - $target))}]
      set slew [worst_slew $::tree_registers($name)]
      if {$slew > $::clock_leaf_slew} {
        set miss [expr {$miss + 1000.0 + $slew}]
      }
      if {$best eq "" || $miss < $best_miss} {
        set best $size
        set best_miss $miss
      }
    }
    replace_cell $name [get_lib_cells */$best]
  }
  estimate_parasitics -placement
}

foreach clock {clk hclk} {
  set cells [walk_tree $clock]
  set registers [all_registers -clock $clock -clock_pins]
  set mean [mean_arrival $registers]
  set target [dict get $clock_insertion $clock]
  for {set pass 0} {$pass < $clock_sizing_passes} {incr pass} {
    size_tree $cells [expr {min($target, $mean)}] [expr {$target < $mean}]
  }
  puts [format "Clock %s: registers at %.1f to %.1f ps after sizing, mean %.1f ps" $clock \
    {*}[arrival_range $registers] [mean_arrival $registers]]
}

# SRAM CLOCK BRANCHES
# Each SRAM gets two buffers of its own: one at a tap of the register tree
# and one beside the macro's clock pin. The tree nets see one small input pin
# and keep their arrivals, and the long wire between the two ends at a buffer
# input, so the 25 fF clock pin of the macro sees a short wire and a sharp
# edge. The tap is chosen so that the SRAM leads the registers that drive its
# inputs.
proc arrival {pin {type ""}} {
  if {$type eq ""} {
    set type $::sram_lead_arrival
  }
  get_property [get_pins $pin] arrival_${type}_rise
}

proc mean_driver_arrival {sram {type ""}} {
  if {$type eq ""} {
    set type $::sram_lead_arrival
  }
  set total 0.0
  set count 0
  foreach register [get_fanin -to [get_pins $sram/*_in*] -startpoints_only -only_cells] {
    set clock_pin [get_pins -quiet [get_full_name $register]/CLK]
    if {[llength $clock_pin] == 1} {
      set total [expr {$total + [get_property $clock_pin arrival_${type}_rise]}]
      incr count
    }
  }
  expr {$count ? $total / $count : 0.0}
}

# The end buffer goes into the channel outside the halo, straight out from
# the pin edge. The clock pin sits at a corner, and the edge across that
# corner faces the next macro row, where the buffer would be legalized far
# away.
proc beside_pin {iterm} {
  lassign [center $iterm] x y
  set box [[$iterm getInst] getBBox]
  set offset [expr {$::macro_halo + $::sram_end_buffer_offset}]
  set west [expr {[$box xMin] / double($::dbu)}]
  set east [expr {[$box xMax] / double($::dbu)}]
  if {$x - $west < $east - $x} {
    return [list [expr {$west - $offset}] $y]
  }
  list [expr {$east + $offset}] $y
}

# Taps are the nets of the clk tree down to the last buffer before the
# registers. Nets behind clock gates are left out, because their clock stops.
# A branch's buffer input slows its tap net after the tree is sized, most of all
# on a net with few loads: four branches on a net with a single load made its
# 150 registers the latest of the tree by 4.9 ps, and two on a net of 15 to 22 fF
# delayed its registers by up to 2.7 ps. So a net takes at most two branches,
# and none if it carries less than the smallest load or if its registers come
# within the margin of the latest register of the tree.
walk_tree clk
set clock_latest [lindex [arrival_range [all_registers -clock clk -clock_pins]] 1]
set clock_net [[$block findBTerm clk] getNet]
set taps {}
set nets [list $clock_net]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set tap_arrival 0.0
    set driver [lindex [$net getITerms] 0]
  } else {
    set tap_arrival [arrival [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  }
  if {[$net getFirstOutput] eq "NULL"} {
    set tap_latest $clock_latest
  } else {
    set tap_latest [lindex [arrival_range $tree_registers([[$driver getInst] getName])] 1]
  }
  if {[get_property [get_nets [$net getName]] capacitance] >= $sram_tap_load
      && $tap_latest <= $clock_latest - $sram_tap_margin} {
    lappend taps [list $net $tap_arrival {*}[center $driver]]
    set tap_branches([$net getName]) 0
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
}
puts "SRAM clock: [llength $taps] taps on the register tree"

proc nearest_tap {x y} {
  set best ""
  foreach tap $::taps {
    lassign $tap net tap_arrival tap_x tap_y
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$::tap_branches([$net getName]) >= $::sram_branches_per_tap} {
      continue
    }
    if {$best eq "" || $distance < $best_distance} {
      set best $tap
      set best_distance $distance
    }
  }
  return $best
}

set index 0
set branches {}
foreach iterm $sram_clock_pins {
  set sram [[$iterm getInst] getName]
  lassign [nearest_tap {*}[center $iterm]] net tap_arrival tap_x tap_y
  $iterm connect $net
  incr tap_branches([$net getName])
  set end_buffer [insert_buffer -buffer_cell $sram_clock_end_buffer -load_pins [get_pins $sram/clk] \
    -buffer_name sram_clock_end_buffer_$index -net_name sram_clock_end_$index -location [beside_pin $iterm]]
  set buffer [insert_buffer -buffer_cell $sram_clock_buffer \
    -load_pins [get_pins [get_full_name $end_buffer]/A] \
    -buffer_name sram_clock_buffer_$index -net_name sram_clock_$index -location [list $tap_x $tap_y]]
  lappend branches [list $sram [sta::sta_to_db_inst $buffer] [sta::sta_to_db_inst $end_buffer]]
  incr index
}
detailed_placement
estimate_parasitics -placement

# The branch delay is measured at the tap in use and scaled by the distance
# from the other taps to the end buffer. A branch moves only while its lead is off by more than the
# tolerance, and only to taps within reach, because long branch wires load
# the tree and stretch more than the tree does between corners.
proc move_branch {sram buffer end_buffer} {
  set input [$buffer findITerm A]
  lassign [center [$end_buffer findITerm A]] x y
  lassign [center $input] buffer_x buffer_y
  set driver_arrival [mean_driver_arrival $sram]
  set sram_arrival [arrival $sram/clk]
  if {abs($driver_arrival - $sram_arrival - $::sram_clock_lead) <= $::sram_lead_tolerance} {
    return
  }
  set delay [expr {$sram_arrival - [arrival [$buffer getName]/A]}]
  set delay [expr {$delay - $::sram_branch_ps_per_um * (abs($buffer_x - $x) + abs($buffer_y - $y))}]
  set target [expr {$driver_arrival - $::sram_clock_lead - $delay}]
  set best ""
  foreach tap $::taps {
    lassign $tap net tap_arrival tap_x tap_y
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$distance > $::sram_branch_reach} {
      continue
    }
    if {$net ne [$input getNet] && $::tap_branches([$net getName]) >= $::sram_branches_per_tap} {
      continue
    }
    set cost [expr {abs($tap_arrival + $::sram_branch_ps_per_um * $distance - $target)}]
    if {$best eq "" || $cost < $best_cost} {
      set best $tap
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    return
  }
  lassign $best net tap_arrival tap_x tap_y
  incr ::tap_branches([[$input getNet] getName]) -1
  incr ::tap_branches([$net getName])
  $input disconnect
  $input connect $net
  $buffer setLocation [expr {round($tap_x * $::dbu)}] [expr {round($tap_y * $::dbu)}]
}

for {set round 0} {$round < $sram_tap_rounds} {incr round} {
  foreach branch $branches {
    move_branch {*}$branch
  }
  estimate_parasitics -placement
  foreach branch $branches {
    lassign $branch sram buffer end_buffer
    puts [format "SRAM clock: round %d, %s leads its registers by %.1f ps" $round $sram \
      [expr {[mean_driver_arrival $sram] - [arrival $sram/clk]}]]
  }
}

# The end buffer takes the smallest size whose edge at the macro meets the
# clock slew limit. The tap buffer size then trims what the taps leave.
foreach branch $branches {
  lassign $branch sram buffer end_buffer
  foreach size $sram_end_buffer_sizes {
    replace_cell [$end_buffer getName] [get_lib_cells */$size]
    if {[get_property [get_pins $sram/clk] slew_max] <= $sram_clock_slew_max} {
      break
    }
  }
}
estimate_parasitics -placement

foreach branch $branches {
  lassign $branch sram buffer end_buffer
  set best ""
  foreach size $sram_clock_sizes {
    replace_cell [$buffer getName] [get_lib_cells */$size]
    set miss [expr {abs([mean_driver_arrival $sram] - [arrival $sram/clk] - $sram_clock_lead)}]
    set slew [get_property [get_pins $sram/clk] slew_max]
    if {$slew > $sram_clock_slew_max} {
      set miss [expr {$miss + 1000.0 + $slew}]
    }
    if {$best eq "" || $miss < $best_miss} {
      set best $size
      set best_miss $miss
    }
  }
  replace_cell [$buffer getName] [get_lib_cells */$best]
}
estimate_parasitics -placement

foreach branch $branches {
  lassign $branch sram buffer end_buffer
  set_dont_touch [$buffer getName]
  set_dont_touch [$end_buffer getName]
  set_dont_touch [get_nets -of_objects [get_pins $sram/clk]]
  set_dont_touch [get_nets -of_objects [get_pins [$end_buffer getName]/A]]
}

# INSERTION DELAY
# The hand-off views carry the insertion delay in their port arcs, and the top level is
# balanced to it. A tree with fewer levels arrives earlier, so delay buffers bring the
# mean arrival back. Each one takes the size that leaves the smallest miss, and none is
# added unless it makes the miss smaller. They go in beside the root, so the clock pin
# keeps the load of its wire to the root, which the top's driver was timed with.
proc mean_register_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![get_property [get_property $pin instance] is_memory]} {
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  expr {$total / $count}
}

foreach {clock target} $clock_insertion {
  set port_net [[$block findBTerm $clock] getNet]
  set miss [expr {$target - [mean_register_arrival $clock]}]
  while {$miss > 0} {
    set root [lindex [$port_net getITerms] 0]
    set buffer [insert_buffer -net [get_nets [$port_net getName]] -buffer_cell [lindex $clock_sizes 0] \
      -buffer_name ${clock}_delay -net_name ${clock}_delay -location [center $root]]
    estimate_parasitics -placement
    set best ""
    foreach size $clock_sizes {
      replace_cell [get_full_name $buffer] [get_lib_cells */$size]
      set next_miss [expr {$target - [mean_register_arrival $clock]}]
      if {$best eq "" || abs($next_miss) < abs($best_miss)} {
        set best $size
        set best_miss $next_miss
      }
    }
    if {abs($best_miss) >= abs($miss)} {
      remove_buffers [list [get_full_name $buffer]]
      estimate_parasitics -placement
      break
    }
    replace_cell [get_full_name $buffer] [get_lib_cells */$best]
    estimate_parasitics -placement
    set miss [expr {$target - [mean_register_arrival $clock]}]
    puts [format "Clock %s: %s beside the root" $clock $best]
  }
  puts [format "Clock %s: mean register arrival %.1f ps, %.1f ps from the target" $clock \
    [mean_register_arrival $clock] [expr {-$miss}]]
}
detailed_placement
estimate_parasitics -placement

# SCAN RE-ORDER
restitch_scan_chains
estimate_parasitics -placement
repair_design
estimate_parasitics -placement

# TIMING REPAIR
set ::clock_tree_built 1
read_sdc $::env(CFAR_SDC)
repair_clock_nets
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
set cells_before_hold [llength [$block getInsts]]
# A level that sets clock_hold_missed_only buffers only the ends under the margin, as the route and repair
# stages do. The released clock stage keeps the form that also pads ends which meet it.
if {[info exists clock_hold_missed_only] && $clock_hold_missed_only} {
  repair_hold_missed $hold_margin
} else {
  repair_timing -hold -hold_margin $hold_margin
}
puts "Hold repair: [expr {[llength [$block getInsts]] - $cells_before_hold}] buffers inserted"
detailed_placement
check_placement -verbose

estimate_parasitics -placement
write_stage 3_cts
report_stage_timing 3_cts
report_clock_latency -clock clk > $report_dir/3_cts_latency.rpt
report_clock_skew >> $report_dir/3_cts_latency.rpt

# CLOCK REPORT
# Leads are taken from the late arrivals (SS) and the early ones (FF).
set report [open $report_dir/3_cts_clock.rpt w]
puts $report [format "%-48s %9s %9s %9s %9s %9s" sram lead_ss_ps lead_ff_ps hold_ps slew_ss_ps branch_um]
foreach branch $branches {
  lassign $branch sram buffer end_buffer
  set lead_late [expr {[mean_driver_arrival $sram max] - [arrival $sram/clk max]}]
  set lead_early [expr {[mean_driver_arrival $sram min] - [arrival $sram/clk min]}]
  set hold [tcl::mathfunc::min {*}[lmap pin [get_pins $sram/*_in*] {get_property $pin slack_min}]]
  set slew [get_property [get_pins $sram/clk] slew_max]
  lassign [center [$buffer findITerm Y]] buffer_x buffer_y
  lassign [center [$end_buffer findITerm A]] end_x end_y
  set length [expr {abs($buffer_x - $end_x) + abs($buffer_y - $end_y)}]
  puts $report [format "%-48s %9.1f %9.1f %9.1f %9.1f %9.1f" $sram $lead_late $lead_early $hold $slew $length]
}

set register_pins [all_registers -clock clk -clock_pins]
set total 0.0
foreach pin $register_pins {
  set total [expr {$total + [get_property $pin arrival_max_rise]}]
}
set mean [expr {$total / [llength $register_pins]}]
set port_registers [concat \
  [get_fanout -from [get_ports {s_axis_* m_axis_tready}] -endpoints_only -only_cells] \
  [get_fanin -to [get_ports {m_axis_* s_axis_tready}] -startpoints_only -only_cells]]
set worst 0.0
set worst_name ""
foreach register $port_registers {
  set pin [get_pins -quiet [get_full_name $register]/CLK]
  if {[llength $pin] != 1} {
    continue
  }
  set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
  if {abs($offset) > abs($worst)} {
    set worst $offset
    set worst_name [get_full_name $register]
  }
}
puts $report [format "\nmean clk arrival at %d registers %.1f ps" [llength $register_pins] $mean]
puts $report [format "%d port registers, farthest from the mean by %.1f ps (%s)" \
  [llength $port_registers] $worst $worst_name]

set slowest 0.0
foreach pin $register_pins {
  set slowest [expr {max($slowest, [get_property $pin slew_max])}]
}
puts $report [format "largest clock slew at a register %.1f ps" $slowest]
close $report
