# deliberate test bug: the TIEHI of spare cluster c05 is cut from its net, as
# in a base layout that leaves the tie cell without a load.
read_db $::env(CFAR_DB)
set tie [[ord::get_db_block] findInst spare_c05_tiehi_0]
set net [[$tie findITerm H] getNet]
$tie setDoNotTouch 0
$net setDoNotTouch 0
[$tie findITerm H] disconnect
$tie setDoNotTouch 1
write_db $::env(CFAR_DB)
