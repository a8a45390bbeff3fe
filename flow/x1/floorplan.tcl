source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] macros.tcl]
set_thread_count $threads

# DESIGN AND OUTLINE
source [file join [file dirname [info script]] outline.tcl]

# UTILIZATION
# Cells after the scan swap and macros, over the core. Above the limit the
# outline no longer leaves placement its room for taps, buffers and the tree.
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set core_area [expr {$core_width * $core_height}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "Floorplan: %d cells of %.0f um2 and macros of %.0f um2 in a core of %.3f x %.3f um (%.0f um2),\
  utilization %.1f%%" $cell_count $cell_area $macro_area $core_width $core_height $core_area [expr {100.0 * $utilization}]]
puts [format "Floorplan: a core at 62%% would be %.0f um2" [expr {($cell_area + $macro_area) / 0.62}]]
if {$utilization > $placed_utilization_max} {
  error [format "Floorplan: the netlist fills %.1f%% of the fixed core, over the %.0f%% that placement may reach" \
    [expr {100.0 * $utilization}] [expr {100.0 * $placed_utilization_max}]]
}

# LINE BUFFER MACROS
# Three facing pairs along the north edge from the west corner. The western
# macro of each pair is turned to face its partner across the channel, and
# both are flipped top to bottom, so the clock pin at the top of the pin edge
# lies at the hub beside the registers that drive the macro.
set line_buffers [find_macros $line_buffer_master]
lassign [macro_size $line_buffer_master] line_width line_height
set arm_width [expr {3 * [snap [expr {$line_width + $line_buffer_channel}] $site_width] \
  + 2 * [snap [expr {$line_width + $macro_back_gap}] $site_width] + $line_width}]
if {[llength $line_buffers] != 6 || $arm_width > $core_width} {
  error "Floorplan: the north edge cannot hold [llength $line_buffers] line-buffer macros"
}

set line_y [expr {$core_y0 + floor(($core_y1 - $line_height - $core_y0) / $row_height) * $row_height}]
set line_y [place_on_grid [lindex $line_buffers 0] $core_x0 $line_y R180]
place_pairs $line_buffers $line_y $line_width $line_buffer_channel R180 MX

# COLUMN MACROS
# One row of two facing pairs below the west end of the line buffer, with the
# hub between. Their clock pins stay at the top, next to the hub.
set columns [find_macros $column_master]
lassign [macro_size $column_master] column_width column_height
if {[llength $columns] != 4} {
  error "Floorplan: [llength $columns] column macros, the row holds four"
}
set column_top [expr {$line_y - [snap $hub_height $row_height]}]
set column_y [expr {$column_top - [snap $column_height $row_height]}]
set column_y [place_on_grid [lindex $columns 0] $core_x0 $column_y MY]
place_pairs $columns $column_y $column_width $column_channel MY R0

foreach name [concat $line_buffers $columns] {
  [$block findInst $name] setPlacementStatus FIRM
}

# The rows left above the line buffer would hold cells cut off from the logic
# below it, so they start east of the line buffer.
set arm_top [expr {round(($line_y + $line_height) * $dbu)}]
set arm_east [expr {round(($core_x0 + [snap [expr {$arm_width + $macro_halo}] $site_width]) * $dbu)}]
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  if {$row_y + [$site getHeight] > $arm_top} {
    set name [$row getName]
    set orient [$row getOrient]
    set sites [expr {([[$row getBBox] xMax] - $arm_east) / [$site getWidth]}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $arm_east $row_y $orient HORIZONTAL $sites [$site getWidth]
  }
}

puts [format "Floorplan: line buffer from y = %.3f um, column macros from y = %.3f to %.3f um, hub %.3f um high" \
  $line_y $column_y [expr {$column_y + $column_height}] [expr {$line_y - $column_y - $column_height}]]

# READ PATH REGION
# The rows east of the line buffer lie level with its read pins, where the
# release had the notch. Left free, the placer pulls the read multiplexer of
# the two eastern macros there and the final OR stage of every macro after
# it, so read data runs out to the northeast corner and back to the stream
# registers in the hub (-236 ps at placement on the first netlist). The
# multiplexer, the stream registers and their selects are therefore held to
# the hub below the line buffer, as the notch held them in the release.
proc is_register {inst} {
  regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]
}

