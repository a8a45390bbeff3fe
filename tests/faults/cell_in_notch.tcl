# deliberate test bug: one logic cell is moved into the middle of the notch,
# where the clustering block sits.
read_db $::env(CFAR_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && ![string match spare_* [$inst getName]]} {
    $inst setLocation $x $y
    puts "moved [$inst getName] into the notch"
    break
  }
}
write_db $::env(CFAR_DB)
