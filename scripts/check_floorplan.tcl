set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/settings.tcl
if {[info exists ::env(CFAR_LEVEL_SETTINGS)]} {
  source $::env(CFAR_LEVEL_SETTINGS)
}
source $flow_dir/check_settings.tcl
if {[info exists ::env(CFAR_CHECK_SETTINGS)]} {
  source $::env(CFAR_CHECK_SETTINGS)
}
source [file join [file dirname [info script]] scan_chains.tcl]
if {$outline ni {L rectangle}} {
  error "outline $outline is neither L nor rectangle"
}

set database [expr {[info exists ::env(CFAR_CHECK_DB)] ? $::env(CFAR_CHECK_DB) : "$build_dir/2_place.odb"}]
read_libraries
read_db $database
read_sdc $::env(CFAR_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc judge {ok message} {
  if {$ok} {
    puts "PASS $message"
  } else {
    puts "FAIL $message"
    incr ::failures
  }
}

proc finish {} {
  if {$::failures} {
    puts "Floorplan check: $::failures failed"
    exit 1
  }
  puts "Floorplan check: all passed"
  exit 0
}

proc um {value} {
  expr {$value / double($::dbu)}
}

proc on_figure {value figure} {
  expr {abs($value - round($figure * $::dbu)) <= 1}
}

proc examples {names} {
  expr {[llength $names] ? ": [lrange $names 0 2]" : ""}
}

proc overlaps {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
set notch ""
if {$outline eq "L"} {
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax] && ![$blockage isSoft]} {
      set notch $box
    }
  }
  judge [expr {$notch ne ""}] "notch has a hard placement blockage at the northeast corner"
  if {$notch eq ""} {
    finish
  }
  set notch_x [$notch xMin]
  set notch_y [$notch yMin]
}

lassign $die_size die_width die_height
judge [expr {[on_figure [$die xMin] 0] && [on_figure [$die yMin] 0]
             && [on_figure [$die xMax] $die_width] && [on_figure [$die yMax] $die_height]}] \
  [format "die %.3f x %.3f um, fixed at %.3f x %.3f" [um [$die dx]] [um [$die dy]] $die_width $die_height]
judge [expr {[on_figure [$core xMin] $core_margin] && [on_figure [$core yMin] $core_margin]
             && [on_figure [$core xMax] [expr {$die_width - $core_margin}]]
             && [on_figure [$core yMax] [expr {$die_height - $core_margin}]]}] \
  [format "core from (%.3f, %.3f) to (%.3f, %.3f), fixed %.2f um inside the die" \
    [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]] $core_margin]

if {$notch ne ""} {
  lassign $notch_corner fixed_notch_x fixed_notch_y
  judge [expr {[on_figure $notch_x $fixed_notch_x] && [on_figure $notch_y $fixed_notch_y]}] \
    [format "notch from (%.3f, %.3f), fixed at (%.3f, %.3f)" [um $notch_x] [um $notch_y] $fixed_notch_x $fixed_notch_y]

  set width_share [expr {double([$die xMax] - $notch_x) / [$die dx]}]
  set height_share [expr {double([$die yMax] - $notch_y) / [$die dy]}]
  judge [expr {abs($width_share - $notch_width_share) < 0.02 && abs($height_share - $notch_height_share) < 0.02}] \
    [format "notch is %.1f%% of the width and %.1f%% of the height" [expr {100 * $width_share}] \
      [expr {100 * $height_share}]]

  set blocked_layers {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] == $notch_x && [$box yMin] == $notch_y && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
      lappend blocked_layers [[$box getTechLayer] getName]
    }
  }
  set routing_layers {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      lappend routing_layers [$layer getName]
    }
  }
  set blocked_layers [lsort -unique $blocked_layers]
  judge [expr {[llength $blocked_layers] == [llength $routing_layers]}] \
    "notch blocks routing on [llength $blocked_layers] of [llength $routing_layers] layers"
} else {
  # The rectangle may hold blockages of its own floorplan, but none at the northeast corner, where the
  # release's notch was a hard blockage and an obstruction on every layer.
  set corner_blockages 0
  set other_blockages 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
      incr corner_blockages
    } else {
      incr other_blockages
    }
  }
  set corner_obstructions 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
      incr corner_obstructions
    }
  }
  judge [expr {$corner_blockages == 0 && $corner_obstructions == 0}] \
    "rectangle without a notch ($corner_blockages placement blockages and $corner_obstructions routing obstructions at\
    the northeast corner, $other_blockages placement blockages elsewhere)"
}

