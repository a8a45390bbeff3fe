# deliberate test bug: one line-buffer macro moves half a site to the east,
# off the placement grid.
read_db $::env(CFAR_DB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set x [[$inst getBBox] xMin]
    set y [[$inst getBBox] yMin]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 27}] $y
    $inst setPlacementStatus FIRM
    break
  }
}
write_db $::env(CFAR_DB)
