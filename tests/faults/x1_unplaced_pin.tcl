# deliberate test bug: the scan_en port loses its pin shape.
read_db $::env(CFAR_DB)
foreach bpin [[[ord::get_db_block] findBTerm scan_en] getBPins] {
  odb::dbBPin_destroy $bpin
}
write_db $::env(CFAR_DB)
