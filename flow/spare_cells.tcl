proc um {value} {
  expr {$value / double($::dbu)}
}

proc dbu {value} {
  expr {round($value * $::dbu)}
}

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# FREE SITES
# Each row keeps the intervals that no placed cell, tap or macro holds. Rows
# stand on one grid from the lowest, so each cell looks up only the rows that
# it spans, which keeps the search short on a routed layout.
proc find_free_sites {} {
  set block [ord::get_db_block]
  set ::site_rows {}
  set ::site_row_index {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict set ::site_row_index [$row getName] [list [$box xMin] [$box xMax] [$row getOrient] [$row getSpacing]]
    dict lappend ::site_rows [$box yMin] [$row getName]
  }
  set ::site_row_height [[[lindex [$block getRows] 0] getSite] getHeight]

  set row_y0 [tcl::mathfunc::min {*}[dict keys $::site_rows]]
  set busy {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set first [expr {max(0, ([$box yMin] - $row_y0) / $::site_row_height)}]
    set last [expr {([$box yMax] - 1 - $row_y0) / $::site_row_height}]
    for {set index $first} {$index <= $last} {incr index} {
      set y [expr {$row_y0 + $index * $::site_row_height}]
      if {![dict exists $::site_rows $y]} {
        continue
      }
      foreach name [dict get $::site_rows $y] {
        lassign [dict get $::site_row_index $name] x0 x1
        if {[$box xMax] > $x0 && [$box xMin] < $x1} {
          dict lappend busy $name [list [$box xMin] [$box xMax]]
        }
      }
    }
  }

  set ::free_gaps {}
  dict for {name entry} $::site_row_index {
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
    dict set ::free_gaps $name $gaps
  }
}

# STRAPS
# Each M5 strap drops a via stack to the rails at every row, over the pins of
# any cell below it. The placer checks pin access for its own cells there, but
# the spares are set by script, so they keep clear of the straps.
proc find_strap_zones {} {
  set block [ord::get_db_block]
  set ::strap_zones {}
  set count 0
  set clearance [dbu $::spare_strap_clearance]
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
        foreach {row_y names} $::site_rows {
          if {$row_y + $::site_row_height <= [$sbox yMin] || $row_y >= [$sbox yMax]} {
            continue
          }
          foreach name $names {
            dict lappend ::strap_zones $name $zone
          }
        }
        incr count
      }
    }
  }
  dict for {name zones} $::strap_zones {
    dict set ::strap_zones $name [lsort -integer -index 0 -unique $zones]
  }
  return $count
}

proc row_at {x y} {
  foreach {row_y names} $::site_rows {
    if {$y < $row_y || $y >= $row_y + $::site_row_height} {
      continue
    }
    foreach name $names {
      lassign [dict get $::site_row_index $name] x0 x1
      if {$x >= $x0 && $x < $x1} {
        return $name
      }
    }
  }
  return ""
}

proc strap_under {x width zones} {
  foreach zone $zones {
    lassign $zone a b
    if {$x + $width > $a && $x < $b} {
      return [list $a $b]
    }
  }
  return ""
}

proc snap_site {x origin step direction} {
  set offset [expr {($x - $origin) / double($step)}]
  set sites [expr {$direction < 0 ? int(floor($offset)) : $direction > 0 ? int(ceil($offset)) : round($offset)}]
  expr {$origin + $sites * $step}
}

