# deliberate test bug: a hard placement blockage takes the northeast corner,
# as the released notch did, which the rectangle must not have.
read_db $::env(CFAR_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
odb::dbBlockage_create $block [expr {[$die xMax] * 3 / 5}] [expr {[$die yMax] * 11 / 20}] [$die xMax] [$die yMax]
write_db $::env(CFAR_DB)
