# deliberate test bug: the four column macros move up by ten rows, which
# leaves the hub below the line buffer under its planned height.
read_db $::env(CFAR_DB)
set block [ord::get_db_block]
set rise [expr {10 * 270}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set x [[$inst getBBox] xMin]
    set y [[$inst getBBox] yMin]
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + $rise}]
    $inst setPlacementStatus FIRM
  }
}
write_db $::env(CFAR_DB)
