source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

# DESIGN
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_libraries
read_verilog $::env(CFAR_NETLIST)
link_design $top_module
read_sdc $::env(CFAR_SDC)
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

proc snap {value step} {
  expr {round(ceil($value / $step - 1e-6)) * $step}
}

# SCAN FLOPS
source [file join [file dirname [info script]] scan.tcl]
swap_scan_flops

proc macro_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]
}

# CORE SIZE
# The notch is cut from the core rectangle, so the L keeps
# (1 - notch width share x notch height share) of the core.
set netlist_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set netlist_area [expr {$netlist_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set l_share [expr {1.0 - $notch_width_share * $notch_height_share}]
set core_area [expr {$netlist_area / $core_utilization / $l_share}]
set core_width [expr {sqrt($core_area / $core_aspect)}]

# A small netlist at this utilization leaves the arm too narrow for the
# three line-buffer pairs. The arm then sets the width and the area sets the
# height, which keeps the utilization and makes the core wider than tall.
lassign [macro_size $line_buffer_master] line_width line_height
set arm_width [expr {3 * [snap [expr {$line_width + $line_buffer_channel}] $site_width] \
  + 2 * [snap [expr {$line_width + $macro_back_gap}] $site_width] + $line_width}]
set arm_core_width [expr {$arm_width / (1.0 - $notch_width_share)}]
if {$core_width < $arm_core_width} {
  set core_width $arm_core_width
}
set core_width [snap $core_width $site_width]
set core_height [snap [expr {$core_area / $core_width}] $row_height]

set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $core_margin}]
set die_y1 [expr {$core_y1 + $core_margin}]
initialize_floorplan -die_area "0 0 $die_x1 $die_y1" \
  -core_area "$core_x0 $core_y0 $core_x1 $core_y1" -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

# NOTCH
set notch_x [expr {$core_x0 + [snap [expr {(1.0 - $notch_width_share) * $core_width}] $site_width]}]
set notch_y [expr {$core_y0 + [snap [expr {(1.0 - $notch_height_share) * $core_height}] $row_height]}]
set l_area [expr {$core_width * $core_height - ($core_x1 - $notch_x) * ($core_y1 - $notch_y)}]
puts [format "Floorplan: netlist %.0f um2, core %.2f x %.2f um, notch from (%.2f, %.2f), L core %.0f um2, utilization %.1f%%" \
  $netlist_area $core_width $core_height $notch_x $notch_y $l_area [expr {100.0 * $netlist_area / $l_area}]]

set notch_box [lmap value [list $notch_x $notch_y $die_x1 $die_y1] {expr {round($value * $dbu)}}]
odb::dbBlockage_create $block {*}$notch_box
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer {*}$notch_box
  }
}

# The rail on the notch's lower edge would lie half inside the notch, out of
# reach of the straps, so the last row below the notch also stops at its west
# edge and the rail there runs only along the arm.
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  if {$row_y + [$site getHeight] >= [lindex $notch_box 1]} {
    set name [$row getName]
    set orient [$row getOrient]
    set sites [expr {int(round(($notch_x - $core_x0) / $site_width))}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $row_x $row_y $orient HORIZONTAL $sites [$site getWidth]
  }
}

# LINE BUFFER MACROS
# The pins are on the west edge, so the western macro of each pair is
# mirrored to face its partner across the channel. The line buffers are also
# flipped top to bottom: their clock pin sits at the top of the pin edge, and
# flipped it lies at the hub beside the registers that drive the macro.
proc find_macros {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  lsort -dictionary $found
}

set line_buffers [find_macros $line_buffer_master]
if {[llength $line_buffers] != 6 || $arm_width > $notch_x - $core_x0} {
  error "Floorplan: the north arm cannot hold [llength $line_buffers] line-buffer macros"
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

set line_y [expr {$core_y0 + floor(($core_y1 - $line_height - $core_y0) / $row_height) * $row_height}]
set line_y [place_on_grid [lindex $line_buffers 0] $core_x0 $line_y R180]
set x $core_x0
foreach {west east} $line_buffers {
  place_on_grid $west $x $line_y R180
  set x [expr {$core_x0 + [snap [expr {$x + $line_width + $line_buffer_channel - $core_x0}] $site_width]}]
  place_on_grid $east $x $line_y MX
  set x [expr {$core_x0 + [snap [expr {$x + $line_width + $macro_back_gap - $core_x0}] $site_width]}]
}

# COLUMN MACROS
set columns [find_macros $column_master]
lassign [macro_size $column_master] column_width column_height
set column_top [expr {$line_y - [snap $hub_height $row_height]}]
set column_rows [list [lrange $columns 0 3] [lrange $columns 4 7]]
set y [expr {$column_top - [snap $column_height $row_height]}]
foreach row_macros $column_rows {
  set y [place_on_grid [lindex $row_macros 0] $core_x0 $y MY]
  set x $core_x0
  foreach {west east} $row_macros {
    place_on_grid $west $x $y MY
    set x [expr {$core_x0 + [snap [expr {$x + $column_width + $column_channel - $core_x0}] $site_width]}]
    place_on_grid $east $x $y R0
    set x [expr {$core_x0 + [snap [expr {$x + $column_width + $macro_back_gap - $core_x0}] $site_width]}]
  }
  set y [expr {$y - [snap [expr {$column_height + $column_row_gap}] $row_height]}]
}

foreach name [concat $line_buffers $columns] {
  [$block findInst $name] setPlacementStatus FIRM
}

# ROWS AND TAPS
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_row_width

# POWER GRID
source [file join [file dirname [info script]] pdn.tcl]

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

set_io_pin_constraint -pin_names [lmap port [get_ports $west_pins] {get_full_name $port}] \
  -region left:[expr {$column_top}]-[expr {$line_y}]
set_io_pin_constraint -pin_names [lmap port [get_ports $south_pins] {get_full_name $port}] \
  -region bottom:[expr {$core_x0}]-[expr {$notch_x}]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -exclude top:* -exclude right:*

write_stage 1_floorplan
report_stage_timing 1_floorplan
