source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] macros.tcl]
set_thread_count $threads

# DESIGN AND OUTLINE
source [file join [file dirname [info script]] outline.tcl]

# NOTCH CORNER
lassign $notch_corner notch_x notch_y
if {round(($notch_x - $core_x0) * $dbu) % [$site getWidth] || round(($notch_y - $core_y0) * $dbu) % [$site getHeight]} {
  error "Floorplan: the notch corner ($notch_x, $notch_y) is off the site and row grid"
}

# UTILIZATION
# The L keeps the core less the notch. The netlist counts the scan flops and
# the macros, and must leave placement its room for buffers, taps and the tree.
set netlist_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set netlist_area [expr {$netlist_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set l_area [expr {$core_width * $core_height - ($core_x1 - $notch_x) * ($core_y1 - $notch_y)}]
set utilization [expr {$netlist_area / $l_area}]
puts [format "Floorplan: netlist %.0f um2, core %.3f x %.3f um, notch from (%.3f, %.3f), L core %.0f um2, utilization %.1f%%" \
  $netlist_area $core_width $core_height $notch_x $notch_y $l_area [expr {100.0 * $utilization}]]
if {$utilization > $placed_utilization_max} {
  error [format "Floorplan: the netlist fills %.1f%% of the fixed L, over the %.0f%% that placement may reach" \
    [expr {100.0 * $utilization}] [expr {100.0 * $placed_utilization_max}]]
}

# NOTCH
set notch_box [lmap value [list $notch_x $notch_y $die_x1 $die_y1] {expr {round($value * $dbu)}}]
odb::dbBlockage_create $block {*}$notch_box
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer {*}$notch_box
  }
}

# The rows that reach the notch stop short of its west edge, and so do their
# M1 and M2 rails. The last row below the notch is one of them, because its
# upper rail lies on the notch's south edge. A rail end also needs its
# end-of-line keep-out clear of the M2 clearance obstruction that routing
# puts in place, so the rows stop twice the M2 clearance short, in whole
# sites.
set row_gap [snap [expr {2 * [dict get $notch_clearance M2]}] $site_width]
set row_x1 [expr {round(($notch_x - $row_gap) * $dbu)}]
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  if {$row_y + [$site getHeight] >= [lindex $notch_box 1]} {
    set name [$row getName]
    set orient [$row getOrient]
    set sites [expr {($row_x1 - $row_x) / [$site getWidth]}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $row_x $row_y $orient HORIZONTAL $sites [$site getWidth]
  }
}

# LINE BUFFER MACROS
# The pins are on the west edge, so the western macro of each pair is
# mirrored to face its partner across the channel. The line buffers are also
# flipped top to bottom: their clock pin sits at the top of the pin edge, and
# flipped it lies at the hub beside the registers that drive the macro.
set line_buffers [find_macros $line_buffer_master]
lassign [macro_size $line_buffer_master] line_width line_height
set arm_width [expr {3 * [snap [expr {$line_width + $line_buffer_channel}] $site_width] \
  + 2 * [snap [expr {$line_width + $macro_back_gap}] $site_width] + $line_width}]
if {[llength $line_buffers] != 6 || $arm_width > $notch_x - $core_x0} {
  error "Floorplan: the north arm cannot hold [llength $line_buffers] line-buffer macros"
}

set line_y [expr {$core_y0 + floor(($core_y1 - $line_height - $core_y0) / $row_height) * $row_height}]
set line_y [place_on_grid [lindex $line_buffers 0] $core_x0 $line_y R180]
place_pairs $line_buffers $line_y $line_width $line_buffer_channel R180 MX

# COLUMN MACROS
set columns [find_macros $column_master]
lassign [macro_size $column_master] column_width column_height
set column_top [expr {$line_y - [snap $hub_height $row_height]}]
set column_rows [list [lrange $columns 0 3] [lrange $columns 4 7]]
set y [expr {$column_top - [snap $column_height $row_height]}]
foreach row_macros $column_rows {
  set y [place_on_grid [lindex $row_macros 0] $core_x0 $y MY]
  place_pairs $row_macros $y $column_width $column_channel MY R0
  set y [expr {$y - [snap [expr {$column_height + $column_row_gap}] $row_height]}]
}

