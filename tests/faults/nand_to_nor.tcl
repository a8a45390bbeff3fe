# deliberate test bug: the first NAND2 of the logic becomes a NOR2 of the same
# size in the database, which changes the function of its fan-out.
read_db $::env(CFAR_DB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]] || ![regexp {^NAND2(x\w+_ASAP7_75t_\w+)$} $name -> size]} {
    continue
  }
  set master [[ord::get_db] findMaster NOR2$size]
  if {$master ne "NULL"} {
    $inst setDoNotTouch 0
    $inst swapMaster $master
    puts "[$inst getName]: $name became [$master getName]"
    break
  }
}
write_db $::env(CFAR_DB)
