proc macro_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]
}

proc find_macros {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  lsort -dictionary $found
}

# place_macro shifts a macro to put its pins on tracks. Rows repeat that
# alignment every eight rows, so the macro goes down row by row until it
# lands on both grids.
proc place_on_grid {name x y orient} {
  for {set step 0} {$step < 8} {incr step} {
    set row_y [expr {$y - $step * $::row_height}]
    [$::block findInst $name] setPlacementStatus PLACED
    place_macro -macro_name $name -location "$x $row_y" -orientation $orient
    set placed_y [expr {[lindex [[$::block findInst $name] getLocation] 1] / double($::dbu)}]
    if {abs($placed_y - $row_y) < 0.0005} {
      return $row_y
    }
  }
  error "Floorplan: $name finds no row whose pins fall on tracks"
}

# A row of facing pairs from the west core edge at y. The pin edges of a pair
# face each other across channel, and the next pair stands back to back with
# it, macro_back_gap apart.
proc place_pairs {names y width channel west_orient east_orient} {
  set x $::core_x0
  foreach {west east} $names {
    place_on_grid $west $x $y $west_orient
    set x [expr {$::core_x0 + [snap [expr {$x + $width + $channel - $::core_x0}] $::site_width]}]
    place_on_grid $east $x $y $east_orient
    set x [expr {$::core_x0 + [snap [expr {$x + $width + $::macro_back_gap - $::core_x0}] $::site_width]}]
  }
}
