source [file join [file dirname [info script]] settings.tcl]
source $::env(CFAR_PNR_HOOKS)
set_thread_count $threads

# DESIGN
# The spare base is taken as it is: no cell is added, removed, moved or
# resized, and fill stays. Only the wiring of the patch's nets changes.
read_libraries
read_db $::env(CFAR_METAL_START)
set ::clock_tree_built 1
read_sdc $::env(CFAR_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $report_dir

set start_cells {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]
}

proc record {text} {
  lappend ::lines $text
  puts "METAL: $text"
}
set lines [list "metal-only change of [file tail $::env(CFAR_METAL_START)] to [file tail $::env(CFAR_NETLIST)]"]

# Names in the netlist lose the escapes that the database keeps on brackets.
proc find_net {name} {
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set net [$::block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  error "METAL: no net $name in the layout"
}

proc find_inst {name} {
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [$::block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "METAL: no cell $name in the layout"
}

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc far {first second} {
  lassign $first x1 y1
  lassign $second x2 y2
  expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

proc mean {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}

# SPARES
# The spare list names each spare and its cluster. A spare is free while its
# output drives nothing.
proc spare_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "METAL: spare [$inst getName] has no output"
}

set spare_file [open $::env(CFAR_METAL_SPARES)]
set header [split [string tolower [string trim [gets $spare_file]]] ,]
set name_column [lsearch $header name]
set cluster_column [lsearch $header cluster]
if {$name_column < 0 || $cluster_column < 0} {
  error "METAL: the spare list has no name or cluster column: $header"
}
set spares {}
set clusters {}
while {[gets $spare_file line] >= 0} {
  if {[string trim $line] eq ""} {
    continue
  }
  set fields [split $line ,]
  set inst [find_inst [lindex $fields $name_column]]
  set cluster [lindex $fields $cluster_column]
  if {![regexp {^(INV|NAND2|NOR2|AO22|OA22|XNOR2|XOR2|SDFH|TIEHI|TIELO)x} [[$inst getMaster] getName] -> family]} {
    error "METAL: spare [$inst getName] is a [[$inst getMaster] getName], of no family that the patch knows"
  }
  dict set spares [$inst getName] [list $family $cluster]
  if {$family in {TIEHI TIELO} && ![dict exists $clusters $cluster $family]} {
    dict set clusters $cluster $family $inst
  }
}
close $spare_file
record "[dict size $spares] spares in [dict size $clusters] clusters"

proc is_free {inst} {
  set net [[spare_output $inst] getNet]
  expr {$net eq "NULL" || [$net getITermCount] + [$net getBTermCount] <= 1}
}

# Sign-off counts a tie cell that had no connection as an added cell once it
# drives a pin, and every TIEHI of the spare base is open. A logic 1 is
# therefore taken from a free spare inverter of the cluster whose input is
# already on a TIELO, unless the cluster's TIEHI drives a net already.
set ones {}
proc tie_net {cluster value} {
  set family [expr {$value ? "TIEHI" : "TIELO"}]
  if {[dict exists $::clusters $cluster $family]} {
    set net [[spare_output [dict get $::clusters $cluster $family]] getNet]
    if {$net ne "NULL"} {
      return $net
    }
  }
  if {!$value} {
    error "METAL: cluster $cluster has no TIELO with a net"
  }
  if {[dict exists $::ones $cluster]} {
    return [dict get $::ones $cluster]
  }
  set net [$::block findNet ${::patch_prefix}_one_$cluster]
  if {$net ne "NULL"} {
    return $net
  }
  dict for {name entry} $::spares {
    lassign $entry family spare_cluster
    if {$family ne "INV" || $spare_cluster ne $cluster || [dict exists $::bound_spares $name]} {
      continue
    }
    set inst [$::block findInst $name]
    set input [[$inst findITerm A] getNet]
    if {![is_free $inst] || $input eq "NULL" || [net_driver $input] eq ""
        || ![string match TIELO* [[[net_driver $input] getMaster] getName]]} {
      continue
    }
    $inst setDoNotTouch 0
    set net [odb::dbNet_create $::block ${::patch_prefix}_one_$cluster]
    [spare_output $inst] connect $net
    $inst setDoNotTouch 1
    touch $net
    dict set ::bound_spares $name one:$cluster
    dict set ::bound one:$cluster $name
    dict set ::ones $cluster $net
    return $net
  }
  error "METAL: cluster $cluster has no free inverter on a TIELO for a logic 1"
}

# PATCH
# The equivalence check has named the register inputs that differ; the patch
# script finds the select under which each takes its new constant, and the
# layout nets to build it from.
set patch_path $build_dir/metal_patch.tcl
set patch_prefix version
write_verilog $build_dir/metal_layout.v
exec python3 [file join [file dirname [info script]] .. scripts metal_patch.py] $build_dir/metal_layout.v \
  $::env(CFAR_NETLIST) $::env(CFAR_METAL_DIFFERENCES) $patch_path $patch_prefix {*}$corner_libs(ss) >@ stdout 2>@ stderr
set patch_file [open $patch_path]
set patch [read $patch_file]
close $patch_file

# The router follows the edits from here on.
set keepout [add_notch_clearance]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -start_incremental

# FIRST PLACES
# Each changed register's gate starts at the register, each term at the
# nearest of its equal nets to the registers that it serves, and each gate of
# a select tree at the mean of the pins it connects.
proc ref_key {ref} {
  if {[dict exists $ref term]} {
    return term:[dict get $ref term]
  }
  return gate:[dict get $ref net]
}

set place {}
set consumers {}
foreach entry [dict get $patch registers] {
  set register [find_inst [dict get $entry inst]]
  set old_driver [net_driver [find_net [dict get $entry old]]]
  set points [list [inst_center $register]]
  if {$old_driver ne ""} {
    lappend points [inst_center $old_driver]
  }
  dict set place register:[dict get $entry inst] [mean $points]
  dict lappend consumers [ref_key [dict get $entry select]] [inst_center $register]
}

# A fractional-drive driver reaches the slew limit at a few fF, so a
# full-drive one within the tap reach wins over a nearer fractional one.
set tap_reach 30.0                     ;# um of wire that a tap may add
proc is_fractional {inst} {
  regexp {x[0-9]*p[0-9]} [[$inst getMaster] getName]
}

set term_nets {}
set target [mean [concat {*}[dict values $consumers]]]
foreach term [dict get $patch terms] {
  set best ""
  foreach choice [dict get $term choices] {
    set net [find_net $choice]
    set driver [net_driver $net]
    set point [expr {$driver eq "" ? $target : [inst_center $driver]}]
    set distance [far $point $target]
    set fractional [expr {$driver ne "" && [is_fractional $driver]}]
    set rank [list [expr {$fractional || $distance > $tap_reach * $dbu}] $distance]
    if {$best eq "" || [lindex $rank 0] < [lindex $best_rank 0]
        || ([lindex $rank 0] == [lindex $best_rank 0] && $distance < [lindex $best_rank 1])} {
      set best $net
      set best_rank $rank
      set best_point $point
    }
  }
  dict set term_nets [dict get $term name] $best
  dict set place term:[dict get $term name] $best_point
}

# The places of everything that a gate of a select tree connects to
proc gate_points {gate} {
  set points {}
  set key gate:[dict get $gate output]
  dict for {pin ref} [dict get $gate pins] {
    lappend points [dict get $::place [ref_key $ref]]
  }
  foreach other $::gates {
    dict for {pin ref} [dict get $other pins] {
      if {[ref_key $ref] eq $key} {
        lappend points [dict get $::place gate:[dict get $other output]]
      }
    }
  }
  foreach entry [dict get $::patch registers] {
    foreach role {select select_n} {
      if {[dict exists $entry $role] && [ref_key [dict get $entry $role]] eq $key} {
        lappend points [dict get $::place register:[dict get $entry inst]]
      }
    }
  }
  return $points
}

set gates [dict get $patch gates]
foreach gate $gates {
  dict set place gate:[dict get $gate output] [mean [dict values [dict filter $place key register:*]]]
}
for {set round 0} {$round < 12} {incr round} {
  foreach gate $gates {
    dict set place gate:[dict get $gate output] [mean [gate_points $gate]]
  }
}

# BINDING
# Each patch cell takes the nearest free spare of its type, the registers'
# gates first, then the select trees from their outputs back.
set bound {}
proc bind {key families} {
  set target [dict get $::place $key]
  set best ""
  dict for {name entry} $::spares {
    lassign $entry family cluster
    if {$family ni $families || [dict exists $::bound_spares $name]} {
      continue
    }
    set inst [$::block findInst $name]
    if {![is_free $inst]} {
      continue
    }
    set distance [far [inst_center $inst] $target]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "METAL: no free spare of [join $families { or }] for $key"
  }
  dict set ::bound_spares [$best getName] $key
  dict set ::bound $key [$best getName]
  dict set ::place $key [inst_center $best]
  dict set ::bind_distance $key [expr {$best_distance / double($::dbu)}]
  return $best
}
set bound_spares {}
set bind_distance {}

foreach entry [dict get $patch registers] {
  bind register:[dict get $entry inst] {AO22 OA22}
}
foreach gate [lreverse $gates] {
  dict set place gate:[dict get $gate output] [mean [gate_points $gate]]
  bind gate:[dict get $gate output] [dict get $gate type]
}

# CONNECTIONS
# A bound spare leaves its tie nets and takes the patch's nets. The value that
# a register takes under its select stays on a pin tied within the spare's own
# cluster, so a later value is a change of that pin's tie alone.
set touched_nets {}
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched_nets [$net getName] 1
  }
}

