# deliberate test bug: the m_axis_tvalid pin moves from the east edge to the
# west edge, among the input stream pins.
read_db $::env(CFAR_DB)
set block [ord::get_db_block]
set bpin [lindex [[$block findBTerm m_axis_tvalid] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
set height [$box getDY]
set y [$box yMin]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create [$block findBTerm m_axis_tvalid]]
odb::dbBox_create $bpin $layer 0 $y $width [expr {$y + $height}]
$bpin setPlacementStatus PLACED
write_db $::env(CFAR_DB)