# UTILIZATION
# Core less the notch
set usable_area [expr {[um [$core dx]] * [um [$core dy]]}]
if {$notch ne ""} {
  set usable_area [expr {$usable_area - [um [expr {[$core xMax] - $notch_x}]] * [um [expr {[$core yMax] - $notch_y}]]}]
}

# The start counts the synthesized netlist with its flops swapped for their scan twins and the macros, as the
# outline was sized. Placement adds taps, spares, buffers and the tree, up to the limit of the flow settings.
if {[info exists start_utilization]} {
  set swap [dict create {*}$scan_flop_swap]
  set master_area [dict create]
  proc master_area {name} {
    if {![dict exists $::master_area $name]} {
      set master [[ord::get_db] findMaster $name]
      if {$master eq "NULL"} {
        return -1
      }
      dict set ::master_area $name [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    }
    dict get $::master_area $name
  }

  set netlist_file $build_dir/synth.v
  set netlist_area 0.0
  set netlist_cells 0
  set unknown_masters {}
  if {[file exists $netlist_file]} {
    set source [open $netlist_file]
    while {[gets $source line] >= 0} {
      if {![regexp {^\s+(\w+_ASAP7_75t_\w+|fakeram\w*)\s+\S+\s*\($} $line -> name]} {
        continue
      }
      if {[regexp {^(\w+?)(_ASAP7_75t_\w+)$} $name -> base suffix] && [dict exists $swap $base]} {
        set name [dict get $swap $base]$suffix
      }
      set area [master_area $name]
      if {$area < 0} {
        lappend unknown_masters $name
        continue
      }
      set netlist_area [expr {$netlist_area + $area}]
      incr netlist_cells
    }
    close $source
  }
  set start [expr {$netlist_area / $usable_area}]
  judge [expr {$netlist_cells > 0 && [llength $unknown_masters] == 0 && $start <= $start_utilization + $start_rounding}] \
    [format "start utilization %.1f%% (%d instances of the synthesized netlist after the scan swap, %.0f of %.0f um2,\
      sized at %.0f%%, %d unknown masters)" [expr {100 * $start}] $netlist_cells $netlist_area $usable_area \
      [expr {100 * $start_utilization}] [llength [lsort -unique $unknown_masters]]]
}

# Cells and macros without taps, fill and decaps
set placed_area 0.0
set in_notch {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {$notch ne "" && [$box xMax] > $notch_x && [$box yMax] > $notch_y} {
    lappend in_notch [$inst getName]
  }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set placed [expr {$placed_area / $usable_area}]
set figures [format "%.1f%% (%.0f of %.0f um2, at most %.0f%%)" [expr {100 * $placed}] $placed_area $usable_area \
  [expr {100 * $placed_utilization_max}]]
if {$notch ne ""} {
  judge [expr {$placed <= $placed_utilization_max}] "utilization over the L is $figures"
  judge [expr {[llength $in_notch] == 0}] "[llength $in_notch] instances in the notch[examples $in_notch]"
} else {
  judge [expr {$placed <= $placed_utilization_max}] "placed utilization $figures"
}

# KEEP-OUTS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set halo [expr {round($macro_halo * $dbu)}]
set keep_outs {}
foreach macro $macros {
  set box [$macro getBBox]
  lappend keep_outs [list $box [odb::new_Rect [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]]
}
set over_macro {}
set in_halo {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach keep_out $keep_outs {
    lassign $keep_out macro_box halo_box
    if {[overlaps $box $macro_box]} {
      lappend over_macro [$inst getName]
    } elseif {[overlaps $box $halo_box]} {
      lappend in_halo [$inst getName]
    }
  }
}
judge [expr {[llength $over_macro] == 0}] "[llength $over_macro] cells over a macro[examples $over_macro]"
judge [expr {[llength $in_halo] == 0}] "[llength $in_halo] cells inside the $macro_halo um macro halo[examples $in_halo]"

set outside 0
set crossing 0
foreach macro $macros {
  set box [$macro getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    incr outside
  }
  foreach other $macros {
    if {$other ne $macro && [overlaps $box [$other getBBox]]} {
      incr crossing
    }
  }
}
judge [expr {$outside == 0 && $crossing == 0}] \
  "[llength $macros] macros inside the core ($outside outside, [expr {$crossing / 2}] overlapping pairs)"

# Rows under the tap cell's reach get no taps, so none may be left beside a macro.
set short_rows 0
set rows_in_notch 0
set row_taps [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box dx]] < $min_row_width} {
    incr short_rows
  }
  if {$notch ne "" && [$box xMax] > $notch_x && [$box yMax] > $notch_y} {
    incr rows_in_notch
  }
  dict lappend row_taps [$box yMin] [list [$box xMin] [$box xMax] 0]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tap_master} {
    continue
  }
  lassign [$inst getLocation] x y
  if {![dict exists $row_taps $y]} {
    continue
  }
  set spans {}
  foreach span [dict get $row_taps $y] {
    lassign $span x0 x1 taps
    if {$x >= $x0 && $x < $x1} {
      incr taps
    }
    lappend spans [list $x0 $x1 $taps]
  }
  dict set row_taps $y $spans
}
set untapped 0
set row_count 0
dict for {y spans} $row_taps {
  foreach span $spans {
    incr row_count
    if {[lindex $span 2] == 0} {
      incr untapped
    }
  }
}
judge [expr {$short_rows == 0}] "$short_rows rows shorter than $min_row_width um"
judge [expr {$untapped == 0}] "$untapped of $row_count rows without a $tap_master"
if {$notch ne ""} {
  judge [expr {$rows_in_notch == 0}] "$rows_in_notch rows reach into the notch"
}

