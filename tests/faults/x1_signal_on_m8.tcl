# deliberate test bug: the wiring of one signal net is replaced by a single
# segment on M8, a layer that only the power grid may use.
read_db $::env(CFAR_DB)
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M8]
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" && ![$net isSpecial]} {
    break
  }
}
set box [[lindex [$net getITerms] 0] getBBox]
set x [expr {([$box xMin] + [$box xMax]) / 2}]
set y [expr {([$box yMin] + [$box yMax]) / 2}]
odb::dbWire_destroy [$net getWire]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath $layer ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + 2000}] $y
$encoder end
write_db $::env(CFAR_DB)
