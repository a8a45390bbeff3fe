# deliberate test bug: the special wiring of VSS that holds its M9 straps is
# removed, so the ground mesh no longer reaches the supply pins' layer.
read_db $::env(CFAR_DB)
set block [ord::get_db_block]
set removed 0
foreach swire [[$block findNet VSS] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
      odb::dbSWire_destroy $swire
      incr removed
      break
    }
  }
}
puts "removed $removed special wires of VSS"
write_db $::env(CFAR_DB)