# MACROS
# In the L the line buffer fills the north arm and the column macros the corner below it, each pair facing across
# its channel. In the rectangle a pair faces across its channel with its pin edges, and each macro's clock pin end
# points at the hub: the line buffer's down, the column macros' up.
proc macros_of {master_name} {
  set found {}
  foreach inst $::macros {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list $inst [[$inst getBBox] xMin]]
    }
  }
  lmap entry [lsort -integer -index 1 $found] {lindex $entry 0}
}

proc pin_sides {inst} {
  set box [$inst getBBox]
  set pin [[$inst findITerm clk] getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2.0}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2.0}]
  list [expr {$pin_x > ([$box xMin] + [$box xMax]) / 2.0 ? "east" : "west"}] \
    [expr {$pin_y > ([$box yMin] + [$box yMax]) / 2.0 ? "north" : "south"}]
}

set site_width [[lindex [$block getRows] 0] getSpacing]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set line_buffer_bottom ""
foreach {master expected channel} [list $line_buffer_master $line_buffer_count $line_buffer_channel \
                                     $column_master $column_count $column_channel] {
  set insts [macros_of $master]
  set turned 0
  set off_grid 0
  foreach inst $insts {
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 MX MY R180}} {
      incr turned
    }
    if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
      incr off_grid
    }
  }

  if {$notch ne ""} {
    set region [expr {$master eq $line_buffer_master ? "arm" : "hub"}]
    set unpaired 0
    set misplaced 0
    foreach inst $insts {
      set box [$inst getBBox]
      if {$region eq "arm" && ([$box yMax] < $notch_y || [$box xMax] > $notch_x)} {
        incr misplaced
      }
      if {$region eq "hub" && ([$box yMax] > $notch_y || [$box xMax] > $notch_x)} {
        incr misplaced
      }
      if {[$inst getOrient] in {MY R180}} {
        set partner 0
        foreach other $insts {
          set other_box [$other getBBox]
          set gap [um [expr {[$other_box xMin] - [$box xMax]}]]
          if {[$other getOrient] in {R0 MX} && [$other_box yMin] == [$box yMin] && abs($gap - $channel) < 0.1} {
            set partner 1
          }
        }
        if {!$partner} {
          incr unpaired
        }
      }
    }
    judge [expr {[llength $insts] == $expected && $turned == 0 && $unpaired == 0}] \
      "[llength $insts] of $expected $master macros upright, each pair facing a $channel um channel ($turned turned,\
      $unpaired unpaired)"
    judge [expr {$off_grid == 0 && $misplaced == 0}] \
      "$master macros on the row grid in the $region ($off_grid off the grid, $misplaced outside)"
    continue
  }

  set clock_end [expr {$master eq $line_buffer_master ? "south" : "north"}]
  set unpaired 0
  set away 0
  foreach inst $insts {
    if {[lindex [pin_sides $inst] 1] ne $clock_end} {
      incr away
    }
  }
  foreach {west east} $insts {
    if {$east eq ""} {
      incr unpaired
      continue
    }
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    set gap [um [expr {[$east_box xMin] - [$west_box xMax]}]]
    if {[lindex [pin_sides $west] 0] ne "east" || [lindex [pin_sides $east] 0] ne "west"
        || [$west_box yMin] != [$east_box yMin] || abs($gap - $channel) >= 0.1} {
      incr unpaired 2
    }
  }
  judge [expr {[llength $insts] == $expected && $turned == 0 && $unpaired == 0 && $away == 0}] \
    "[llength $insts] of $expected $master macros upright in pairs facing a $channel um channel, clock pins at the $clock_end\
    end ($turned turned, $unpaired unpaired, $away with the clock pin away from the hub)"
  judge [expr {$off_grid == 0}] "$master macros on the row grid ($off_grid off the grid)"

  if {[llength $insts] == 0} {
    continue
  }
  set first [[lindex $insts 0] getBBox]
  set bottom [tcl::mathfunc::min {*}[lmap inst $insts {[$inst getBBox] yMin}]]
  set top [tcl::mathfunc::max {*}[lmap inst $insts {[$inst getBBox] yMax}]]
  if {$master eq $line_buffer_master} {
    set line_buffer_bottom $bottom
    judge [expr {[$first xMin] == [$core xMin] && [$core yMax] - $top < 8 * $row_height}] \
      [format "line buffer along the north edge from the west corner (from x = %.3f, top %.3f um below the core edge)" \
        [um [$first xMin]] [um [expr {[$core yMax] - $top}]]]
  } elseif {$line_buffer_bottom ne ""} {
    set hub [um [expr {$line_buffer_bottom - $top}]]
    judge [expr {[$first xMin] == [$core xMin] && $hub >= $hub_height - 0.001}] \
      [format "column macros at the west edge below the line buffer (from x = %.3f, hub %.3f um high, at least %.1f)" \
        [um [$first xMin]] $hub $hub_height]
  }
}

