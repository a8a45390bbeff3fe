source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow 1600 settings.tcl]

set database [expr {[info exists ::env(CFAR_CHECK_DB)] ? $::env(CFAR_CHECK_DB) : "$build_dir/5_final.odb"}]
read_libraries
read_db $database
read_sdc $::env(CFAR_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

# TARGETS
set chain_balance 0.10                 ;# longest clk chain over the shortest
set inner_pin_reach 30.0               ;# um east of the inner corner
set signal_top_layer M7
set supply_layers {M8 M9}
set line_buffer_count 6
set column_count 8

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
set notch ""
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

# UTILIZATION
# Cells and macros over the L, without taps, fill and decaps.
set l_area [expr {[um [$core dx]] * [um [$core dy]] - [um [expr {[$core xMax] - $notch_x}]] * [um [expr {[$core yMax] - $notch_y}]]}]
set used_area 0.0
set in_notch {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
    lappend in_notch [$inst getName]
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
judge [expr {[llength $in_notch] == 0}] "[llength $in_notch] instances in the notch[examples $in_notch]"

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
  if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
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
judge [expr {$rows_in_notch == 0}] "$rows_in_notch rows reach into the notch"

# MACROS
# The line buffer fills the north arm and the column macros the corner below
# it, each pair facing across its channel.
proc macros_of {master_name} {
  lmap inst $::macros {expr {[[$inst getMaster] getName] eq $master_name ? $inst : [continue]}}
}

set site_width [[lindex [$block getRows] 0] getSpacing]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach {master expected channel region} [list $line_buffer_master $line_buffer_count $line_buffer_channel arm \
                                            $column_master $column_count $column_channel hub] {
  set insts [macros_of $master]
  set turned 0
  set off_grid 0
  set unpaired 0
  set misplaced 0
  foreach inst $insts {
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {$orient ni {R0 MY MX R180}} {
      incr turned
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
}

# PINS
# West and south pins stand on the die edge, the output pins on the inner edge
# just below the notch.
proc port_names {patterns} {
  lmap port [get_ports $patterns] {get_full_name $port}
}

set edge_of [dict create]
foreach {edge patterns} [list west $west_pins south $south_pins inner $inner_pins] {
  foreach name [port_names $patterns] {
    if {![dict exists $edge_of $name]} {
      dict set edge_of $name $edge
    }
  }
}
set edge_layers [dict create west $pin_layer_horizontal south $pin_layer_vertical inner $pin_layer_vertical]
set edgeless {}
set unplaced {}
set wrong {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $edge_of $name]} {
    lappend edgeless $name
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    lappend unplaced $name
    continue
  }
  set edge [dict get $edge_of $name]
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      switch $edge {
        west {
          set on_edge [expr {[$box xMin] == [$die xMin]}]
        }
        south {
          set on_edge [expr {[$box yMin] == [$die yMin] && [$box xMax] <= $notch_x}]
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
judge [expr {[llength $wrong] == 0}] \
  "ports on their edges, s_axis_* west on $pin_layer_horizontal, m_axis_* under the notch within $inner_pin_reach um\
  of the inner corner and the rest south on $pin_layer_vertical ([llength $wrong] misplaced[examples $wrong])"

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
# Every wire, via and pin shape of every net keeps its layer's clearance from
# the notch. The output pins are left out, because they stand just below the
# notch on the inner edge. A via counts with each of its shapes on its own
# layer, and a macro's outline on every layer of its pins and obstructions.
# The notch reaches the die's northeast corner, so only the upper right corner
# of a shape can come near it.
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

foreach inst $macros {
  set master [$inst getMaster]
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

set unknown_layers [lsort -unique $unknown_layers]
judge [expr {$special > 0 && [llength $unknown_layers] == 0}] \
  "$measured shapes measured against the notch, from $special special wire and via boxes and the wires, pins and\
  macros ([llength $unknown_layers] on layers without a clearance[examples $unknown_layers])"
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
# Chains below scan_core_chains hold clk flops of one strip each, and the last
# chain every hclk flop, so only the clk chains are balanced.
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

set chain_count [expr {$scan_core_chains + 1}]
set on_chain [dict create]
set core_lengths {}
for {set index 0} {$index < $chain_count} {incr index} {
  set clock [expr {$index < $scan_core_chains ? $scan_core_clock : $scan_fabric_clock}]
  set bterm [$block findBTerm "${scan_in_port}\[$index\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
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
  if {$index < $scan_core_chains} {
    lappend core_lengths $length
  }
  judge [expr {$length > 0 && $foreign == 0 && $ending eq "${scan_out_port}\[$index\]"}] \
    "scan chain $index: $length $clock flip-flops from ${scan_in_port}\[$index\] to\
    [expr {$ending eq "" ? "no port" : $ending}], $foreign of another clock"
  set first_stage 0
  if {$last ne ""} {
    foreach iterm [[[$last findITerm D] getNet] getITerms] {
      set driver [[$iterm getInst] getName]
      if {[$iterm isOutputSignal] && [dict exists $domain $driver] && [dict get $domain $driver] ne $clock} {
        set first_stage 1
      }
    }
  }
  judge [expr {!$first_stage}] "scan chain $index does not end on a synchronizer's first stage"
}
set extra [$block findBTerm "${scan_in_port}\[$chain_count\]"]
judge [expr {$extra eq "NULL"}] "$chain_count scan inputs, no more"

set shortest [tcl::mathfunc::min {*}$core_lengths]
set longest [tcl::mathfunc::max {*}$core_lengths]
set imbalance [expr {$shortest > 0 ? double($longest - $shortest) / $shortest : 1.0}]
judge [expr {$imbalance <= $chain_balance}] \
  [format "%s chains from %d to %d flip-flops, the longest %.1f%% over the shortest (at most %.0f%%)" \
    $scan_core_clock $shortest $longest [expr {100 * $imbalance}] [expr {100 * $chain_balance}]]

set missing [expr {[dict size $scan_flops] - [dict size $on_chain]}]
set reset_sync_chained [llength [lsearch -all [dict keys $on_chain] $reset_sync_pattern]]
set reset_sync_flops [llength [get_cells -quiet $reset_sync_pattern -filter "is_sequential"]]
judge [expr {$missing <= 0}] "[dict size $on_chain] flip-flops on chains, $missing scan flip-flops on none"
judge [expr {$reset_sync_chained == 0}] "$reset_sync_flops reset synchronizer flip-flops, $reset_sync_chained of them on a chain"

set enable_fanout [llength [[[$block findBTerm $scan_enable_port] getNet] getITerms]]
judge [expr {$enable_fanout <= 64}] "$scan_enable_port drives $enable_fanout pins before its buffer tree"

# SPARES
# Each cluster's TIEHI drives spare inputs of its own cluster from the first
# layout on, so a change can take its logic one from that net. The clusters
# keep spare_notch_keepout from both notch edges.
set clusters [dict create]
set loose 0
set near_notch {}
set keepout [expr {round($spare_notch_keepout * $dbu)}]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(c\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> cluster type]} {
    continue
  }
  dict lappend clusters $cluster [list $inst $type]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} || ![$inst isDoNotTouch]} {
    incr loose
  }
  set box [$inst getBBox]
  if {[$box xMax] > $notch_x - $keepout && [$box yMax] > $notch_y - $keepout} {
    lappend near_notch [$inst getName]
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
judge [expr {[llength $near_notch] == 0}] \
  "spare cells keep $spare_notch_keepout um from the notch ([llength $near_notch] closer[examples $near_notch])"

finish
