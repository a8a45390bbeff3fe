# deliberate test bug: 12,000 unplaced BUFx24 cells join the database, about
# 5,300 um2, which takes the utilization over the L past its limit.
read_db $::env(CFAR_DB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
for {set i 0} {$i < 12000} {incr i} {
  odb::dbInst_create $block $master fault_extra_$i
}
write_db $::env(CFAR_DB)