# PINS
# West and south pins stand on the die edge. The output pins stand on the inner edge just below the notch of the
# L, and on the east edge of the rectangle. Pins on an east or west edge use the horizontal pin layer, the others
# the vertical one.
set output_edge [expr {$notch ne "" ? "inner" : "east"}]
set edge_layers [dict create west $pin_layer_horizontal east $pin_layer_horizontal south $pin_layer_vertical \
  inner $pin_layer_vertical]
set edgeless {}
set unplaced {}
set wrong {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set edge ""
  foreach {side patterns} [list west $west_pins south $south_pins $output_edge $inner_pins] {
    if {$edge eq "" && [matches_any $name $patterns]} {
      set edge $side
    }
  }
  if {$edge eq ""} {
    lappend edgeless $name
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    lappend unplaced $name
    continue
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      switch $edge {
        west {
          set on_edge [expr {[$box xMin] == [$die xMin]}]
        }
        east {
          set on_edge [expr {[$box xMax] == [$die xMax]}]
        }
        south {
          set on_edge [expr {[$box yMin] == [$die yMin] && ($notch eq "" || [$box xMax] <= $notch_x)}]
        }
        inner {
          set on_edge [expr {[$box yMax] <= $notch_y && $notch_y - [$box yMax] <= $dbu && [$box xMin] >= $notch_x
                             && [um [expr {[$box xMax] - $notch_x}]] <= $inner_pin_reach}]
        }
      }
      if {!$on_edge || [[$box getTechLayer] getName] ne [dict get $edge_layers $edge]} {
        lappend wrong $name
      }
    }
  }
}
set wrong [lsort -unique $wrong]
judge [expr {[llength $edgeless] == 0 && [llength $unplaced] == 0}] \
  "every signal port has an edge and a pin ([llength $edgeless] without an edge, [llength $unplaced] unplaced[examples \
  [concat $edgeless $unplaced]])"
