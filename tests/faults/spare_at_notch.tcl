# deliberate test bug: one spare inverter is moved to 3 um west of the notch
# and 3 um below it, inside the spares' keep-out but outside the notch.
read_db $::env(CFAR_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    set notch_x [$box xMin]
    set notch_y [$box yMin]
  }
}
set spare [$block findInst spare_c00_inv_0]
set master [$spare getMaster]
$spare setPlacementStatus PLACED
$spare setLocation [expr {$notch_x - 3 * $dbu - [$master getWidth]}] [expr {$notch_y - 3 * $dbu - [$master getHeight]}]
$spare setPlacementStatus FIRM
write_db $::env(CFAR_DB)
