source [file join [file dirname [info script]] settings.tcl]
source $::env(CFAR_PNR_HOOKS)
set_thread_count $threads

# DESIGN
# The released, routed database takes the patch. Every cell that it holds
# stays where it is: new cells go into the gaps that the fill leaves.
read_libraries
read_db $::env(CFAR_ECO_START)
set ::clock_tree_built 1
read_sdc $::env(CFAR_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set eco_place_density 0.9
set new_leaf_registers 8               ;# new registers of one clock that get a leaf buffer of their own
# The new counter's carry chain starts at a register on the free clock and ends
# behind the new gate, so it gets the margin that the released paths have.
set eco_repair_setup_margin 25.0       ;# ps

set block [ord::get_db_block]
set eco_prefix [expr {[info exists ::env(CFAR_ECO_PREFIX)] ? $::env(CFAR_ECO_PREFIX) : "eco"}]

# The router follows the edits from here on and routes again only the nets
# that they touch.
set keepout [add_notch_clearance]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -start_incremental
remove_fillers

# PATCH
# The patch is worked out between the layout's own netlist and the new
# synthesis, so that it reuses every function that the layout already has.
set patch_path $build_dir/eco_patch.tcl
write_verilog $build_dir/eco_layout.v
exec python3 [file join [file dirname [info script]] .. scripts eco_patch.py] $build_dir/eco_layout.v \
  $::env(CFAR_NETLIST) $patch_path {*}$corner_libs(ss) >@ stdout 2>@ stderr
set patch_file [open $patch_path]
set patch [read $patch_file]
close $patch_file

set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [$inst getPlacementStatus]
}
puts "ECO: [dict size $start_cells] cells in the released layout without fill"

set lines [list "ECO of [file tail $::env(CFAR_ECO_START)] to [file tail $::env(CFAR_NETLIST)]"]
proc record {text} {
  lappend ::lines $text
  puts "ECO: $text"
}

# NETS OF THE PATCH
set touched_nets {}
set added_cells {}
set tie_count 0

proc touch {net} {
  dict set ::touched_nets [$net getName] 1
}

proc patch_net {name} {
  set net_name ${::eco_prefix}_net[string map {[ _ ] _ . _ $ _ \\ _} $name]
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $net_name]
  }
  return $net
}

# An input port is taken after its port buffer, which keeps the port's own load.
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "ECO: port $name of the patch is not in the layout"
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

proc inst_net {name pin} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: instance $name of the patch is not in the layout"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: instance $name of the patch has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block ${::eco_prefix}_net_[incr ::tie_count]_open]
    $iterm connect $net
  }
  return $net
}

proc tie_net {value} {
  set master [[ord::get_db] findMaster [expr {$value ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]]
  set name ${::eco_prefix}_tie[incr ::tie_count]
  set inst [odb::dbInst_create $::block $master $name]
  dict set ::added_cells $name 1
  set net [odb::dbNet_create $::block ${name}_net]
  [$inst findITerm [expr {$value ? "H" : "L"}]] connect $net
  return $net
}

# Where the layout has only the complement, one inverter serves every load.
set inverted {}
proc inverted_net {net} {
  if {[dict exists $::inverted [$net getName]]} {
    return [dict get $::inverted [$net getName]]
  }
  set name ${::eco_prefix}_inv[incr ::tie_count]
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster INVx1_ASAP7_75t_L] $name]
  dict set ::added_cells $name 1
  set output [odb::dbNet_create $::block ${name}_net]
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  touch $net
  dict set ::inverted [$net getName] $output
  return $output
}

proc resolve {ref} {
  if {[dict exists $ref net]} {
    return [patch_net [dict get $ref net]]
  } elseif {[dict exists $ref inst]} {
    set net [inst_net [dict get $ref inst] [dict get $ref pin]]
    if {[dict exists $ref invert]} {
      return [inverted_net $net]
    }
    return $net
  } elseif {[dict exists $ref port]} {
    return [port_net [dict get $ref port]]
  }
  return [tie_net [dict get $ref const]]
}

# CELLS OF THE PATCH
# Registers keep the synthesized names, with brackets escaped as in the rest
# of the database, and plain flip-flops become their scan twins. Other cells
# take the ECO's prefix, so that a later ECO on the same layout names its
# cells apart from an earlier one's.
set new_registers [dict get $patch registers_added]
set clocks [dict get $patch clocks]

