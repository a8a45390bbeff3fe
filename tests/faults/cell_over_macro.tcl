# deliberate test bug: one logic cell is moved onto the middle of the first
# macro of the database.
read_db $::env(CFAR_DB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    break
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && ![string match spare_* [$inst getName]]} {
    $inst setLocation $x $y
    puts "moved [$inst getName] onto the macro at ([expr {$x / 1000.0}], [expr {$y / 1000.0}])"
    break
  }
}
write_db $::env(CFAR_DB)
