source [file join [file dirname [info script]] settings.tcl]
source $::env(CFAR_PNR_HOOKS)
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
# The constraints are read after extraction, so that the register that the port budgets count from is chosen on
# extracted wires, as sign-off chooses it.
read_db $build_dir/5_final.odb
set ::clock_tree_built 1
set ::cfar_views 1
source $platform_dir/setRC.tcl
extract_for_timing -ext_model_file $platform_dir/rcx_patterns.rules
read_sdc $::env(CFAR_SDC)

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

# OUTPUT ARRIVALS
# Earliest and latest arrival at each output from its clock's edge at the clock pin, derates included. The Liberty
# check holds the views' clock-to-output arcs to them. The path of least slack need not be the earliest or latest
# one, because the common clock path that each launch shares with the budgets' reference register differs, so every
# path to the port is read.
set report [open $report_dir/views_${corner}_outputs.rpt w]
puts $report "# port clock early_ps late_ps"
foreach port [get_ports -filter "direction == output" *] {
  foreach clock {clk hclk} {
    set arrivals {}
    foreach delay {min max} {
      set times {}
      foreach path [find_timing_paths -from [get_clocks $clock] -to $port -path_delay $delay -group_path_count 1000 \
                      -endpoint_path_count 1000] {
        lappend times [get_property [lindex [get_property $path points] end] arrival]
      }
      if {[llength $times]} {
        lappend arrivals [tcl::mathfunc::$delay {*}$times]
      }
    }
    if {[llength $arrivals] == 2} {
      puts $report [format "%s %s %.2f %.2f" [get_full_name $port] $clock {*}$arrivals]
    }
  }
}
close $report

# LIBERTY
write_timing_model $views_dir/${top_module}_$corner.lib

# A timing model carries only the earliest and latest clock insertion, while the port budgets count from the
# register nearest the mean arrival. Its early and late arrival go into the clock pins as two attributes of our own.
# The writer's first line names the tool and its build, so it gives way to one that names the make target.
set make_target [expr {[info exists ::env(CFAR_VIEWS_TARGET)] ? $::env(CFAR_VIEWS_TARGET) : "views"}]
set liberty $views_dir/${top_module}_$corner.lib
set source [open $liberty]
set text [read $source]
close $source
if {![regsub {^/\*[^\n]*\*/\n} $text "/* Written by make $make_target from the final layout. */\n" text]} {
  error "views: no header line in [file tail $liberty]"
}
set insertions [list "\n  define (" "  define (reference_arrival_early, pin, float);\n  define (reference_arrival_late, pin, float);"]
foreach clock {clk hclk} {
  set pin [lindex [at_mean_arrival $clock] end]
  set early [format %.2f [get_property $pin arrival_min_rise]]
  set late [format %.2f [get_property $pin arrival_max_rise]]
  lappend insertions "\n    pin(\"$clock\") \{" "      reference_arrival_early : $early;\n      reference_arrival_late : $late;"
  puts "$clock reference [get_full_name $pin] early $early late $late ps"
}
foreach {anchor addition} $insertions {
  set at [string first $anchor $text]
  if {$at < 0} {
    error "views: no [string trim $anchor] in [file tail $liberty]"
  }
  set at [string first "\n" $text [expr {$at + 1}]]
  set text [string replace $text $at $at "\n$addition\n"]
}
set target [open $liberty w]
puts -nonewline $target $text
close $target

# NETLIST, ABSTRACT AND PARASITICS
# These are the same at every corner and are written in the typical session.
if {$corner eq "tt"} {
  write_verilog $views_dir/$top_module.v
  write_sdc $views_dir/$top_module.sdc

  # The notch carries routing obstructions on every layer, and the abstract writer would copy them into OBS.
  # They are removed in this session only, because the notch is the clustering block's area.
  # finish_abstract.py then clips OBS to the L and opens each pin's way to its edge.
  # A rectangular outline has no notch, and every obstruction that it holds stays in OBS.
  set block [ord::get_db_block]
  set die [$block getDieArea]
  if {![info exists ::env(CFAR_OUTLINE)] || $::env(CFAR_OUTLINE) ne "rectangle"} {
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
        odb::dbObstruction_destroy $obstruction
      }
    }
  } else {
    puts "views: rectangular outline, [llength [$block getObstructions]] obstructions kept"
  }
  write_abstract_lef $views_dir/$top_module.lef

  # The timing views come from an extraction that folds each coupling into ground capacitance. The SPEF is
  # extracted again with the couplings kept, so that the top can analyse crosstalk. Each net's total is the same.
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $views_dir/$top_module.spef
}