proc cell_name {name} {
  if {$name in $::new_registers} {
    return [string map {[ \\[ ] \\]} $name]
  }
  return ${::eco_prefix}[string map {[ _ ] _ . _ $ _ \\ _} $name]
}

proc cell_master {master_name sibling} {
  foreach {plain scan} $::scan_flop_swap {
    if {[string match ${plain}_ASAP7_75t_* $master_name]} {
      return [string map [list $plain $scan] $master_name]
    }
  }
  if {[string match ICG* $master_name] && $sibling ne ""} {
    return [[[$::block findInst $sibling] getMaster] getName]
  }
  return $master_name
}

proc sibling_gate {name} {
  foreach sibling [dict get $::clocks $name siblings] {
    if {[string match ICG* [[[$::block findInst $sibling] getMaster] getName]]} {
      return $sibling
    }
  }
  error "ECO: no clock gate beside $name"
}

# A function that the layout has in several places is taken from the
# nearest of them once the new cells have their first places.
set deferred {}
foreach cell [dict get $patch cells] {
  set name [dict get $cell name]
  set sibling [expr {[string match ICG* [dict get $cell master]] ? [sibling_gate $name] : ""}]
  set master [[ord::get_db] findMaster [cell_master [dict get $cell master] $sibling]]
  set inst [odb::dbInst_create $block $master [cell_name $name]]
  dict set added_cells [$inst getName] 1
  dict for {pin ref} [dict get $cell pins] {
    if {$pin eq "CLK" && [dict exists $clocks $name]} {
      continue
    }
    if {[dict exists $ref choices]} {
      lappend deferred [list [$inst getName] $pin $ref]
      continue
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "ECO: $name ([dict get $cell master]) has no pin $pin"
    }
    set net [resolve $ref]
    $iterm connect $net
    touch $net
  }
}
record "[dict size $added_cells] cells of the patch, [llength $new_registers] of them registers and clock gates"

# CHANGED REGISTERS
set loose_nets {}
foreach change [dict get $patch reconnect] {
  set iterm [[$block findInst [dict get $change inst]] findITerm [dict get $change pin]]
  set old_net [$iterm getNet]
  $iterm disconnect
  set net [resolve [dict get $change ref]]
  $iterm connect $net
  touch $net
  if {$old_net ne "NULL"} {
    touch $old_net
    lappend loose_nets [$old_net getName]
  }
}


# FIRST PLACES
# A new cell starts at the mean of the pins that it connects to, clock and
# scan-enable nets left out; cells that reach only other new cells follow
# their neighbours.
proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {first second} {
  lassign [inst_center $first] x1 y1
  lassign [inst_center $second] x2 y2
  expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]
set new_insts [lmap name [dict keys $added_cells] {$block findInst $name}]
set place {}
for {set round 0} {$round < 12} {incr round} {
  foreach inst $new_insts {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $net eq $scan_enable_net} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        set other_name [$neighbour getName]
        if {[dict exists $added_cells $other_name]} {
          if {[dict exists $place $other_name]} {
            lassign [dict get $place $other_name] x y
            lappend xs $x
            lappend ys $y
          }
        } else {
          lassign [inst_center $neighbour] x y
          lappend xs $x
          lappend ys $y
        }
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {[llength $xs]} {
      dict set place [$inst getName] [list \
        [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
    }
  }
}
foreach inst $new_insts {
  if {![dict exists $place [$inst getName]]} {
    error "ECO: no place for [$inst getName], which reaches no placed cell"
  }
  lassign [dict get $place [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

foreach entry $deferred {
  lassign $entry name pin ref
  set inst [$block findInst $name]
  set best ""
  foreach choice [dict get $ref choices] {
    lassign $choice driver driver_pin
    set candidate [$block findInst $driver]
    if {$candidate eq "NULL"} {
      continue
    }
    set far [distance $inst $candidate]
    if {$best eq "" || $far < $best_far} {
      set best $choice
      set best_far $far
    }
  }
  lassign $best driver driver_pin
  set net [inst_net $driver $driver_pin]
  if {[dict exists $ref invert]} {
    set net [inverted_net $net]
  }
  [$inst findITerm $pin] connect $net
  touch $net
}
record "[llength $deferred] inputs taken from the nearest of several equal nets"

# The placer spreads the new cells from there into the free sites around them,
# with every released cell locked.
proc lock_released {status} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_cells $name]} {
      $inst setPlacementStatus [expr {$status eq "LOCKED" ? "LOCKED" : [dict get $::start_cells $name]}]
    }
  }
}
lock_released LOCKED
global_placement -incremental -skip_io -density $eco_place_density
detailed_placement
lock_released RELEASED

