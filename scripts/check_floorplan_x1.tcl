source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow x1 settings.tcl]

set database [expr {[info exists ::env(CFAR_CHECK_DB)] ? $::env(CFAR_CHECK_DB) : "$build_dir/2_place.odb"}]
read_libraries
read_db $database
read_sdc $::env(CFAR_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

# TARGETS
set start_utilization 0.62             ;# sizing rule, cells after the scan swap and macros over the core
set start_rounding 0.001               ;# a core of whole rows and sites lands within this of the rule
set chain_balance 0.10                 ;# longest chain over the shortest
set edge_ports {
  west  {s_axis_*}
  east  {m_axis_*}
  south {clk hclk rst_n ahb_* scan_*}
}
set edge_layers [dict create west $pin_layer_horizontal east $pin_layer_horizontal south $pin_layer_vertical]
set signal_top_layer M7
set supply_layers {M8 M9}

proc judge {ok message} {
  if {$ok} {
    puts "PASS $message"
  } else {
    puts "FAIL $message"
    incr ::failures
  }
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

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
lassign $die_size die_width die_height
judge [expr {[on_figure [$die xMin] 0] && [on_figure [$die yMin] 0]
             && [on_figure [$die xMax] $die_width] && [on_figure [$die yMax] $die_height]}] \
  [format "die %.3f x %.3f um, fixed at %.3f x %.3f" [um [$die dx]] [um [$die dy]] $die_width $die_height]
judge [expr {[on_figure [$core xMin] $core_margin] && [on_figure [$core yMin] $core_margin]
             && [on_figure [$core xMax] [expr {$die_width - $core_margin}]]
             && [on_figure [$core yMax] [expr {$die_height - $core_margin}]]}] \
  [format "core from (%.3f, %.3f) to (%.3f, %.3f), fixed %.2f um inside the die" \
    [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]] $core_margin]
# The released notch was a hard blockage and an obstruction on every layer up
# to the die's northeast corner. Blockages elsewhere belong to the floorplan.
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

# UTILIZATION
# The start counts the synthesized netlist with its flops swapped for their scan twins and the macros, as the
# outline was sized. Placement adds taps, spares, buffers and the tree, up to the limit of the flow settings.
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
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
set start [expr {$netlist_area / $core_area}]
judge [expr {$netlist_cells > 0 && [llength $unknown_masters] == 0 && $start <= $start_utilization + $start_rounding}] \
  [format "start utilization %.1f%% (%d instances of the synthesized netlist after the scan swap, %.0f of %.0f um2,\
    sized at %.0f%%, %d unknown masters)" [expr {100 * $start}] $netlist_cells $netlist_area $core_area \
    [expr {100 * $start_utilization}] [llength [lsort -unique $unknown_masters]]]

set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set placed [expr {$placed_area / $core_area}]
judge [expr {$placed <= $placed_utilization_max}] \
  [format "placed utilization %.1f%% (%.0f of %.0f um2, at most %.0f%%)" [expr {100 * $placed}] $placed_area \
    $core_area [expr {100 * $placed_utilization_max}]]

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
  lappend keep_outs [list $macro $box [odb::new_Rect [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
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
    lassign $keep_out macro macro_box halo_box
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
set row_taps [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box dx]] < $min_row_width} {
    incr short_rows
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

# MACROS
# A pair faces across its channel with its pin edges, and each macro's clock pin end points at the hub: the
# line buffer's down, the column macros' up.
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
foreach {master expected channel clock_end} [list $line_buffer_master 6 $line_buffer_channel south \
                                               $column_master 4 $column_channel north] {
  set insts [macros_of $master]
  set turned 0
  set off_grid 0
  set unpaired 0
  set away 0
  foreach inst $insts {
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 MX MY R180}} {
      incr turned
    }
    if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
      incr off_grid
    }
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
set wrong {}
set unplaced {}
set edgeless {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set edge ""
  foreach {side patterns} $edge_ports {
    foreach pattern $patterns {
      if {$edge eq "" && [string match $pattern $name]} {
        set edge $side
      }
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
        west {set on_edge [expr {[$box xMin] == [$die xMin]}]}
        east {set on_edge [expr {[$box xMax] == [$die xMax]}]}
        south {set on_edge [expr {[$box yMin] == [$die yMin]}]}
      }
      if {!$on_edge || [[$box getTechLayer] getName] ne [dict get $edge_layers $edge]} {
        lappend wrong "$name"
      }
    }
  }
}
set wrong [lsort -unique $wrong]
judge [expr {[llength $edgeless] == 0 && [llength $unplaced] == 0}] \
  "every signal port has an edge and a pin ([llength $edgeless] without an edge, [llength $unplaced] unplaced)"
judge [expr {[llength $wrong] == 0}] \
  "ports on their edges, s_axis_* west and m_axis_* east on $pin_layer_horizontal, the rest south on\
  $pin_layer_vertical ([llength $wrong] misplaced[examples $wrong])"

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
judge [expr {[lsort -unique $pin_layers] eq $supply_pin_layer}] "supply pins on [lsort -unique $pin_layers]"

# EAST EDGE
# The clustering block abuts the east edge with metal of any width, so every shape keeps its layer's notch
# clearance from the edge. Only the output pins on the horizontal pin layer are excused, because they must reach
# it. A via counts with each of its boxes on that box's own layer, and a macro's outline on every layer of its
# pins and obstructions.
set east_edge [$die xMax]
set nearest [dict create]
set too_close [dict create]
set unknown_layers {}
set measured [dict create special 0 wire 0 pin 0 macro 0 inside 0]

# The router reaches an output pin along it, so its wire and via ends lie on the pin. Such a box counts as part of
# the pin where all of it that lies within the clearance is inside that net's own pin.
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
  if {![dict exists $::notch_clearance $layer]} {
    lappend ::unknown_layers $layer
    return
  }
  if {[inside_pin $layer $owner $x0 $y0 $x1 $y1]} {
    dict incr ::measured inside
    return
  }
  set distance [expr {($::east_edge - $x1) / double($::dbu)}]
  if {![dict exists $::nearest $layer] || $distance < [lindex [dict get $::nearest $layer] 0]} {
    dict set ::nearest $layer [list $distance $owner]
  }
  if {$distance < [dict get $::notch_clearance $layer] - 0.5 / $::dbu} {
    dict lappend ::too_close $layer $owner
  }
}