# A patch net that the layout already has would merge two functions.
set created_nets {}
proc new_net {name} {
  if {[dict exists $::created_nets $name]} {
    return [dict get $::created_nets $name]
  }
  if {[$::block findNet $name] ne "NULL"} {
    error "METAL: the layout already has a net $name; give the patch another prefix"
  }
  set net [odb::dbNet_create $::block $name]
  dict set ::created_nets $name $net
  return $net
}

proc signal_net {ref} {
  if {[dict exists $ref term]} {
    return [dict get $::term_nets [dict get $ref term]]
  }
  return [new_net [dict get $ref net]]
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "METAL: [$inst getName] has no pin $pin"
  }
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

proc release_ties {inst} {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal]} {
      $net setDoNotTouch 0
      touch $net
      $iterm disconnect
    }
  }
}

foreach gate $gates {
  set inst [$block findInst [dict get $bound gate:[dict get $gate output]]]
  release_ties $inst
  dict for {pin ref} [dict get $gate pins] {
    connect $inst $pin [signal_net $ref]
  }
  connect $inst [[[spare_output $inst] getMTerm] getName] [new_net [dict get $gate output]]
}

set register_lines {}
foreach entry [dict get $patch registers] {
  set register [find_inst [dict get $entry inst]]
  set inst [$block findInst [dict get $bound register:[dict get $entry inst]]]
  set cluster [lindex [dict get $spares [$inst getName]] 1]
  set family [lindex [dict get $spares [$inst getName]] 0]
  set old [find_net [dict get $entry old]]
  set select [signal_net [dict get $entry select]]
  set value [tie_net $cluster [dict get $entry value]]
  release_ties $inst
  # AO22: old & keep | select & value. OA22: (old | select) & (keep | value),
  # where keep is the old input again or the select's complement.
  if {$family eq "AO22"} {
    set keep [expr {[dict exists $entry select_n] ? [signal_net [dict get $entry select_n]] : [tie_net $cluster 1]}]
    set pins [list A1 $old A2 $keep B1 $select B2 $value]
  } else {
    set keep [expr {[dict exists $entry select_n] ? [signal_net [dict get $entry select_n]] : $old}]
    set pins [list A1 $old A2 $select B1 $keep B2 $value]
  }
  foreach {pin net} $pins {
    connect $inst $pin $net
  }
  set output [new_net [dict get $entry output]]
  connect $inst Y $output
  connect $register [dict get $entry pin] $output
  lappend register_lines "[dict get $entry inst]/[dict get $entry pin] [$inst getName] [[$inst getMaster] getName]\
    value [dict get $entry value] on [[lindex $pins end] getName]"
}
dict for {name key} $bound_spares {
  [$block findInst $name] setDoNotTouch 1
}
record "[dict size $bound_spares] spares bound: [llength $gates] for the selects, [llength [dict get $patch registers]]\
  for the registers, [dict size $ones] as a logic 1"

