# deliberate test bug: one signal net gains an M4 segment whose east end stops
# 0.05 um from the east edge, inside the 0.072 um clearance that the abutting
# clustering block needs, and a quarter of the way up, away from the output pins.
read_db $::env(CFAR_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set layer [[ord::get_db_tech] findLayer M4]
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" && ![$net isSpecial]} {
    break
  }
}
set grid [$block findTrackGrid $layer]
set y [lsearch -inline -integer -sorted -bisect [$grid getGridY] [expr {[$die yMax] / 4}]]
set east [expr {[$die xMax] - round(0.05 * $dbu) - [$layer getWidth] / 2}]
set encoder [odb::dbWireEncoder]
$encoder append [$net getWire]
$encoder newPath $layer ROUTED
$encoder addPoint [expr {$east - 2 * $dbu}] $y
$encoder addPoint $east $y
$encoder end
puts "M4 segment of [$net getName] at y = [expr {$y / double($dbu)}] um, ending [expr {([$die xMax] - $east - [$layer getWidth] / 2) / double($dbu)}] um from the east edge"
write_db $::env(CFAR_DB)
