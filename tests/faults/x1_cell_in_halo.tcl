# deliberate test bug: one logic cell is moved to sit half a micron below the
# lower edge of a line-buffer macro, inside its halo.
read_db $::env(CFAR_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set top [expr {[$box yMin] - $dbu / 2}]
    break
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && ![string match spare_* [$inst getName]]} {
    $inst setLocation $x [expr {$top - [$master getHeight]}]
    break
  }
}
write_db $::env(CFAR_DB)