# Each changed pin has taken its new cone, and the old cone goes as far as
# nothing else reads it.
set removed_cells {}
while {[llength $loose_nets]} {
  set net [$block findNet [lindex $loose_nets 0]]
  set loose_nets [lrange $loose_nets 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set drivers {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    } else {
      incr loads
    }
  }
  if {$loads || [llength $drivers] != 1} {
    continue
  }
  set inst [[lindex $drivers 0] getInst]
  set master [$inst getMaster]
  if {[$master isSequential] || [$master getType] ne "CORE" || [string match ICG* [$master getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set input [$iterm getNet]
    if {$input ne "NULL" && ![$iterm isOutputSignal] && [$input getSigType] eq "SIGNAL"} {
      lappend loose_nets [$input getName]
      touch $input
    }
  }
  lappend removed_cells [$inst getName]
  dict unset touched_nets [$net getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
record "[llength [dict get $patch reconnect]] register pins take new cones; [llength $removed_cells] cells of the old cones removed"

# CLOCKS
# New gates hang on the clock net of the gate beside them and drive their
# registers through leaf buffers like that gate's. Other new registers take
# the nearest leaf of their clock or gate.

proc leaf_nets {siblings} {
  set nets {}
  foreach sibling $siblings {
    set inst [$::block findInst $sibling]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set net [$clock_pin getNet]
    if {$net ne "NULL"} {
      dict set nets [$net getName] $net
    }
  }
  dict values $nets
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The new gates of one neighbour's clock net share a buffer of their own,
# beside that net's driver and on the tree net above it, so that the
# neighbour's leaf keeps its load.
set clock_cells 0
set gate_buffers {}
foreach name $new_registers {
  set inst [$block findInst $name]
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set sibling [$block findInst [sibling_gate $name]]
  set sibling_net [[$sibling findITerm CLK] getNet]
  if {![dict exists $gate_buffers [$sibling_net getName]]} {
    set beside [net_driver $sibling_net]
    set buffer [odb::dbInst_create $block [$beside getMaster] ${::eco_prefix}_clkbuf_gate[incr clock_cells]]
    dict set added_cells [$buffer getName] 1
    set tree_net [[$beside findITerm A] getNet]
    [$buffer findITerm A] connect $tree_net
    touch $tree_net
    set clock_net [odb::dbNet_create $block [$buffer getName]_net]
    $clock_net setSigType CLOCK
    [$buffer findITerm Y] connect $clock_net
    lassign [inst_center $beside] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    dict set gate_buffers [$sibling_net getName] [list [$buffer getName] [$sibling getName]]
  }
  set clock_net [[[$block findInst [lindex [dict get $gate_buffers [$sibling_net getName]] 0]] findITerm Y] getNet]
  [$inst findITerm CLK] connect $clock_net

  set gated [[$inst findITerm GCLK] getNet]
  $gated setSigType CLOCK
  set leaf_masters {}
  foreach iterm [[[$sibling findITerm GCLK] getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isOutputSignal] && [string match BUF* [$master getName]]} {
      lappend leaf_masters $master
    }
  }
  set registers {}
  dict for {register clock} $clocks {
    if {[dict get $clock gate] eq $name} {
      lappend registers [$block findInst $register]
    }
  }
  set registers [lsort -command {apply {{a b} {
    lassign [inst_center $a] xa ya
    lassign [inst_center $b] xb yb
    expr {$xa == $xb ? $ya - $yb : $xa - $xb}
  }}} $registers]
  if {![llength $leaf_masters]} {
    foreach register $registers {
      [$register findITerm CLK] connect $gated
    }
    continue
  }
  set count [llength $leaf_masters]
  set share [expr {int(ceil([llength $registers] / double($count)))}]
  for {set index 0} {$index < $count} {incr index} {
    set group [lrange $registers [expr {$index * $share}] [expr {($index + 1) * $share - 1}]]
    if {![llength $group]} {
      continue
    }
    set buffer [odb::dbInst_create $block [lindex $leaf_masters $index] ${::eco_prefix}_clkbuf_${index}_[string map {. _ [ _ ] _} $name]]
    dict set added_cells [$buffer getName] 1
    incr clock_cells
    [$buffer findITerm A] connect $gated
    set leaf [odb::dbNet_create $block [$buffer getName]_net]
    $leaf setSigType CLOCK
    [$buffer findITerm Y] connect $leaf
    set xs {}
    set ys {}
    foreach register $group {
      [$register findITerm CLK] connect $leaf
      lassign [inst_center $register] x y
      lappend xs $x
      lappend ys $y
    }
    $buffer setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
      [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $buffer setPlacementStatus PLACED
  }
}

proc nearest_leaf {x y siblings} {
  set best ""
  foreach net [leaf_nets $siblings] {
    set driver [net_driver $net]
    if {$driver eq ""} {
      continue
    }
    lassign [inst_center $driver] driver_x driver_y
    set far [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $far < $best_far} {
      set best $net
      set best_far $far
    }
  }
  if {$best eq ""} {
    error "ECO: no clock leaf near ($x, $y)"
  }
  return $best
}

# A few new registers join the nearest leaf of their clock. A larger group
# would slow that leaf's own registers, so it gets a leaf buffer of its own
# beside that leaf's, on the same tree net.
set leaf_groups {}
foreach name $new_registers {
  set inst [$block findInst $name]
  if {[string match ICG* [[$inst getMaster] getName]] || [[$inst findITerm CLK] getNet] ne "NULL"} {
    continue
  }
  set clock [dict get $clocks $name]
  dict lappend leaf_groups [list [dict get $clock gate] [dict get $clock root]] $name
}

set new_leaves {}
dict for {key names} $leaf_groups {
  set insts [lmap name $names {$block findInst $name}]
  set siblings [dict get $clocks [lindex $names 0] siblings]
  if {[llength $insts] < $new_leaf_registers} {
    foreach inst $insts {
      lassign [inst_center $inst] x y
      set leaf [nearest_leaf $x $y $siblings]
      [$inst findITerm CLK] connect $leaf
      touch $leaf
    }
    continue
  }
  set xs {}
  set ys {}
  foreach inst $insts {
    lassign [inst_center $inst] x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  set beside [net_driver [nearest_leaf $x $y $siblings]]
  set buffer [odb::dbInst_create $block [$beside getMaster] ${::eco_prefix}_clkbuf_leaf[incr clock_cells]]
  dict set added_cells [$buffer getName] 1
  set tree_net [[$beside findITerm A] getNet]
  [$buffer findITerm A] connect $tree_net
  touch $tree_net
  set leaf [odb::dbNet_create $block [$buffer getName]_net]
  $leaf setSigType CLOCK
  [$buffer findITerm Y] connect $leaf
  foreach inst $insts {
    [$inst findITerm CLK] connect $leaf
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  dict set new_leaves [$buffer getName] [$beside getName]
}
record "$clock_cells buffers ahead of and behind the new clock gates and beside released leaves"
lock_released LOCKED
detailed_placement

# CLOCK GATE SIZES
# Each new gate and its leaf buffers take the smallest sizes that bring the
# mean clock arrival of their registers within the tolerance of that of the
# gate beside them, on placement estimates at SS, or else the nearest.
set clock_match_tolerance 2.0          ;# ps
proc gate_clock_pins {gate} {
  set pins {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || $inst eq $gate} {
        continue
      }
      if {[[$inst getMaster] isSequential]} {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      } elseif {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $pins
}

proc mean_clock_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  expr {$total / [llength $pins]}
}

estimate_parasitics -placement
dict for {net_name entry} $gate_buffers {
  lassign $entry name sibling
  set buffer [$block findInst $name]
  set target [get_property [get_pins "$sibling/CLK"] arrival_max_rise]
  set pins {}
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend pins "[[$iterm getInst] getName]/CLK"
    }
  }
  set best ""
  foreach size $clock_sizes {
    $buffer swapMaster [[ord::get_db] findMaster $size]
    set error [expr {abs([mean_clock_arrival $pins] - $target)}]
    set rank [list [expr {$error > $clock_match_tolerance}] \
      [expr {$error > $clock_match_tolerance ? $error : [[$buffer getMaster] getWidth]}]]
    if {$best eq "" || [lindex $rank 0] < [lindex $best_rank 0] ||
        ([lindex $rank 0] == [lindex $best_rank 0] && [lindex $rank 1] < [lindex $best_rank 1])} {
      set best $error
      set best_rank $rank
      set choice $size
    }
  }
  $buffer swapMaster [[ord::get_db] findMaster $choice]
  record "$name as $choice for [llength $pins] new gates, [format %.1f $best] ps from the clock arrival\
    [format %.1f $target] ps of the gate beside them"
}

foreach name $new_registers {
  set gate [$block findInst $name]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set target [mean_clock_arrival [gate_clock_pins [$block findInst [sibling_gate $name]]]]
  set leaves {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isOutputSignal] && [$iterm getInst] ne $gate} {
      lappend leaves [$iterm getInst]
    }
  }
  set pins [gate_clock_pins $gate]
  set best ""
  foreach gate_size $clock_gate_sizes {
    $gate swapMaster [[ord::get_db] findMaster $gate_size]
    foreach leaf_size [expr {[llength $leaves] ? $clock_sizes : [list {}]}] {
      foreach leaf $leaves {
        $leaf swapMaster [[ord::get_db] findMaster $leaf_size]
      }
      set error [expr {abs([mean_clock_arrival $pins] - $target)}]
      set width [[$gate getMaster] getWidth]
      foreach leaf $leaves {
        incr width [[$leaf getMaster] getWidth]
      }
      set rank [list [expr {$error > $clock_match_tolerance}] [expr {$error > $clock_match_tolerance ? $error : $width}]]
      if {$best eq "" || [lindex $rank 0] < [lindex $best_rank 0] ||
          ([lindex $rank 0] == [lindex $best_rank 0] && [lindex $rank 1] < [lindex $best_rank 1])} {
        set best $error
        set best_rank $rank
        set choice [list $gate_size $leaf_size]
      }
    }
  }
  lassign $choice gate_size leaf_size
  $gate swapMaster [[ord::get_db] findMaster $gate_size]
  foreach leaf $leaves {
    $leaf swapMaster [[ord::get_db] findMaster $leaf_size]
  }
  record "[$gate getName] as $gate_size with [llength $leaves] $leaf_size leaves, [format %.1f $best] ps from the\
    mean arrival [format %.1f $target] ps of its neighbour's registers"
}

proc leaf_clock_pins {buffer} {
  set pins {}
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [[$inst getMaster] isSequential]} {
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $pins
}

dict for {name beside} $new_leaves {
  set buffer [$block findInst $name]
  set target [mean_clock_arrival [leaf_clock_pins [$block findInst $beside]]]
  set pins [leaf_clock_pins $buffer]
  set best ""
  foreach size $clock_sizes {
    $buffer swapMaster [[ord::get_db] findMaster $size]
    set error [expr {abs([mean_clock_arrival $pins] - $target)}]
    set rank [list [expr {$error > $clock_match_tolerance}] \
      [expr {$error > $clock_match_tolerance ? $error : [[$buffer getMaster] getWidth]}]]
    if {$best eq "" || [lindex $rank 0] < [lindex $best_rank 0] ||
        ([lindex $rank 0] == [lindex $best_rank 0] && [lindex $rank 1] < [lindex $best_rank 1])} {
      set best $error
      set best_rank $rank
      set choice $size
    }
  }
  $buffer swapMaster [[ord::get_db] findMaster $choice]
  record "$name as $choice for [llength $pins] registers, [format %.1f $best] ps from the mean arrival\
    [format %.1f $target] ps of the leaf beside it"
}
detailed_placement
lock_released RELEASED

# SCAN
set scan_flops {}
foreach clock [list $scan_core_clock $scan_fabric_clock] {
  foreach register [all_registers -clock $clock -edge_triggered] {
    set inst [sta::sta_to_db_inst $register]
    if {[dict exists $start_cells [$inst getName]] && [$inst findITerm SI] ne "NULL"} {
      dict lappend scan_flops $clock $inst
    }
  }
}

# New flip-flops on one clock leaf form one segment, in order of location, so
# that their own scan links see no skew. The segment goes in just ahead of the
# released scan flip-flop nearest to its end, and shares its scan-enable net.
set segments {}
foreach name $new_registers {
  set inst [$block findInst $name]
  if {[$inst findITerm SI] ne "NULL"} {
    dict lappend segments [[[$inst findITerm CLK] getNet] getName] $inst
  }
}

proc nearest {inst candidates} {
  set best ""
  foreach candidate $candidates {
    set far [distance $inst $candidate]
    if {$best eq "" || $far < $best_far} {
      set best $candidate
      set best_far $far
    }
  }
  return $best
}

set stitched 0
dict for {leaf members} $segments {
  set order {}
  set left [lsort -command {apply {{a b} {
    expr {[lindex [inst_center $a] 0] - [lindex [inst_center $b] 0]}
  }}} $members]
  set current [lindex $left 0]
  while {[llength $left]} {
    lappend order $current
    set left [lsearch -all -inline -not -exact $left $current]
    if {[llength $left]} {
      set current [nearest $current $left]
    }
  }
  set clock [dict get $clocks [string map {\\[ [ \\] ]} [[lindex $order 0] getName]] root]
  set next [nearest [lindex $order end] [dict get $scan_flops $clock]]
  set scan_in [$next findITerm SI]
  set chain_net [$scan_in getNet]
  set scan_enable [[$next findITerm SE] getNet]
  $scan_in disconnect
  foreach inst $order {
    [$inst findITerm SI] connect $chain_net
    [$inst findITerm SE] connect $scan_enable
    touch $chain_net
    set chain_net [[$inst findITerm QN] getNet]
    incr stitched
  }
  $scan_in connect $chain_net
  touch $chain_net
  touch $scan_enable
}
record "$stitched new flip-flops stitched into the chains of their clocks in [dict size $segments] segments"

foreach name [dict keys $added_cells] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      touch $net
    }
  }
}