# PATCH TIMING
# The changed registers and every tapped net are timed with the bound spares:
# the registers' setup and hold against the release's goals, each tapped
# net's slew against the libraries' limit, and the paths through it.
set setup_goal 21.0                    ;# ps at SS, the release's sign-off goal
set hold_goal 3.0                      ;# ps at SS and FF
set slew_limit 320.0                   ;# ps, the libraries' max_transition
set tapped_nets [concat [dict values $term_nets] [lmap entry [dict get $patch registers] {find_net [dict get $entry old]}]]

# One path for each group, so the worst is the least of them.
proc worst_slack {kind corner args} {
  set paths [find_timing_paths -path_delay $kind -corner $corner {*}$args]
  if {![llength $paths]} {
    error "METAL: no $kind path at $corner for $args"
  }
  tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]
}

proc time_patch {label} {
  set lines {}
  set failures {}
  foreach entry [dict get $::patch registers] {
    set pin [get_pins [string map {[ \\[ ] \\]} [dict get $entry inst]]/[dict get $entry pin]]
    set setup [worst_slack max ss -to $pin]
    set hold [expr {min([worst_slack min ss -to $pin], [worst_slack min ff -to $pin])}]
    lappend lines [format "%s register %s setup %.1f hold %.1f" $label [dict get $entry inst] $setup $hold]
    if {$setup < $::setup_goal || $hold < $::hold_goal} {
      lappend failures [dict get $entry inst]
    }
  }
  foreach net $::tapped_nets {
    set sta_net [get_nets [$net getName]]
    set slew 0.0
    foreach pin [get_pins -of_objects $sta_net] {
      set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    set driver [net_driver $net]
    set source [expr {$driver eq "" ? "port -" : "[$driver getName] [[$driver getMaster] getName]"}]
    set load [expr {[$sta_net capacitance [sta::find_corner ss] max] * 1e15}]
    set setup [worst_slack max ss -through $sta_net]
    set hold [expr {min([worst_slack min ss -through $sta_net], [worst_slack min ff -through $sta_net])}]
    lappend lines [format "%s tap %s driver %s load %.2f fF slew %.1f setup %.1f hold %.1f" $label \
      [$net getName] $source $load $slew $setup $hold]
    if {$slew > $::slew_limit || $setup < $::setup_goal || $hold < $::hold_goal} {
      lappend failures [$net getName]
    }
  }
  foreach line $lines {
    lappend ::timing_lines $line
  }
  if {[llength $failures]} {
    error "METAL: $label timing of the patch misses at [join $failures {, }]"
  }
}
set timing_lines {}
estimate_parasitics -placement
time_patch placement

# ROUTING
# Nets whose pins changed lose their wires and are routed again. The router
# keeps to the signal layers, so M8, M9 and the supply pins stay.
set rerouted {}
dict for {net_name flag} $touched_nets {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted $net_name
}
record "[llength $rerouted] nets routed again"

global_route -end_incremental -congestion_report_file $report_dir/4_eco_congestion.rpt

# The detailed router moves neighbours' wires to make room, the clock tree's
# among them. Every net that the patch does not touch is therefore held as a
# special net while it runs, since the router takes special wiring as fixed.
# Where that leaves markers, a second pass holds the clock nets alone, so
# that signal neighbours may move but the clock tree's wires still stay.
proc route_markers {report} {
  set source [open $report]
  set markers [regexp -all -line {^violation type:} [read $source]]
  close $source
  return $markers
}

set held {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $touched_nets [$net getName]]} {
    $net setSpecial
    lappend held $net
  }
}
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $report_dir/4_route_drc.rpt
set markers [route_markers $report_dir/4_route_drc.rpt]
if {$markers} {
  set clock_nets {}
  foreach net $held {
    if {[$net getSigType] eq "CLOCK"} {
      lappend clock_nets $net
    } else {
      $net clearSpecial
    }
  }
  set held $clock_nets
  record "$markers router markers with every other net held; routed again with the clock nets alone held"
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $report_dir/4_route_drc.rpt
}
foreach net $held {
  $net clearSpecial
}
check_routed_wires $report_dir/4_eco_drc.rpt
foreach obstruction $keepout {
  odb::dbObstruction_destroy $obstruction
}

