source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] scan.tcl]
set_thread_count $threads

# DESIGN
read_libraries
read_db $build_dir/1_floorplan.odb
read_sdc $::env(CFAR_SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN CHAINS
stitch_scan_chains

# PORT BUFFERS
# Each switching port gets its own buffer, so the neighbour sees one known pin
# and the block's logic sees one known driver.
buffer_ports -inputs -outputs

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design

# The port buffers keep their size and place from here on. Setup repair would
# otherwise take out a buffer whose port shares its driver with logic, as it
# did at a scan output that ends a chain inside a lane.
set port_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set_dont_touch [get_cells [[$iterm getInst] getName]]
      incr port_buffers
    }
  }
}
puts "Port buffers held: $port_buffers"

# LEGALIZATION
detailed_placement
optimize_mirroring

# Legalization can stretch a net of a fractional-drive cell past its slew limit, which repair before it no longer
# sees. Where a level sets repair_after_legalization, such nets are repaired once more and the new buffers placed.
if {[info exists ::repair_after_legalization] && $::repair_after_legalization} {
  estimate_parasitics -placement
  repair_design
  detailed_placement
  optimize_mirroring
}
check_placement -verbose

estimate_parasitics -placement
write_stage 2_place
report_stage_timing 2_place
report_design_area
