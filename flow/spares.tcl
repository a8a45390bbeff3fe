source [file join [file dirname [info script]] settings.tcl]
source $::env(CFAR_PNR_HOOKS)
set_thread_count $threads

# SPARE SETTINGS
# These stay here rather than in settings.tcl, which every released stage
# hashes, so that the spare base leaves releases 1.1 and 1.2 up to date.
set spare_rows {14.0 42.0 68.0 90.0 110.0}      ;# um, cluster rows from south to north
set spare_row_starts {10.0 23.0}                ;# um, first column of even and odd rows
set spare_pitch 26.0                            ;# um between clusters along a row
# Placed in this order: the largest cells nearest the grid point, and the
# tie cells among the gates that they tie.
set spare_mix {
  sdfh  SDFHx1_ASAP7_75t_L  2
  xnor2 XNOR2x1_ASAP7_75t_L 2
  ao22  AO22x1_ASAP7_75t_L  2
  tielo TIELOx1_ASAP7_75t_L 5
  nand2 NAND2x1_ASAP7_75t_L 3
  nor2  NOR2x1_ASAP7_75t_L  3
  inv   INVx1_ASAP7_75t_L   3
  tiehi TIEHIx1_ASAP7_75t_L 1
}
set spare_tie_fanout 8
set spare_notch_keepout 5.0                     ;# um from both notch edges
set spare_strap_clearance 0.1                   ;# um beside each M5 strap
set spare_search 12.0                           ;# um around the grid point

# DESIGN
read_libraries
read_db $::env(CFAR_SPARE_START)
set ::clock_tree_built 1
read_sdc $::env(CFAR_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The router follows the edits from here on, and routes only the new nets.
set keepout [add_notch_clearance]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -start_incremental
remove_fillers

set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
puts "SPARE: [dict size $start_cells] cells in release 1.2's layout without fill"

proc um {value} {
  expr {$value / double($::dbu)}
}

proc dbu {value} {
  expr {round($value * $::dbu)}
}

# FREE SITES
# Each row keeps the intervals that no cell, tap or macro holds once the fill is gone.
set rows {}
set row_index {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set row_index [$row getName] [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] \
    [$row getOrient] [$row getSpacing]]
  dict lappend rows [$box yMin] [$row getName]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set row_y0 [tcl::mathfunc::min {*}[dict keys $rows]]
set busy {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set first [expr {max(0, ([$box yMin] - $row_y0) / $row_height)}]
  set last [expr {([$box yMax] - 1 - $row_y0) / $row_height}]
  for {set index $first} {$index <= $last} {incr index} {
    set y [expr {$row_y0 + $index * $row_height}]
    if {![dict exists $rows $y]} {
      continue
    }
    foreach name [dict get $rows $y] {
      lassign [dict get $row_index $name] x0 x1
      if {[$box xMax] > $x0 && [$box xMin] < $x1} {
        dict lappend busy $name [list [$box xMin] [$box xMax]]
      }
    }
  }
}

set free {}
dict for {name entry} $row_index {
  lassign $entry x0 x1
  set at $x0
  set gaps {}
  set held [expr {[dict exists $busy $name] ? [dict get $busy $name] : {}}]
  foreach span [lsort -integer -index 0 $held] {
    lassign $span a b
    if {$a > $at} {
      lappend gaps [list $at $a]
    }
    set at [expr {max($at, $b)}]
  }
  if {$at < $x1} {
    lappend gaps [list $at $x1]
  }
  dict set free $name $gaps
}

# STRAPS
# Each M5 strap drops a via stack to the rails at every row, over the pins of
# any cell below it. The placer checked pin access for the released cells
# there; the spares are set by hand, so they keep clear of the straps.
set strap_zones {}
set strap_count 0
set clearance [dbu $spare_strap_clearance]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set layer [$sbox getTechLayer]
      if {$layer eq "NULL" || [$layer getName] ne "M5" || [$sbox getDY] <= [$sbox getDX]} {
        continue
      }
      set zone [list [expr {[$sbox xMin] - $clearance}] [expr {[$sbox xMax] + $clearance}]]
      foreach {row_y names} $rows {
        if {$row_y + $row_height <= [$sbox yMin] || $row_y >= [$sbox yMax]} {
          continue
        }
        foreach name $names {
          dict lappend strap_zones $name $zone
        }
      }
      incr strap_count
    }
  }
}
dict for {name zones} $strap_zones {
  dict set strap_zones $name [lsort -integer -index 0 -unique $zones]
}
puts "SPARE: $strap_count M5 strap pieces kept clear"