# CELLS
# Every cell keeps its name, master, place and orientation.
set changed {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set now [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]
  if {![dict exists $start_cells [$inst getName]] || [dict get $start_cells [$inst getName]] ne $now} {
    lappend changed [$inst getName]
  }
}
if {[llength $changed] || [llength [$block getInsts]] != [dict size $start_cells]} {
  error "METAL: cells changed: [lrange $changed 0 9]"
}
record "[dict size $start_cells] cells, none added, removed, moved or resized"

# RECORD
set binding [open $report_dir/metal_binding.rpt w]
puts $binding [join $lines \n]
puts $binding "spare master cluster distance_um role"
dict for {key name} $bound {
  lassign [dict get $spares $name] family cluster
  set distance -
  if {[dict exists $bind_distance $key]} {
    set distance [format %.2f [dict get $bind_distance $key]]
  }
  puts $binding "$name [[[$block findInst $name] getMaster] getName] $cluster $distance $key"
}
puts $binding "registers"
puts $binding [join $register_lines \n]
puts $binding "terms"
dict for {term net} $term_nets {
  puts $binding "$term [$net getName]"
}
puts $binding "rerouted [llength $rerouted]"
puts $binding [join [lsort $rerouted] \n]
close $binding

extract_for_timing -ext_model_file $platform_dir/rcx_patterns.rules
time_patch extraction
set timing_file [open $report_dir/metal_patch_timing.rpt w]
puts $timing_file [join $timing_lines \n]
close $timing_file
write_stage 4_eco
report_stage_timing 4_eco

# The patch's own paths, at both corners
set report $report_dir/metal_timing.rpt
set patch_pins [lmap entry [dict get $patch registers] {
  get_pins [string map {[ \\[ ] \\]} [dict get $entry inst]]/[dict get $entry pin]
}]
report_checks -corner ss -path_delay max -to $patch_pins -group_path_count 3 -format full_clock_expanded > $report
report_checks -corner ff -path_delay min -to $patch_pins -group_path_count 3 -format full_clock_expanded >> $report
report_checks -corner ss -path_delay max -through [get_nets version_*] -format end >> $report
report_checks -corner ff -path_delay min -through [get_nets version_*] -format end >> $report