# The free site nearest a grid point, by the distance from the cell's centre.
proc best_site {px py width} {
  set best ""
  set reach [dbu $::spare_search]
  foreach {row_y names} $::site_rows {
    set dy [expr {abs($row_y + $::site_row_height / 2 - $py)}]
    if {$dy > $reach || ($best ne "" && $dy >= [lindex $best 0])} {
      continue
    }
    set left_limit ""
    if {[llength $::spare_notch] && $row_y + $::site_row_height > [lindex $::spare_notch 1]} {
      set left_limit [lindex $::spare_notch 0]
    }
    foreach name $names {
      lassign [dict get $::site_row_index $name] x0 x1 orient step
      set zones [expr {[dict exists $::strap_zones $name] ? [dict get $::strap_zones $name] : {}}]
      foreach gap [dict get $::free_gaps $name] {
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
        set target [snap_site [expr {$px - $width / 2}] $x0 $step 0]
        set candidates [list [expr {min(max($target, $a), $high)}]]
        set zone [strap_under [lindex $candidates 0] $width $zones]
        if {$zone ne ""} {
          lassign $zone za zb
          set candidates [list [snap_site [expr {$za - $width}] $x0 $step -1] [snap_site $zb $x0 $step 1]]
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
  foreach gap [dict get $::free_gaps $name] {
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
  dict set ::free_gaps $name $gaps
}

# GRID
# A grid point with no row under it (over a macro or in a channel) moves to
# the nearest row within half a row pitch, which puts the clusters of the hub
# along the macro edges, and is dropped where there is none.
proc row_near {x y} {
  set step [um $::site_row_height]
  for {set offset 0.0} {$offset <= $::spare_row_pitch / 2} {set offset [expr {$offset + $step}]} {
    foreach candidate [list [expr {$y - $offset}] [expr {$y + $offset}]] {
      if {[row_at [dbu $x] [dbu $candidate]] ne ""} {
        return $candidate
      }
    }
  }
  return ""
}

proc spare_grid {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  lassign $::spare_first first_x first_y
  set points {}
  set row 0
  for {set y [expr {[um [$core yMin]] + $first_y}]} {$y < [um [$core yMax]]} {set y [expr {$y + $::spare_row_pitch}]} {
    set x [expr {[um [$core xMin]] + $first_x + ($row % 2) * $::spare_pitch / 2}]
    for {} {$x < [um [$core xMax]]} {set x [expr {$x + $::spare_pitch}]} {
      set row_y [row_near $x $y]
      if {$row_y ne ""} {
        lappend points [list $x $row_y]
      }
    }
    incr row
  }
  return $points
}

# PLACEMENT
# Each cluster puts its largest cells nearest the point, and the tie cells
# among the gates that they tie. In the L outline a row that reaches into the
# keep-out under the notch, or lies beside the notch, takes spares only west
# of the keep-out.
proc place_spares {points} {
  set block [ord::get_db_block]
  set ::spare_notch {}
  if {[info exists ::spare_notch_keepout]} {
    lassign $::notch_corner notch_x notch_y
    set ::spare_notch [list [dbu [expr {$notch_x - $::spare_notch_keepout}]] \
      [dbu [expr {$notch_y - $::spare_notch_keepout}]]]
  }

  set spares {}
  set cluster 0
  foreach point $points {
    lassign $point x y
    set px [dbu $x]
    set py [dbu $y]
    set id [format c%02d $cluster]
    foreach {type master_name count} $::spare_mix {
      set master [[ord::get_db] findMaster $master_name]
      set width [$master getWidth]
      for {set index 0} {$index < $count} {incr index} {
        set site [best_site $px $py $width]
        if {$site eq ""} {
          error "SPARE: no free site for $type $index of cluster $id near ($x, $y)"
        }
        lassign $site far row_name left row_y
        take_site $row_name $left $width
        set inst [odb::dbInst_create $block $master spare_${id}_${type}_$index]
        $inst setOrient [lindex [dict get $::site_row_index $row_name] 2]
        $inst setLocation $left $row_y
        $inst setPlacementStatus FIRM
        lappend spares [list $inst $type $id]
      }
    }
    incr cluster
  }
  global_connect
  return $spares
}

# TIES
# Every input is tied low, to the nearest TIELO of its cluster with room.
# With tie_high set, the TIEHI holds one input of the first NAND2 high, which
# makes that gate an inverter for a later change and gives the TIEHI a load
# from the start: a change that connects an unloaded tie cell counts as adding
# a cell. Every output stays open. Returns the loads of each tie cell.
proc tie_spares {spares tie_high} {
  set block [ord::get_db_block]
  set clusters {}
  foreach entry $spares {
    if {[lindex $entry 2] ni $clusters} {
      lappend clusters [lindex $entry 2]
    }
  }

  set tie_loads {}
  foreach id $clusters {
    set ties {}
    set pins {}
    set high ""
    set inverter_gate ""
    foreach entry $spares {
      lassign $entry inst type spare_id
      if {$spare_id ne $id} {
        continue
      }
      if {$type eq "tielo"} {
        lappend ties $inst
        continue
      }
      if {$tie_high && $type eq "tiehi"} {
        set high $inst
        continue
      }
      if {$type eq "nand2" && $inverter_gate eq ""} {
        set inverter_gate $inst
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend pins $iterm
        }
      }
    }
    if {$tie_high} {
      set high_net [odb::dbNet_create $block spare_${id}_high]
      [$high findITerm H] connect $high_net
      set high_pin [$inverter_gate findITerm A]
      $high_pin connect $high_net
      set pins [lsearch -all -inline -not -exact $pins $high_pin]
      dict set tie_loads [$high getName] 1
    }

    if {[llength $pins] > [llength $ties] * $::spare_tie_fanout} {
      error "SPARE: cluster $id has [llength $pins] inputs for [llength $ties] tie cells"
    }
    set nets {}
    foreach tie $ties {
      set net [odb::dbNet_create $block [string map {tielo low} [$tie getName]]]
      [$tie findITerm L] connect $net
      dict set nets [$tie getName] $net
      dict set tie_loads [$tie getName] 0
    }
    foreach iterm $pins {
      lassign [inst_center [$iterm getInst]] x y
      set best ""
      foreach tie $ties {
        if {[dict get $tie_loads [$tie getName]] >= $::spare_tie_fanout} {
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
    [lindex $entry 0] setDoNotTouch 1
  }
  return $tie_loads
}

# FLOORPLAN SPARES
# A level that lays its spares out with the floorplan fixes them on the
# staggered grid before the placer runs, and holds their tie nets against
# repair in the later stages.
proc place_spare_cells {} {
  set block [ord::get_db_block]
  find_free_sites
  find_strap_zones
  set points [spare_grid]
  set spares [place_spares $points]
  set tie_loads [tie_spares $spares 1]
  foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
  puts "SPARE: [llength $spares] spare cells in [llength $points] clusters, [dict size $tie_loads] tie nets,\
    at most [tcl::mathfunc::max {*}[dict values $tie_loads]] loads each"
}