# ROUTING
# Nets whose pins changed lose their wires and are routed again; every other
# wire stays.
set rerouted 0
dict for {net_name flag} $touched_nets {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
record "$rerouted nets routed again"

global_route -end_incremental -congestion_report_file $report_dir/4_eco_congestion.rpt

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $report_dir/4_route_drc.rpt

# REPAIR ON EXTRACTED PARASITICS
# Released cells are held as they are and where they are; repair may add
# buffers on any net.
lock_released LOCKED
foreach name [dict keys $start_cells] {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setDoNotTouch 1
  }
}
set extraction [list -ext_model_file $platform_dir/rcx_patterns.rules]
set routing [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
repair_on_extraction $eco_repair_setup_margin $eco_hold_margin $extraction $routing

check_routed_wires $report_dir/4_eco_drc.rpt
foreach obstruction $keepout {
  odb::dbObstruction_destroy $obstruction
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
lock_released RELEASED

# RECORD
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    lappend added "[$inst getName] [[$inst getMaster] getName]"
  }
}
set units [dict get $patch units]
set unit_file [open $report_dir/eco_units.rpt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] || [[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set unit repair
  dict for {patch_name unit_name} $units {
    if {[cell_name $patch_name] eq $name} {
      set unit $unit_name
      break
    }
  }
  if {[string match ${::eco_prefix}_clkbuf* $name]} {
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm getInst] ne $inst} {
        set unit [lindex [split [string map {\\ {}} [[$iterm getInst] getName]] .] 0]
        break
      }
    }
  }
  puts $unit_file "$name $unit"
}
close $unit_file

set list_file [open $report_dir/eco_cells.rpt w]
puts $list_file [join $lines \n]
puts $list_file "added [llength $added]"
puts $list_file [join [lsort $added] \n]
puts $list_file "removed [llength $removed_cells]"
puts $list_file [join [lsort $removed_cells] \n]
close $list_file

extract_for_timing {*}$extraction
write_stage 4_eco
report_stage_timing 4_eco