set via_boxes [dict create]
proc measure_via {via owner x y} {
  if {![dict exists $::via_boxes $via]} {
    set origin [$via getBBox]
    dict set ::via_boxes $via [lmap box [$via getBoxes] {
      list [[$box getTechLayer] getName] [expr {[$box xMin] - [$origin xMin]}] [expr {[$box yMin] - [$origin yMin]}] \
        [expr {[$box xMax] - [$origin xMin]}] [expr {[$box yMax] - [$origin yMin]}]
    }]
  }
  foreach box [dict get $::via_boxes $via] {
    lassign $box layer x0 y0 x1 y1
    measure $layer $owner [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
  }
}

# Pins
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set excused 0
  foreach pattern [dict get $edge_ports east] {
    if {[string match $pattern $name]} {
      set excused 1
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$excused && $layer eq $pin_layer_horizontal} {
        if {[$bterm getNet] ne "NULL"} {
          dict lappend pin_boxes [[$bterm getNet] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        continue
      }
      dict incr measured pin
      measure $layer "pin $name" [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
}

# Special and signal wiring
foreach net [$block getNets] {
  set name [$net getName]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      dict incr measured special
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        measure_via $via $name [$box xMin] [$box yMin]
      } else {
        measure [[$box getTechLayer] getName] $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $shapes begin $wire
  while {[$shapes next $shape]} {
    dict incr measured wire
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      measure_via $via $name [$shape xMin] [$shape yMin]
    } else {
      measure [[$shape getTechLayer] getName] $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
    }
  }
}

# Macros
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
judge [expr {[dict get $measured special] > 0 && [dict size $pin_boxes] > 0 && [llength $unknown_layers] == 0}] \
  [format "%d special wire and via boxes, %d wire shapes, %d pin boxes and %d macro layers measured against the\
    east edge, %d wire and via boxes inside the %d output pins (%d layers without a clearance%s)" \
    [dict get $measured special] [dict get $measured wire] [dict get $measured pin] [dict get $measured macro] \
    [dict get $measured inside] [dict size $pin_boxes] [llength $unknown_layers] [examples $unknown_layers]]
foreach {layer clearance} $notch_clearance {
  if {![dict exists $nearest $layer]} {
    judge 1 [format "%s has no shapes, clearance %.3f" $layer $clearance]
    continue
  }
  lassign [dict get $nearest $layer] distance owner
  set closer [expr {[dict exists $too_close $layer] ? [llength [dict get $too_close $layer]] : 0}]
  judge [expr {$closer == 0}] [format "%s keeps %.3f um from the east edge, clearance %.3f (nearest %s, %d shapes closer)" \
    $layer $distance $clearance $owner $closer]
}

# SCAN CHAINS
set domain [dict create]
foreach clock [list $scan_core_clock $scan_fabric_clock] {
  foreach register [all_registers -clock $clock -edge_triggered] {
    dict set domain [[sta::sta_to_db_inst $register] getName] $clock
  }
}

proc is_buffer {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# Follow a net through buffers and inverters to the scan inputs and ports it feeds.
proc scan_loads {net} {
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend loads [list flop $inst]
    } elseif {[is_buffer $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[scan_loads [$output getNet]]
        }
      }
    }
  }
  return $loads
}

# Spare flip-flops stay off the chains only while unused: clock and scan enable
# on a TIELO, D and scan input on a tie cell, and the output open.
proc tie_master {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal]} {
      set master [[[$driver getInst] getMaster] getName]
      return [expr {[string match TIE* $master] ? $master : ""}]
    }
  }
  return ""
}

