set design $::env(CFAR_DB)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set slvt_limit 0.25

# DESIGN
if {[string match *.odb $design]} {
  read_db $design
} else {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL SRAM} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/fakeram_256x128.lef
  read_lef $platform_dir/lef/fakeram7_128x64.lef
  if {[string match *.def $design]} {
    read_def $design
  } else {
    read_verilog $design
    link_design cfar
  }
}

# CELLS BY FLAVOUR
# Taps, fillers and decaps are left out because they carry no logic, and the final layout would otherwise
# dilute the share with fill.
set count [dict create R 0 L 0 SL 0 SRAM 0 other 0]
set logic_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  incr logic_cells
  if {[regexp {_ASAP7_75t_(R|L|SL|SRAM)$} [$master getName] -> flavour]} {
    dict incr count $flavour
  } else {
    dict incr count other
  }
}

puts [format "%-8s %8s %8s" flavour cells share]
dict for {flavour cells} $count {
  puts [format "%-8s %8d %7.2f%%" $flavour $cells [expr {100.0 * $cells / max($logic_cells, 1)}]]
}
puts [format "%-8s %8d" total $logic_cells]

# LIMIT
set share [expr {double([dict get $count SL]) / max($logic_cells, 1)}]
if {$logic_cells == 0} {
  puts "VT SHARE FAIL: no standard cells in $design"
  exit 1
}
if {$share > $slvt_limit} {
  puts [format "VT SHARE FAIL: SLVT is %.2f%% of cells, above the limit of %.0f%%" [expr {100 * $share}] \
    [expr {100 * $slvt_limit}]]
  exit 1
}
puts [format "VT SHARE PASS: SLVT is %.2f%% of cells, within %.0f%%" [expr {100 * $share}] [expr {100 * $slvt_limit}]]
