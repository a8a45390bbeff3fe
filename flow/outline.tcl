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
source [file join [file dirname [info script]] drive.tcl]
hold_full_drive

# OUTLINE
lassign $die_size die_x1 die_y1
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$die_x1 - $core_margin}]
set core_y1 [expr {$die_y1 - $core_margin}]
initialize_floorplan -die_area "0 0 $die_x1 $die_y1" \
  -core_area "$core_x0 $core_y0 $core_x1 $core_y1" -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
if {[$core xMin] != round($core_x0 * $dbu) || [$core yMin] != round($core_y0 * $dbu)
    || [$core xMax] != round($core_x1 * $dbu) || [$core yMax] != round($core_y1 * $dbu)} {
  error "Floorplan: the core does not fill whole sites and rows inside the fixed die"
}