proc unused_spare {inst} {
  if {![string match spare_* [$inst getName]]} {
    return 0
  }
  foreach pin {CLK SE} {
    if {![string match TIELO* [tie_master [$inst findITerm $pin]]]} {
      return 0
    }
  }
  foreach pin {D SI} {
    if {[tie_master [$inst findITerm $pin]] eq ""} {
      return 0
    }
  }
  expr {[[$inst findITerm QN] getNet] eq "NULL"}
}

set plain_flops 0
set scan_flops [dict create]
set spare_flops 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFFHQN* $master_name]} {
    incr plain_flops
  }
  if {[string match SDFH* $master_name]} {
    if {[unused_spare $inst]} {
      incr spare_flops
    } else {
      dict set scan_flops [$inst getName] $inst
    }
  }
}
judge [expr {$plain_flops == 0}] "$plain_flops plain flip-flops left unswapped, [dict size $scan_flops] scan flip-flops\
  and $spare_flops unused spare flip-flops"

# Chains below scan_core_chains hold core flops alone. The rest may take core
# flops at their head, ahead of the fabric ones, but never a core flop after a
# fabric one.
set on_chain [dict create]
set lengths {}
for {set index 0} {$index < $scan_chains} {incr index} {
  set bterm [$block findBTerm "${scan_in_port}\[$index\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set counts [dict create $scan_core_clock 0 $scan_fabric_clock 0 none 0]
  set order {}
  set last ""
  set ending ""
  while {$net ne "NULL"} {
    set loads [scan_loads $net]
    set next [lsearch -inline -index 0 $loads flop]
    if {$next eq ""} {
      set ending [lindex [lsearch -inline -index 0 $loads port] 1]
      break
    }
    set last [lindex $next 1]
    set name [$last getName]
    if {[dict exists $on_chain $name]} {
      break
    }
    dict set on_chain $name $index
    set clock [expr {[dict exists $domain $name] ? [dict get $domain $name] : "none"}]
    dict incr counts $clock
    if {[lindex $order end] ne $clock} {
      lappend order $clock
    }
    set net [[$last findITerm QN] getNet]
  }
  set length [tcl::mathop::+ {*}[dict values $counts]]
  lappend lengths $length
  set allowed [expr {$index < $scan_core_chains ? [list [list $scan_core_clock]]
                     : [list [list $scan_core_clock] [list $scan_fabric_clock] [list $scan_core_clock $scan_fabric_clock]]}]
  judge [expr {$length > 0 && $ending eq "${scan_out_port}\[$index\]" && $order in $allowed}] \
    [format "scan chain %d: %d flip-flops (%d %s, %d %s, %d of no clock) from %s\[%d\] to %s, in the order %s" $index \
      $length [dict get $counts $scan_core_clock] $scan_core_clock [dict get $counts $scan_fabric_clock] \
      $scan_fabric_clock [dict get $counts none] $scan_in_port $index [expr {$ending eq "" ? "no port" : $ending}] \
      [join $order " then "]]
  set first_stage 0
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
set extra [$block findBTerm "${scan_in_port}\[$scan_chains\]"]
judge [expr {$extra eq "NULL"}] "$scan_chains scan inputs, no more"

set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set imbalance [expr {$shortest > 0 ? double($longest - $shortest) / $shortest : 1.0}]
judge [expr {$imbalance <= $chain_balance}] \
  [format "chains from %d to %d flip-flops, the longest %.1f%% over the shortest (at most %.0f%%)" $shortest $longest \
    [expr {100 * $imbalance}] [expr {100 * $chain_balance}]]

set missing [expr {[dict size $scan_flops] - [dict size $on_chain]}]
set reset_sync_chained [llength [lsearch -all [dict keys $on_chain] $reset_sync_pattern]]
set reset_sync_flops [llength [get_cells -quiet $reset_sync_pattern -filter "is_sequential"]]
judge [expr {$missing <= 0}] "[dict size $on_chain] flip-flops on chains, $missing scan flip-flops on none"
judge [expr {$reset_sync_chained == 0}] "$reset_sync_flops reset synchronizer flip-flops, $reset_sync_chained of them on a chain"

set enable_fanout [llength [[[$block findBTerm $scan_enable_port] getNet] getITerms]]
judge [expr {$enable_fanout <= 64}] "$scan_enable_port drives $enable_fanout pins before its buffer tree"

# SPARES
# Each cluster's TIEHI drives spare inputs of its own cluster from the first
# layout on, so a change can take its logic one from that net.
set clusters [dict create]
set loose 0
foreach inst [$block getInsts] {
  if {![regexp {^spare_(c\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> cluster type]} {
    continue
  }
  dict lappend clusters $cluster [list $inst $type]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} || ![$inst isDoNotTouch]} {
    incr loose
  }
}
set unconnected {}
set strays {}
set overloaded {}
set high_loads {}
dict for {cluster members} $clusters {
  set highs [lsearch -all -inline -index 1 $members tiehi]
  if {[llength $highs] != 1} {
    lappend unconnected "$cluster ([llength $highs] TIEHI)"
    continue
  }
  set output [[lindex $highs 0 0] findITerm H]
  set net [$output getNet]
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

if {$failures} {
  puts "Floorplan check: $failures failed"
  exit 1
}
puts "Floorplan check: all passed"
