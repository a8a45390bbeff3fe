# deliberate test bug: one line-buffer macro is turned on its side (R90) in
# the placed database, which the floorplan check must refuse.
read_db $::env(CFAR_DB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    break
  }
}
write_db $::env(CFAR_DB)
