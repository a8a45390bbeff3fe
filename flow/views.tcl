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
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing

# CLOCK PIN SLEW
# Sign-off holds every register and macro clock pin to the limit at typical,
# so each corner's session reports the SRAM pins by name and the worst of the
# registers.
file mkdir $report_dir
set report [open $report_dir/views_${corner}_clock_slew.rpt w]
set worst 0.0
set worst_pin ""
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {[string match fakeram* [[[[sta::sta_to_db_pin $pin] getInst] getMaster] getName]]} {
    puts $report [format "%-52s %7.1f ps" [get_full_name $pin] $slew]
  } elseif {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
puts $report [format "worst register clock pin %s %.1f ps" $worst_pin $worst]
close $report

# VIEWS
write_timing_model $views_dir/cfar_$corner.lib

if {$corner eq "tt"} {
  write_spef $views_dir/cfar.spef
  write_verilog $views_dir/cfar.v
  write_sdc $views_dir/cfar.sdc
  write_abstract_lef $views_dir/cfar.lef
}