# GRID
# Cluster rows sit a quarter of a band from its edges (the hub's in its
# middle), and each row is half a pitch off its neighbours. A point outside the rows (over the column macros)
# is dropped.
proc row_at {x y} {
  foreach {row_y names} $::rows {
    if {$y < $row_y || $y >= $row_y + $::row_height} {
      continue
    }
    foreach name $names {
      lassign [dict get $::row_index $name] x0 x1
      if {$x >= $x0 && $x < $x1} {
        return $name
      }
    }
  }
  return ""
}

set points {}
set die_x [um [[$block getDieArea] xMax]]
for {set row 0} {$row < [llength $spare_rows]} {incr row} {
  set y [lindex $spare_rows $row]
  for {set x [lindex $spare_row_starts [expr {$row % 2}]]} {$x < $die_x} {set x [expr {$x + $spare_pitch}]} {
    if {[row_at [dbu $x] [dbu $y]] ne ""} {
      lappend points [list $x $y]
    }
  }
}
puts "SPARE: [llength $points] clusters"

# PLACEMENT
# Each spare takes the free site nearest its grid point, by the distance
# between the cell's centre and the point.
lassign $notch_corner notch_x notch_y
set notch_left [dbu [expr {$notch_x - $spare_notch_keepout}]]
set notch_bottom [dbu [expr {$notch_y - $spare_notch_keepout}]]

proc strap_under {x width zones} {
  foreach zone $zones {
    lassign $zone a b
    if {$x + $width > $a && $x < $b} {
      return [list $a $b]
    }
  }
  return ""
}

proc snap {x origin step direction} {
  set offset [expr {($x - $origin) / double($step)}]
  set sites [expr {$direction < 0 ? int(floor($offset)) : $direction > 0 ? int(ceil($offset)) : round($offset)}]
  expr {$origin + $sites * $step}
}

proc best_site {px py width} {
  set best ""
  set reach [dbu $::spare_search]
  foreach {row_y names} $::rows {
    set dy [expr {abs($row_y + $::row_height / 2 - $py)}]
    if {$dy > $reach || ($best ne "" && $dy >= [lindex $best 0])} {
      continue
    }
    if {$row_y + $::row_height > $::notch_bottom} {
      set left_limit $::notch_left
    } else {
      set left_limit ""
    }
    foreach name $names {
      lassign [dict get $::row_index $name] x0 x1 bottom top orient step
      set zones [expr {[dict exists $::strap_zones $name] ? [dict get $::strap_zones $name] : {}}]
      foreach gap [dict get $::free $name] {
        lassign $gap a b
        if {$b - $a < $width || $b < $px - $reach || $a > $px + $reach} {
          continue
        }
        set high [expr {$b - $width}]
        if {$left_limit ne ""} {
          set high [expr {min($high, $left_limit - $width)}]
        }
        if {$high < $a} {
          continue
        }
        set target [snap [expr {$px - $width / 2}] $x0 $step 0]
        set candidates [list [expr {min(max($target, $a), $high)}]]
        set zone [strap_under [lindex $candidates 0] $width $zones]
        if {$zone ne ""} {
          lassign $zone za zb
          set candidates [list [snap [expr {$za - $width}] $x0 $step -1] [snap $zb $x0 $step 1]]
        }
        foreach x $candidates {
          if {$x < $a || $x > $high || [strap_under $x $width $zones] ne ""} {
            continue
          }
          set far [expr {abs($x + $width / 2 - $px) + $dy}]
          if {$best eq "" || $far < [lindex $best 0]} {
            set best [list $far $name $x $row_y]
          }
        }
      }
    }
  }
  return $best
}

proc take_site {name x width} {
  set gaps {}
  foreach gap [dict get $::free $name] {
    lassign $gap a b
    if {$x >= $a && $x + $width <= $b} {
      if {$x > $a} {
        lappend gaps [list $a $x]
      }
      if {$x + $width < $b} {
        lappend gaps [list [expr {$x + $width}] $b]
      }
    } else {
      lappend gaps $gap
    }
  }
  dict set ::free $name $gaps
}

