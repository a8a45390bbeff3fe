source [file join [file dirname [info script]] .. flow settings.tcl]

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

proc um {value} {
  expr {$value / double($::dbu)}
}

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
set notch ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax] && ![$blockage isSoft]} {
    set notch $box
  }
}
judge [expr {$notch ne ""}] "notch has a hard placement blockage at the northeast corner"
set notch_x [$notch xMin]
set notch_y [$notch yMin]

proc on_figure {value figure} {
  expr {abs($value - round($figure * $::dbu)) <= 1}
}
lassign $die_size die_width die_height
lassign $notch_corner fixed_notch_x fixed_notch_y
judge [expr {[on_figure [$die xMin] 0] && [on_figure [$die yMin] 0]
             && [on_figure [$die xMax] $die_width] && [on_figure [$die yMax] $die_height]}] \
  [format "die %.3f x %.3f um, fixed at %.3f x %.3f" [um [$die dx]] [um [$die dy]] $die_width $die_height]
judge [expr {[on_figure [$core xMin] $core_margin] && [on_figure [$core yMin] $core_margin]
             && [on_figure [$core xMax] [expr {$die_width - $core_margin}]]
             && [on_figure [$core yMax] [expr {$die_height - $core_margin}]]}] \
  [format "core from (%.3f, %.3f) to (%.3f, %.3f), fixed %.2f um inside the die" \
    [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]] $core_margin]
judge [expr {[on_figure $notch_x $fixed_notch_x] && [on_figure $notch_y $fixed_notch_y]}] \
  [format "notch from (%.3f, %.3f), fixed at (%.3f, %.3f)" [um $notch_x] [um $notch_y] $fixed_notch_x $fixed_notch_y]

set width_share [expr {double([$die xMax] - $notch_x) / [$die dx]}]
set height_share [expr {double([$die yMax] - $notch_y) / [$die dy]}]
judge [expr {abs($width_share - $notch_width_share) < 0.02 && abs($height_share - $notch_height_share) < 0.02}] \
  [format "notch is %.1f%% of the width and %.1f%% of the height" [expr {100 * $width_share}] [expr {100 * $height_share}]]

set blocked_layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] == $notch_x && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    lappend blocked_layers [[$box getTechLayer] getName]
  }
}
set routing_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing_layers [$layer getName]
  }
}
judge [expr {[llength [lsort -unique $blocked_layers]] == [llength $routing_layers]}] \
  "notch blocks routing on [llength [lsort -unique $blocked_layers]] of [llength $routing_layers] layers"

# UTILIZATION
set l_area [expr {[um [$core dx]] * [um [$core dy]] - [um [expr {[$core xMax] - $notch_x}]] * [um [expr {[$core yMax] - $notch_y}]]}]
set used_area 0.0
set in_notch 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
    incr in_notch
  }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  set used_area [expr {$used_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$used_area / $l_area}]
judge [expr {$utilization <= $placed_utilization_max}] \
  [format "utilization over the L is %.1f%% (%.0f of %.0f um2, at most %.0f%%)" \
  [expr {100 * $utilization}] $used_area $l_area [expr {100 * $placed_utilization_max}]]
judge [expr {$in_notch == 0}] "$in_notch instances in the notch"

# ROWS BESIDE MACROS
set short_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box dx]] < $min_row_width} {
    incr short_rows
  }
  if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
    incr in_notch
  }
}
judge [expr {$short_rows == 0}] "$short_rows rows shorter than $min_row_width um"
judge [expr {$in_notch == 0}] "no row reaches into the notch"

