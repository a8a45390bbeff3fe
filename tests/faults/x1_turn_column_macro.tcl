# deliberate test bug: the east macro of the first column pair is mirrored
# (R0 to MY), so its pin edge faces away from the channel and its partner.
read_db $::env(CFAR_DB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64" && [$inst getOrient] eq "R0"} {
    set x [[$inst getBBox] xMin]
    set y [[$inst getBBox] yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    break
  }
}
write_db $::env(CFAR_DB)
