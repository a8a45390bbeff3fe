# deliberate test bug: 8,000 unplaced BUFx24 cells join the database, about
# 3,500 um2, which takes the placed utilization past its limit.
read_db $::env(CFAR_DB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
for {set i 0} {$i < 8000} {incr i} {
  odb::dbInst_create $block $master fault_extra_$i
}
write_db $::env(CFAR_DB)