# MACROS
proc macro_boxes {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

set site_width [[lindex [$block getRows] 0] getSpacing]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach {master channel region} [list $line_buffer_master $line_buffer_channel arm $column_master $column_channel hub] {
  set macros [macro_boxes $master]
  set bad_orientation 0
  set off_grid 0
  set unpaired 0
  set misplaced 0
  foreach inst $macros {
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {$orient ni {R0 MY MX R180}} {
      incr bad_orientation
    }
    if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
      incr off_grid
    }
    if {$region eq "arm" && ([$box yMax] < $notch_y || [$box xMax] > $notch_x)} {
      incr misplaced
    }
    if {$region eq "hub" && ([$box yMax] > $notch_y || [$box xMax] > $notch_x)} {
      incr misplaced
    }
    if {$orient in {MY R180}} {
      set partner 0
      foreach other $macros {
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
  judge [expr {[llength $macros] > 0 && $bad_orientation == 0 && $unpaired == 0}] \
    "[llength $macros] $master macros upright, each pair facing a $channel um channel ($bad_orientation turned, $unpaired unpaired)"
  judge [expr {$off_grid == 0 && $misplaced == 0}] "$master macros on the row grid in the $region ($off_grid off the grid, $misplaced outside)"
}

# PINS
proc port_names {patterns} {
  lmap port [get_ports $patterns] {get_full_name $port}
}

proc pin_box {name} {
  [lindex [[$::block findBTerm $name] getBPins] 0] getBBox
}

set wrong {}
foreach name [port_names $west_pins] {
  if {[[pin_box $name] xMin] != [$die xMin]} {
    lappend wrong $name
  }
}
foreach name [port_names $south_pins] {
  if {[[pin_box $name] yMin] != [$die yMin] || [[pin_box $name] xMax] > $notch_x} {
    lappend wrong $name
  }
}
foreach name [port_names $inner_pins] {
  set box [pin_box $name]
  if {[$box yMax] > $notch_y || $notch_y - [$box yMax] > $dbu || [$box xMin] < $notch_x || [um [expr {[$box xMax] - $notch_x}]] > 30.0} {
    lappend wrong $name
  }
}
judge [expr {[llength $wrong] == 0}] "port edges ([llength $wrong] misplaced: [lrange $wrong 0 4])"

# ROUTING LAYERS
set top_signal [lindex [split $signal_layers -] 1]
set top_clock [lindex [split $clock_layers -] 1]
judge [expr {$top_signal eq "M7" && $top_clock eq "M7"}] "settings route signals to $top_signal and clocks to $top_clock"
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend supply_layers [[$box getTechLayer] getName]
        }
      }
    }
  }
}
judge [expr {[lsort -unique $supply_layers] eq $supply_pin_layer}] "supply pins on [lsort -unique $supply_layers]"
set high_wires 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isSegment] && [[$shape getTechLayer] getName] in {M8 M9}} {
      incr high_wires
      break
    }
  }
}
judge [expr {$high_wires == 0}] "$high_wires signal nets above M7"

# NOTCH CLEARANCE
# Every wire, via and pin shape of every net keeps its layer's clearance from
# the notch. The output pins are left out, because they stand just below the
# notch on the inner edge. A via counts with each of its shapes on its own
# layer. The notch reaches the die's northeast corner, so only the upper right
# corner of a shape can come near it.
set nearest [dict create]
set too_close [dict create]
set unknown_layers {}
set measured 0
set special 0

proc measure {layer owner right top} {
  incr ::measured
  if {![dict exists $::notch_clearance $layer]} {
    lappend ::unknown_layers $layer
    return
  }
  set gap_x [expr {max($::notch_x - $right, 0)}]
  set gap_y [expr {max($::notch_y - $top, 0)}]
  set distance [expr {hypot($gap_x, $gap_y) / $::dbu}]
  if {![dict exists $::nearest $layer] || $distance < [lindex [dict get $::nearest $layer] 0]} {
    dict set ::nearest $layer [list $distance $owner]
  }
  if {$distance < [dict get $::notch_clearance $layer] - 0.5 / $::dbu} {
    dict lappend ::too_close $layer $owner
  }
}

set via_shapes [dict create]
proc measure_via {via owner left bottom} {
  set name [$via getName]
  if {![dict exists $::via_shapes $name]} {
    set origin [$via getBBox]
    set shapes {}
    foreach box [$via getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] \
        [expr {[$box xMax] - [$origin xMin]}] [expr {[$box yMax] - [$origin yMin]}]]
    }
    dict set ::via_shapes $name $shapes
  }
  foreach shape [dict get $::via_shapes $name] {
    lassign $shape layer right top
    measure $layer $owner [expr {$left + $right}] [expr {$bottom + $top}]
  }
}

