# deliberate test bug: the tap cells of the row beside the lower edge of the
# first macro are removed, as for a row too short for the tap rule.
read_db $::env(CFAR_DB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set y [[$inst getBBox] yMin]
    break
  }
}
set row_y ""
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $y && [$box yMax] >= $y - 2000} {
    set row_y [$box yMin]
  }
}
if {$row_y eq ""} {
  puts "no row below the first macro"
  exit 1
}
set removed 0
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]] && [lindex [$inst getLocation] 1] == $row_y} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "removed $removed tap cells from the row at y = [expr {$row_y / 1000.0}] um"
write_db $::env(CFAR_DB)
