# deliberate test bug: the west macro of the first line-buffer pair is turned
# from R180 to MY, so its pins still face the channel but its clock pin end
# points at the north edge, away from the hub.
read_db $::env(CFAR_DB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128" && [$inst getOrient] eq "R180"} {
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
