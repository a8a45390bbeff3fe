# The platform ships Verilog models of the RVT cells alone. Each model is written out again under the LVT and
# SLVT names, which share its function, and each primitive once, because the kit repeats them in every file.
set model_dir $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell
set output_file [lindex $argv 0]

set output [open $output_file w]
puts $output "`timescale 1ns/10ps"
set primitives [dict create]
set module_count 0

foreach path [lsort [glob $model_dir/asap7sc7p5t_*_RVT_*.v $model_dir/empty.v]] {
  set source [open $path r]
  set text [read $source]
  close $source

  set block {}
  foreach line [split $text \n] {
    if {[regexp {^(primitive|module)\s+(\w+)} $line -> kind name]} {
      set block {}
    }
    append block $line \n
    if {[regexp {^endprimitive} $line] && ![dict exists $primitives $name]} {
      dict set primitives $name 1
      puts -nonewline $output $block
    }

    # One copy a threshold flavour
    if {[regexp {^endmodule} $line] && [string match *_ASAP7_75t_R $name]} {
      foreach flavour {L SL} {
        puts -nonewline $output [regsub -all {_ASAP7_75t_R\M} $block _ASAP7_75t_$flavour]
        incr module_count
      }
    }
  }
}

close $output
puts "cell models: $module_count modules and [dict size $primitives] primitives in $output_file"