set read_nets {}
foreach name $line_buffers {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[string match rd_out* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend read_nets [$iterm getNet]
    }
  }
}
set read_path {}
set visited [dict create]
while {[llength $read_nets]} {
  set next {}
  foreach net $read_nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$inst getMaster] isBlock] || [dict exists $visited [$inst getName]]} {
        continue
      }
      dict set visited [$inst getName] 1
      lappend read_path $inst
      if {[is_register $inst]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
  }
  set read_nets $next
}
foreach inst [$block getInsts] {
  if {[string match u_line_buffer.read_macro_q* [$inst getName]]} {
    lappend read_path $inst
  }
}

# The region is a band along the line buffer's lower edge, as deep as the
# members need at the placement density: the placer keeps every other cell
# out of a region, so a deeper one would starve the column update logic.
set read_area 0.0
foreach inst $read_path {
  set master [$inst getMaster]
  set read_area [expr {$read_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set band_width [expr {$arm_east / double($dbu) - $core_x0}]
set band_depth [snap [expr {$read_area / ($band_width * $place_density)}] $row_height]
set band_top [expr {round(($line_y - $macro_halo) * $dbu)}]
set band_bottom [expr {$band_top - round($band_depth * $dbu)}]
set region [odb::dbRegion_create $block read_path]
odb::dbBox_create $region [expr {round($core_x0 * $dbu)}] $band_bottom $arm_east $band_top
set group [odb::dbGroup_create $region read_path]
foreach inst $read_path {
  $group addInst $inst
}
set registers [llength [lmap inst $read_path {expr {[is_register $inst] ? 1 : [continue]}}]]
puts [format "Floorplan: read path of %d cells and %d registers (%.0f um2) in a band from x = %.3f to %.3f um,\
  y = %.3f to %.3f um" [expr {[llength $read_path] - $registers}] $registers $read_area $core_x0 \
  [expr {$arm_east / double($dbu)}] [expr {$band_bottom / double($dbu)}] [expr {$band_top / double($dbu)}]]

# ROWS AND TAPS
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_row_width

# POWER GRID
set keepout [add_notch_clearance]
source [file join [file dirname [info script]] pdn.tcl]
foreach obstruction $keepout {
  odb::dbObstruction_destroy $obstruction
}

# PINS
# Each group sits in port order around its centre: the input stream beside the
# hub, the output stream at the middle of the east edge, and the rest at the
# middle of the south edge.
set edge_layers [dict create west $pin_layer_horizontal east $pin_layer_horizontal south $pin_layer_vertical]
set hub_middle [expr {($column_y + $column_height + $line_y) / 2}]
set placed {}
foreach {edge patterns centre} $pin_groups {
  set ports {}
  foreach pattern $patterns {
    foreach name [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]] {
      if {$name ni $ports && $name ni $placed} {
        lappend ports $name
      }
    }
  }
  set layer [[ord::get_db_tech] findLayer [dict get $edge_layers $edge]]
  set grid [$block findTrackGrid $layer]
  if {$edge eq "south"} {
    set tracks [$grid getGridX]
    set middle [expr {$die_x1 / 2}]
  } else {
    set tracks [$grid getGridY]
    set middle [expr {$centre eq "hub" ? $hub_middle : $die_y1 / 2}]
  }
  set pitch [expr {[lindex $tracks $pin_pitch_tracks] - [lindex $tracks 0]}]
  set first [expr {round($middle * $dbu) - ([llength $ports] - 1) * $pitch / 2}]
  set index [lsearch -sorted -integer -bisect $tracks $first]
  set width [expr {[$layer getWidth] / double($dbu)}]
  foreach name $ports {
    set position [expr {[lindex $tracks $index] / double($dbu)}]
    switch $edge {
      west {
        place_pin -pin_name $name -layer [$layer getName] -pin_size [list $edge_pin_depth $width] \
          -location [list [expr {$edge_pin_depth / 2.0}] $position]
      }
      east {
        place_pin -pin_name $name -layer [$layer getName] -pin_size [list $edge_pin_depth $width] \
          -location [list [expr {$die_x1 - $edge_pin_depth / 2.0}] $position]
      }
      south {
        place_pin -pin_name $name -layer [$layer getName] -pin_size [list $width $edge_pin_depth] \
          -location [list $position [expr {$edge_pin_depth / 2.0}]]
      }
    }
    incr index $pin_pitch_tracks
  }
  lappend placed {*}$ports
  puts [format "Floorplan: %d pins on the %s edge, %.3f um apart, centred at %.3f um" \
    [llength $ports] $edge [expr {$pitch / double($dbu)}] $middle]
}
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "Floorplan: no edge for the ports $unplaced"
}

# SPARE CELLS
source [file join [file dirname [info script]] spare_cells.tcl]
place_spare_cells

write_stage 1_floorplan
report_stage_timing 1_floorplan
