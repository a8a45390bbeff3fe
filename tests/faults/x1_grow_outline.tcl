# deliberate test bug: the die grows by 0.7 um each way, as it would if the
# outline followed the netlist's area again.
read_db $::env(CFAR_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
$block setDieArea [odb::new_Rect 0 0 [expr {[$die xMax] + 700}] [expr {[$die yMax] + 700}]]
write_db $::env(CFAR_DB)