set spares {}
set cluster 0
foreach point $points {
  lassign $point x y
  set px [dbu $x]
  set py [dbu $y]
  set id [format c%02d $cluster]
  foreach {type master_name count} $spare_mix {
    set master [[ord::get_db] findMaster $master_name]
    set width [$master getWidth]
    for {set index 0} {$index < $count} {incr index} {
      set site [best_site $px $py $width]
      if {$site eq ""} {
        error "SPARE: no free site for $type $index of cluster $id near ($x, $y)"
      }
      lassign $site far row_name left row_y
      take_site $row_name $left $width
      set name spare_${id}_${type}_$index
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient [lindex [dict get $row_index $row_name] 4]
      $inst setLocation $left $row_y
      $inst setPlacementStatus FIRM
      lappend spares [list $name $type $id $x $y]
    }
  }
  incr cluster
}
global_connect
puts "SPARE: [llength $spares] spare cells placed"

# TIES
# Every input is tied low, to the nearest tie cell of its cluster that still
# has room. The TIEHI and every output stay open.
proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set tie_nets 0
set tie_loads {}
for {set index 0} {$index < $cluster} {incr index} {
  set id [format c%02d $index]
  set ties {}
  set pins {}
  foreach entry $spares {
    lassign $entry name type spare_id
    if {$spare_id ne $id} {
      continue
    }
    set inst [$block findInst $name]
    if {$type eq "tielo"} {
      lappend ties $inst
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend pins $iterm
      }
    }
  }
  if {[llength $pins] > [llength $ties] * $spare_tie_fanout} {
    error "SPARE: cluster $id has [llength $pins] inputs for [llength $ties] tie cells"
  }
  set nets {}
  foreach tie $ties {
    set net [odb::dbNet_create $block [string map {tielo low} [$tie getName]]]
    [$tie findITerm L] connect $net
    dict set nets [$tie getName] $net
    dict set tie_loads [$tie getName] 0
    incr tie_nets
  }
  foreach iterm $pins {
    lassign [inst_center [$iterm getInst]] x y
    set best ""
    foreach tie $ties {
      if {[dict get $tie_loads [$tie getName]] >= $spare_tie_fanout} {
        continue
      }
      lassign [inst_center $tie] tx ty
      set far [expr {abs($tx - $x) + abs($ty - $y)}]
      if {$best eq "" || $far < $best_far} {
        set best $tie
        set best_far $far
      }
    }
    $iterm connect [dict get $nets [$best getName]]
    dict incr tie_loads [$best getName]
  }
}
foreach entry $spares {
  [$block findInst [lindex $entry 0]] setDoNotTouch 1
}
puts "SPARE: $tie_nets tie nets, at most [tcl::mathfunc::max {*}[dict values $tie_loads]] loads each"

# LIST AND REACH
# The list gives each spare's centre. Released cells do not move, so the reach
# is measured against release 1.2's own DEF before anything is routed.
file mkdir $report_dir
set list_path $report_dir/spares.csv
set list_file [open $list_path w]
puts $list_file "name,type,cluster,x,y,master,orient,tie_loads"
foreach entry $spares {
  lassign $entry name type id
  set inst [$block findInst $name]
  lassign [inst_center $inst] x y
  set loads [expr {[dict exists $tie_loads $name] ? [dict get $tie_loads $name] : ""}]
  puts $list_file [format "%s,%s,%s,%.3f,%.3f,%s,%s,%s" $name $type $id [um $x] [um $y] \
    [[$inst getMaster] getName] [$inst getOrient] $loads]
}
close $list_file

check_placement -verbose
exec python3 [file join [file dirname [info script]] .. scripts spare_report.py] \
  [file rootname $::env(CFAR_SPARE_START)].def --spares $list_path --report $report_dir/spares.rpt >@ stdout 2>@ stderr

# ROUTING
# Only the tie nets are new. The detailed router keeps every other wire, but
# may move a neighbour's to make room.
global_route -end_incremental -congestion_report_file $report_dir/4_eco_congestion.rpt

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $report_dir/4_route_drc.rpt
check_routed_wires $report_dir/4_eco_drc.rpt

foreach obstruction $keepout {
  odb::dbObstruction_destroy $obstruction
}

# Every released cell keeps its place, orientation and master.
set moved {}
set removed 0
dict for {name entry} $start_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr removed
  } elseif {[list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]] ne $entry} {
    lappend moved $name
  }
}
set added [expr {[llength [$block getInsts]] - [dict size $start_cells] + $removed}]
puts "SPARE: $added cells added, $removed removed, [llength $moved] moved or changed"
if {$removed || [llength $moved]} {
  error "SPARE: released cells changed: [lrange $moved 0 9]"
}

set extraction [list -ext_model_file $platform_dir/rcx_patterns.rules]
extract_for_timing {*}$extraction
write_stage 4_eco
report_stage_timing 4_eco