set inner_ports [port_names $inner_pins]
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set name [$net getName]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      incr special
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        measure_via $via $name [$box xMin] [$box yMin]
      } else {
        measure [[$box getTechLayer] getName] $name [$box xMax] [$box yMax]
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        measure_via $via $name [$shape xMin] [$shape yMin]
      } else {
        measure [[$shape getTechLayer] getName] $name [$shape xMax] [$shape yMax]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in $inner_ports} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        measure [[$box getTechLayer] getName] "pin [$bterm getName]" [$box xMax] [$box yMax]
      }
    }
  }
}

# A macro's own metal reaches its outline, so its box counts on every layer
# that its obstructions and pins use.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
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
  set box [$inst getBBox]
  foreach layer [lsort -unique $layers] {
    measure $layer "macro [$inst getName]" [$box xMax] [$box yMax]
  }
}

judge [expr {$special > 0 && [llength $unknown_layers] == 0}] \
  "$measured shapes measured against the notch, from $special special wire and via boxes and the wires and pins ([llength $unknown_layers] on layers without a clearance: [lsort -unique $unknown_layers])"
foreach {layer clearance} $notch_clearance {
  if {![dict exists $nearest $layer]} {
    continue
  }
  lassign [dict get $nearest $layer] distance owner
  set closer [expr {[dict exists $too_close $layer] ? [llength [dict get $too_close $layer]] : 0}]
  judge [expr {$closer == 0}] \
    [format "%s keeps %.3f um from the notch, clearance %.3f (nearest %s, %d shapes closer)" $layer $distance $clearance $owner $closer]
}

# SCAN CHAINS
set domain [dict create]
foreach clock [list $scan_core_clock $scan_fabric_clock] {
  foreach register [all_registers -clock $clock -edge_triggered] {
    dict set domain [[sta::sta_to_db_inst $register] getName] $clock
  }
}

proc is_buffer {inst} {
  set master [$inst getMaster]
  expr {[string match {BUF*} [$master getName]] || [string match {INV*} [$master getName]]}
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

set chain_count [expr {$scan_core_chains + 1}]
set on_chain [dict create]
for {set index 0} {$index < $chain_count} {incr index} {
  set clock [expr {$index < $scan_core_chains ? $scan_core_clock : $scan_fabric_clock}]
  set net [[$block findBTerm "${scan_in_port}\[$index\]"] getNet]
  set length 0
  set foreign 0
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
    incr length
    if {![dict exists $domain $name] || [dict get $domain $name] ne $clock} {
      incr foreign
    }
    set net [[$last findITerm QN] getNet]
  }
  judge [expr {$length > 0 && $foreign == 0 && $ending eq "${scan_out_port}\[$index\]"}] \
    "chain $index: $length $clock flip-flops from ${scan_in_port}\[$index\] to $ending, $foreign of another clock"
  set first_stage 0
  if {$last ne ""} {
    foreach iterm [[[$last findITerm D] getNet] getITerms] {
      set driver [[$iterm getInst] getName]
      if {[$iterm isOutputSignal] && [dict exists $domain $driver] && [dict get $domain $driver] ne $clock} {
        set first_stage 1
      }
    }
  }
  judge [expr {!$first_stage}] "chain $index does not end on a synchronizer's first stage"
}

set missing [expr {[dict size $scan_flops] - [dict size $on_chain]}]
set reset_sync_chained [llength [lsearch -all [dict keys $on_chain] $reset_sync_pattern]]
set reset_sync_flops [llength [get_cells -quiet $reset_sync_pattern -filter "is_sequential"]]
judge [expr {$missing <= 0}] "[dict size $on_chain] flip-flops on chains, $missing scan flip-flops on none"
judge [expr {$reset_sync_chained == 0}] "$reset_sync_flops reset synchronizer flip-flops, $reset_sync_chained of them on a chain"

set enable_fanout [llength [[[$block findBTerm $scan_enable_port] getNet] getITerms]]
judge [expr {$enable_fanout <= 64}] "$scan_enable_port drives $enable_fanout pins before its buffer tree"

if {$failures} {
  puts "Floorplan check: $failures failed"
  exit 1
}
puts "Floorplan check: all passed"