if {$notch ne ""} {
  set sides "$west_pins west on $pin_layer_horizontal, $inner_pins under the notch within $inner_pin_reach um of the\
    inner corner and the rest south on $pin_layer_vertical"
} else {
  set sides "$west_pins west and $inner_pins east on $pin_layer_horizontal, the rest south on $pin_layer_vertical"
}
judge [expr {[llength $wrong] == 0}] "ports on their edges, $sides ([llength $wrong] misplaced[examples $wrong])"

# ROUTING LAYERS
set top_signal [lindex [split $signal_layers -] 1]
set top_clock [lindex [split $clock_layers -] 1]
judge [expr {$top_signal eq $signal_top_layer && $top_clock eq $signal_top_layer}] \
  "settings route signals to $top_signal and clocks to $top_clock"

set high_layers {M8 M9 V7 V8}
set high_nets {}
set signal_specials {}
set supply_wiring [dict create]
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} {
        continue
      }
      if {$supply} {
        dict set supply_wiring [$net getName] [$layer getName] 1
      } else {
        lappend signal_specials [$net getName]
      }
    }
  }
  set wire [$net getWire]
  if {$supply || $wire eq "NULL"} {
    continue
  }
  $shapes begin $wire
  while {[$shapes next $shape]} {
    set layer [$shape getTechLayer]
    if {$layer ne "NULL" && [$layer getName] in $high_layers} {
      lappend high_nets [$net getName]
      break
    }
  }
}
judge [expr {[llength $high_nets] == 0}] "[llength $high_nets] signal nets wired above $signal_top_layer[examples $high_nets]"
set signal_specials [lsort -unique $signal_specials]
judge [expr {[llength $signal_specials] == 0}] "[llength $signal_specials] signal nets with special wiring[examples $signal_specials]"
set bare_supplies {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach layer $supply_layers {
    if {![dict exists $supply_wiring [$net getName] $layer]} {
      lappend bare_supplies "[$net getName] $layer"
    }
  }
}
judge [expr {[dict size $supply_wiring] > 0 && [llength $bare_supplies] == 0}] \
  "[dict size $supply_wiring] supply nets with straps on [join $supply_layers { and }] ([llength $bare_supplies] missing[examples $bare_supplies])"
set pin_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pin_layers [[$box getTechLayer] getName]
      }
    }
  }
}
judge [expr {[llength $pin_layers] > 0 && [lsort -unique $pin_layers] eq $supply_pin_layer}] \
  "supply pins on [lsort -unique $pin_layers]"

# NOTCH CLEARANCE
# The clustering block may put metal of any width against the notch of the L or the east edge of the rectangle,
# so every wire, via, pin and macro keeps its layer's notch clearance from there. A via counts with each of its
# boxes on that box's own layer, and a macro's outline on every layer of its pins and obstructions. The notch
# reaches the die's northeast corner, so only the upper right corner of a shape can come near it. The output pins
# are excused: in the L they stand just below the notch, and in the rectangle their boxes on the horizontal pin
# layer must reach the edge.
set east_edge [$die xMax]
set edge_name [expr {$notch ne "" ? "the notch" : "the east edge"}]
set nearest [dict create]
set too_close [dict create]
set unknown_layers {}
set measured [dict create shapes 0 special 0 wire 0 pin 0 macro 0 inside 0]

# The router reaches a rectangle's output pin along it, so its wire and via ends lie on the pin. Such a box counts
# as part of the pin where all of it that lies within the clearance is inside that net's own pin.
set pin_boxes [dict create]
proc inside_pin {layer net x0 y0 x1 y1} {
  if {$layer ne $::pin_layer_horizontal || ![dict exists $::pin_boxes $net]} {
    return 0
  }
  set band [expr {$::east_edge - round([dict get $::notch_clearance $layer] * $::dbu)}]
  foreach pin [dict get $::pin_boxes $net] {
    lassign $pin pin_x0 pin_y0 pin_x1 pin_y1
    if {max($x0, $band) >= $pin_x0 && $x1 <= $pin_x1 && $y0 >= $pin_y0 && $y1 <= $pin_y1} {
      return 1
    }
  }
  return 0
}

