# deliberate test bug: the notch loses its placement blockage, so nothing keeps
# the placer out of the clustering block's corner.
read_db $::env(CFAR_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    odb::dbBlockage_destroy $blockage
  }
}
write_db $::env(CFAR_DB)
