source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads
set views_dir $build_dir/views
file mkdir $views_dir

# LIBRARIES
# One corner a session, because a session with several corners gives every view the slow clock-to-output.
set code $::env(CFAR_CORNER)
set corner [string tolower $code]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${code}_nldm_2*]] 0]
  }
}
foreach lib $macro_libs {
  read_liberty $lib
}

# DESIGN
read_db $build_dir/5_final.odb
set ::clock_tree_built 1
set ::cfar_views 1
read_sdc $::env(CFAR_SDC)
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

# VIEWS
write_timing_model $views_dir/cfar_$corner.lib

if {$corner eq "tt"} {
  write_spef $views_dir/cfar.spef
  write_verilog $views_dir/cfar.v
  write_sdc $views_dir/cfar.sdc
  write_abstract_lef $views_dir/cfar.lef
}
