# deliberate test bug: the tap cells of the row beside the lower edge of the
# first column macro are removed, as for a row too short for the tap rule.
read_db $::env(CFAR_DB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set y [[$inst getBBox] yMin]
    break
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $y && [$box yMax] >= $y - 2000} {
    set row_y [$box yMin]
  }
}
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]] && [lindex [$inst getLocation] 1] == $row_y} {
    odb::dbInst_destroy $inst
  }
}
write_db $::env(CFAR_DB)
