# deliberate test bug: one spare NAND2 loses its fixed status, so the placer
# could move it in a later run.
read_db $::env(CFAR_DB)
[[ord::get_db_block] findInst spare_c10_nand2_1] setPlacementStatus PLACED
write_db $::env(CFAR_DB)