proc measure {layer owner x0 y0 x1 y1} {
  dict incr ::measured shapes
  if {![dict exists $::notch_clearance $layer]} {
    lappend ::unknown_layers $layer
    return
  }
  if {$::notch ne ""} {
    set distance [expr {hypot(max($::notch_x - $x1, 0), max($::notch_y - $y1, 0)) / $::dbu}]
  } elseif {[inside_pin $layer $owner $x0 $y0 $x1 $y1]} {
    dict incr ::measured inside
    return
  } else {
    set distance [expr {($::east_edge - $x1) / double($::dbu)}]
  }
  if {![dict exists $::nearest $layer] || $distance < [lindex [dict get $::nearest $layer] 0]} {
    dict set ::nearest $layer [list $distance $owner]
  }
  if {$distance < [dict get $::notch_clearance $layer] - 0.5 / $::dbu} {
    dict lappend ::too_close $layer $owner
  }
}

# Special wire box or wire shape, a via box by box
set via_boxes [dict create]
proc measure_item {item owner block_via} {
  if {![$item isVia]} {
    measure [[$item getTechLayer] getName] $owner [$item xMin] [$item yMin] [$item xMax] [$item yMax]
    return
  }
  set via [$item getTechVia]
  if {$via eq "NULL"} {
    set via [$item $block_via]
  }
  if {![dict exists $::via_boxes $via]} {
    set origin [$via getBBox]
    dict set ::via_boxes $via [lmap box [$via getBoxes] {
      list [[$box getTechLayer] getName] [expr {[$box xMin] - [$origin xMin]}] [expr {[$box yMin] - [$origin yMin]}] \
        [expr {[$box xMax] - [$origin xMin]}] [expr {[$box yMax] - [$origin yMin]}]
    }]
  }
  set x [$item xMin]
  set y [$item yMin]
  foreach box [dict get $::via_boxes $via] {
    lassign $box layer x0 y0 x1 y1
    measure $layer $owner [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
  }
}

proc measure_pin {bterm} {
  set name [$bterm getName]
  set output [matches_any $name $::inner_pins]
  if {$output && $::notch ne ""} {
    return
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$output && $layer eq $::pin_layer_horizontal} {
        if {[$bterm getNet] ne "NULL"} {
          dict lappend ::pin_boxes [[$bterm getNet] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        continue
      }
      dict incr ::measured pin
      measure $layer "pin $name" [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
}

# The rectangle's output pins are taken before the wiring that ends inside them.
if {$notch eq ""} {
  foreach bterm [$block getBTerms] {
    measure_pin $bterm
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      dict incr measured special
      measure_item $box $name getBlockVia
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $shapes begin $wire
    while {[$shapes next $shape]} {
      dict incr measured wire
      measure_item $shape $name getVia
    }
  }
  if {$notch ne ""} {
    foreach bterm [$net getBTerms] {
      measure_pin $bterm
    }
  }
}

foreach macro $macros {
  set master [$macro getMaster]
  set layers {}
  foreach box [$master getObstructions] {
    lappend layers [[$box getTechLayer] getName]
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  set box [$macro getBBox]
  foreach layer [lsort -unique $layers] {
    dict incr measured macro
    measure $layer "macro [$macro getName]" [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

set unknown_layers [lsort -unique $unknown_layers]
if {$notch ne ""} {
  judge [expr {[dict get $measured special] > 0 && [llength $unknown_layers] == 0}] \
    "[dict get $measured shapes] shapes measured against the notch, from [dict get $measured special] special wire and\
    via boxes and the wires, pins and macros ([llength $unknown_layers] on layers without a clearance[examples \
    $unknown_layers])"
} else {
  judge [expr {[dict get $measured special] > 0 && [dict size $pin_boxes] > 0 && [llength $unknown_layers] == 0}] \
    [format "%d special wire and via boxes, %d wire shapes, %d pin boxes and %d macro layers measured against the\
      east edge, %d wire and via boxes inside the %d output pins (%d layers without a clearance%s)" \
      [dict get $measured special] [dict get $measured wire] [dict get $measured pin] [dict get $measured macro] \
      [dict get $measured inside] [dict size $pin_boxes] [llength $unknown_layers] [examples $unknown_layers]]
}
foreach {layer clearance} $notch_clearance {
  if {![dict exists $nearest $layer]} {
    judge 1 [format "%s has no shapes, clearance %.3f" $layer $clearance]
    continue
  }
  lassign [dict get $nearest $layer] distance owner
  set closer [expr {[dict exists $too_close $layer] ? [llength [dict get $too_close $layer]] : 0}]
  judge [expr {$closer == 0}] [format "%s keeps %.3f um from %s, clearance %.3f (nearest %s, %d shapes closer)" \
    $layer $distance $edge_name $clearance $owner $closer]
}

# SCAN CHAINS
# Each chain is walked from its scan output back to a scan input. Chains below scan_core_chains hold core flops
# alone and the last chain holds the fabric flops. Where the fabric chain takes core flops, it takes them at its
# head and never after a fabric flop, every chain is balanced, and each chain's line gives its flops by clock and
# their order. Elsewhere the core chains alone are balanced.
set domain [dict create]
foreach clock [list $scan_core_clock $scan_fabric_clock] {
  foreach register [all_registers -clock $clock -edge_triggered] {
    dict set domain [[sta::sta_to_db_inst $register] getName] $clock
  }
}

set plain_flops 0
foreach inst [$block getInsts] {
  if {[string match DFFHQN* [[$inst getMaster] getName]]} {
    incr plain_flops
  }
}
set census [count_scan_flops $block]
set scan_flops [llength [dict get $census used]]
judge [expr {$plain_flops == 0}] "$plain_flops plain flip-flops left unswapped, $scan_flops scan flip-flops\
  and [dict get $census spares] unused spare flip-flops"

set chain_count [expr {[info exists scan_chains] ? $scan_chains : $scan_core_chains + 1}]
set fabric_orders [list [list $scan_fabric_clock]]
if {$fabric_chain_takes_core} {
  lappend fabric_orders [list $scan_core_clock] [list $scan_core_clock $scan_fabric_clock]
}
set on_chain [dict create]
set lengths {}
for {set index 0} {$index < $chain_count} {incr index} {
  set walk [scan_chain_walk $block "${scan_out_port}\[$index\]" "${scan_in_port}*"]
  set flops [dict get $walk flops]
  set start [dict get $walk start]
  set counts [dict create $scan_core_clock 0 $scan_fabric_clock 0 none 0]
  set order {}
  foreach flop $flops {
    set name [$flop getName]
    dict set on_chain $name $index
    set clock [expr {[dict exists $domain $name] ? [dict get $domain $name] : "none"}]
    dict incr counts $clock
    if {[lindex $order end] ne $clock} {
      lappend order $clock
    }
  }
  set length [llength $flops]
  if {$fabric_chain_takes_core || $index < $scan_core_chains} {
    lappend lengths $length
  }
  set allowed [expr {$index < $scan_core_chains ? [list [list $scan_core_clock]] : $fabric_orders}]
  set ok [expr {$length > 0 && $start eq "${scan_in_port}\[$index\]" && $order in $allowed}]
  set from [expr {$start eq "none" ? "no port" : $start}]
  set to "${scan_out_port}\[$index\]"
  if {$fabric_chain_takes_core} {
    judge $ok [format "scan chain %d: %d flip-flops (%d %s, %d %s, %d of no clock) from %s to %s, in the order %s" \
      $index $length [dict get $counts $scan_core_clock] $scan_core_clock [dict get $counts $scan_fabric_clock] \
      $scan_fabric_clock [dict get $counts none] $from $to [join $order " then "]]
  } else {
    set clock [lindex $allowed 0 0]
    judge $ok "scan chain $index: $length $clock flip-flops from $from to $to, [expr {$length - [dict get $counts $clock]}]\
      of another clock"
  }

  set first_stage 0
  set last [lindex $flops end]
  if {$last ne "" && [dict exists $domain [$last getName]]} {
    set chain_clock [dict get $domain [$last getName]]
    foreach iterm [[[$last findITerm D] getNet] getITerms] {
      set driver [[$iterm getInst] getName]
      if {[$iterm isOutputSignal] && [dict exists $domain $driver] && [dict get $domain $driver] ne $chain_clock} {
        set first_stage 1
      }
    }
  }
  judge [expr {!$first_stage}] "scan chain $index does not end on a synchronizer's first stage"
}
set extra [$block findBTerm "${scan_in_port}\[$chain_count\]"]
judge [expr {$extra eq "NULL"}] "$chain_count scan inputs, no more"

set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set imbalance [expr {$shortest > 0 ? double($longest - $shortest) / $shortest : 1.0}]
set balanced [expr {$fabric_chain_takes_core ? "chains" : "$scan_core_clock chains"}]
judge [expr {$imbalance <= $chain_balance}] \
  [format "%s from %d to %d flip-flops, the longest %.1f%% over the shortest (at most %.0f%%)" $balanced $shortest \
    $longest [expr {100 * $imbalance}] [expr {100 * $chain_balance}]]

set missing [expr {$scan_flops - [dict size $on_chain]}]
set reset_sync_chained [llength [lsearch -all [dict keys $on_chain] $reset_sync_pattern]]
set reset_sync_flops [llength [get_cells -quiet $reset_sync_pattern -filter "is_sequential"]]
judge [expr {$missing <= 0}] "[dict size $on_chain] flip-flops on chains, $missing scan flip-flops on none"
judge [expr {$reset_sync_chained == 0}] "$reset_sync_flops reset synchronizer flip-flops, $reset_sync_chained of them on a chain"

set enable_fanout [llength [[[$block findBTerm $scan_enable_port] getNet] getITerms]]
judge [expr {$enable_fanout <= $scan_enable_fanout}] "$scan_enable_port drives $enable_fanout pins before its buffer tree"

# SPARES
# A level whose settings give a spare mix places its spare clusters with the floorplan. Each cluster's TIEHI
# drives spare inputs of its own cluster from the first layout on, so a change can take its logic one from that
# net. In the L the clusters keep spare_notch_keepout from both notch edges.
if {![info exists spare_mix]} {
  finish
}
set clusters [dict create]
set loose 0
set near_notch {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(c\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> cluster type]} {
    continue
  }
  dict lappend clusters $cluster [list $inst $type]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} || ![$inst isDoNotTouch]} {
    incr loose
  }
  set box [$inst getBBox]
  if {$notch ne "" && [info exists spare_notch_keepout]} {
    set keepout [expr {round($spare_notch_keepout * $dbu)}]
    if {[$box xMax] > $notch_x - $keepout && [$box yMax] > $notch_y - $keepout} {
      lappend near_notch [$inst getName]
    }
  }
}
set unconnected {}
set strays {}
set high_loads {}
dict for {cluster members} $clusters {
  set highs [lsearch -all -inline -index 1 $members tiehi]
  if {[llength $highs] != 1} {
    lappend unconnected "$cluster ([llength $highs] TIEHI)"
    continue
  }
  set net [[[lindex $highs 0 0] findITerm H] getNet]
  set loads 0
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
        if {![string match spare_${cluster}_* [[$iterm getInst] getName]]} {
          lappend strays "$cluster [[$iterm getInst] getName]"
        }
      }
    }
  }
  lappend high_loads $loads
  if {$loads == 0} {
    lappend unconnected $cluster
  }
}
set overloaded {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || ![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
      if {$loads > $spare_tie_fanout} {
        lappend overloaded "[$inst getName] $loads"
      }
    }
  }
}
set load_range [expr {[llength $high_loads] ? "[tcl::mathfunc::min {*}$high_loads] to [tcl::mathfunc::max {*}$high_loads]" : "none"}]
judge [expr {[dict size $clusters] > 0 && [llength $unconnected] == 0 && [llength $strays] == 0}] \
  "[dict size $clusters] spare clusters, each TIEHI on $load_range spare inputs of its own cluster\
  ([llength $unconnected] unconnected[examples $unconnected], [llength $strays] loads elsewhere[examples $strays])"
judge [expr {[llength $overloaded] == 0}] "spare tie cells drive at most $spare_tie_fanout loads ([llength $overloaded] over[examples $overloaded])"
judge [expr {$loose == 0}] "every spare cell fixed and dont_touch ($loose not)"
if {$notch ne "" && [info exists spare_notch_keepout]} {
  judge [expr {[llength $near_notch] == 0}] \
    "spare cells keep $spare_notch_keepout um from the notch ([llength $near_notch] closer[examples $near_notch])"
}

finish
