source [file join [file dirname [info script]] settings.tcl]
source $::env(CFAR_PNR_HOOKS)
source [file join [file dirname [info script]] spare_cells.tcl]
set_thread_count $threads

# SPARE SETTINGS
# These stay here rather than in settings.tcl, which every released stage
# hashes, so that the spare base leaves releases 1.1 and 1.2 up to date.
set spare_rows {14.0 42.0 68.0 90.0 110.0}      ;# um, cluster rows from south to north
set spare_row_starts {10.0 23.0}                ;# um, first column of even and odd rows
set spare_pitch 26.0                            ;# um between clusters along a row
# Placed in this order: the largest cells nearest the grid point, and the
# tie cells among the gates that they tie.
set spare_mix {
  sdfh  SDFHx1_ASAP7_75t_L  2
  xnor2 XNOR2x1_ASAP7_75t_L 2
  ao22  AO22x1_ASAP7_75t_L  2
  tielo TIELOx1_ASAP7_75t_L 5
  nand2 NAND2x1_ASAP7_75t_L 3
  nor2  NOR2x1_ASAP7_75t_L  3
  inv   INVx1_ASAP7_75t_L   3
  tiehi TIEHIx1_ASAP7_75t_L 1
}
set spare_tie_fanout 8
set spare_notch_keepout 5.0                     ;# um from both notch edges
set spare_strap_clearance 0.1                   ;# um beside each M5 strap
set spare_search 12.0                           ;# um around the grid point

# DESIGN
read_libraries
read_db $::env(CFAR_SPARE_START)
set ::clock_tree_built 1
read_sdc $::env(CFAR_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The router follows the edits from here on, and routes only the new nets.
set keepout [add_notch_clearance]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -start_incremental
remove_fillers

set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
puts "SPARE: [dict size $start_cells] cells in release 1.2's layout without fill"

# FREE SITES
find_free_sites
puts "SPARE: [find_strap_zones] M5 strap pieces kept clear"

# GRID
# Cluster rows sit a quarter of a band from its edges (the hub's in its
# middle), and each row is half a pitch off its neighbours. A point outside the
# rows (over the column macros) is dropped.
set points {}
set die_x [um [[$block getDieArea] xMax]]
for {set row 0} {$row < [llength $spare_rows]} {incr row} {
  set y [lindex $spare_rows $row]
  for {set x [lindex $spare_row_starts [expr {$row % 2}]]} {$x < $die_x} {set x [expr {$x + $spare_pitch}]} {
    if {[row_at [dbu $x] [dbu $y]] ne ""} {
      lappend points [list $x $y]
    }
  }
}
puts "SPARE: [llength $points] clusters"

# PLACEMENT
set spares [place_spares $points]
puts "SPARE: [llength $spares] spare cells placed"

# TIES
# Every input is tied low. The TIEHI stays open, as in the released base.
set tie_loads [tie_spares $spares 0]
puts "SPARE: [dict size $tie_loads] tie nets, at most [tcl::mathfunc::max {*}[dict values $tie_loads]] loads each"

# LIST AND REACH
# The list gives each spare's centre. Released cells do not move, so the reach
# is measured against release 1.2's own DEF before anything is routed.
file mkdir $report_dir
set list_path $report_dir/spares.csv
set list_file [open $list_path w]
puts $list_file "name,type,cluster,x,y,master,orient,tie_loads"
foreach entry $spares {
  lassign $entry inst type id
  set name [$inst getName]
  lassign [inst_center $inst] x y
  set loads [expr {[dict exists $tie_loads $name] ? [dict get $tie_loads $name] : ""}]
  puts $list_file [format "%s,%s,%s,%.3f,%.3f,%s,%s,%s" $name $type $id [um $x] [um $y] \
    [[$inst getMaster] getName] [$inst getOrient] $loads]
}
close $list_file

check_placement -verbose
exec python3 [file join [file dirname [info script]] .. scripts spare_report.py] \
  [file rootname $::env(CFAR_SPARE_START)].def --spares $list_path --report $report_dir/spares.rpt >@ stdout 2>@ stderr

# ROUTING
# Only the tie nets are new. The detailed router keeps every other wire, but
# may move a neighbour's to make room.
global_route -end_incremental -congestion_report_file $report_dir/4_eco_congestion.rpt

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $report_dir/4_route_drc.rpt
check_routed_wires $report_dir/4_eco_drc.rpt

foreach obstruction $keepout {
  odb::dbObstruction_destroy $obstruction
}

# Every released cell keeps its place, orientation and master.
set moved {}
set removed 0
dict for {name entry} $start_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr removed
  } elseif {[list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]] ne $entry} {
    lappend moved $name
  }
}
set added [expr {[llength [$block getInsts]] - [dict size $start_cells] + $removed}]
puts "SPARE: $added cells added, $removed removed, [llength $moved] moved or changed"
if {$removed || [llength $moved]} {
  error "SPARE: released cells changed: [lrange $moved 0 9]"
}

set extraction [list -ext_model_file $platform_dir/rcx_patterns.rules]
extract_for_timing {*}$extraction
write_stage 4_eco
report_stage_timing 4_eco