foreach name [concat $line_buffers $columns] {
  [$block findInst $name] setPlacementStatus FIRM
}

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
# The output pins stand on the inner edge, which no edge rule of the pin
# placer covers. Each goes on an M5 track clear of the straps, including
# those that end just below it, and stops short of the notch, whose routing
# blockage would otherwise touch it.
set pin_layer [[ord::get_db_tech] findLayer $pin_layer_vertical]
set pin_top [expr {round(($notch_y - $inner_pin_clearance) * $dbu)}]
set pin_bottom [expr {$pin_top - round($inner_pin_length * $dbu)}]
set clearance [expr {round($inner_pin_pitch * $dbu)}]
set strap_spans {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $pin_layer && [$box yMin] <= $pin_top && [$box yMax] >= $pin_bottom - $clearance} {
        lappend strap_spans [list [$box xMin] [$box xMax]]
      }
    }
  }
}

set inner_ports [lsort -dictionary [lmap port [get_ports $inner_pins] {get_full_name $port}]]
set next_x [expr {round(($notch_x + $inner_pin_offset) * $dbu)}]
foreach track_x [[$block findTrackGrid $pin_layer] getGridX] {
  if {![llength $inner_ports]} {
    break
  }
  if {$track_x < $next_x} {
    continue
  }
  set blocked 0
  foreach span $strap_spans {
    lassign $span x0 x1
    if {$track_x > $x0 - $clearance && $track_x < $x1 + $clearance} {
      set blocked 1
    }
  }
  if {$blocked} {
    continue
  }
  set port [lindex $inner_ports 0]
  set inner_ports [lrange $inner_ports 1 end]
  place_pin -pin_name $port -layer $pin_layer_vertical -pin_size [list 0.024 $inner_pin_length] \
    -location [list [expr {$track_x / double($dbu)}] [expr {($pin_top + $pin_bottom) / 2.0 / $dbu}]]
  set next_x [expr {$track_x + $clearance}]
}

# EDGE PINS
# The pin placer set the west and south pins once, at RTL freeze, and they
# are read back from the list since, because the SoC floorplan is built on
# them. The placer starts from a trial placement of the cells, so a new run
# would move them with any change of the netlist or the rows.
set edge_layers [dict create west $pin_layer_horizontal south $pin_layer_vertical]
set edge_ports [dict create \
  west [lsort [lmap port [get_ports $west_pins] {get_full_name $port}]] \
  south [lsort [lmap port [get_ports $south_pins] {get_full_name $port}]]]
set listed [dict create west {} south {}]
set source [open [file join [file dirname [info script]] edge_pins.csv]]
set lines [lrange [lsearch -all -inline -not -regexp [split [string trim [read $source]] \n] {^#}] 1 end]
close $source
foreach line $lines {
  lassign [split $line ,] port edge position
  if {![dict exists $edge_ports $edge] || [lsearch -exact [dict get $edge_ports $edge] $port] < 0} {
    error "Floorplan: the pin list puts $port on the $edge edge, which is not its own"
  }
  dict lappend listed $edge $port
  set layer [dict get $edge_layers $edge]
  set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($dbu)}]
  if {$edge eq "west"} {
    place_pin -pin_name $port -layer $layer -pin_size [list $edge_pin_depth $width] \
      -location [list [expr {$edge_pin_depth / 2.0}] $position]
  } else {
    place_pin -pin_name $port -layer $layer -pin_size [list $width $edge_pin_depth] \
      -location [list $position [expr {$edge_pin_depth / 2.0}]]
  }
}
dict for {edge ports} $edge_ports {
  if {[lsort [dict get $listed $edge]] ne $ports} {
    error "Floorplan: the pin list does not hold every $edge port exactly once"
  }
}

# SPARE CELLS
# Only a level whose settings set floorplan_spares lays its spares out with the
# first layout. The released layouts take theirs in a later base-layer change.
if {[info exists floorplan_spares] && $floorplan_spares} {
  source [file join [file dirname [info script]] spare_cells.tcl]
  place_spare_cells
}

write_stage 1_floorplan
report_stage_timing 1_floorplan
