# deliberate test bug: the clock gate of the input stage's port register is held open in the database, so the
# register takes the pins in every cycle and loses a beat that waits there through a stall.
read_db $::env(CFAR_DB)
set block [ord::get_db_block]
set gate [$block findInst u_input.u_gate_port.u_cell]
set high [$block findNet spare_c00_high]
if {$gate eq "NULL" || $high eq "NULL"} {
  puts "port_gate_open: clock gate or tie net not found"
  exit 1
}
$gate setDoNotTouch 0
$high setDoNotTouch 0
set enable [$gate findITerm ENA]
$enable disconnect
$enable connect $high
puts "[$gate getName]: ENA now on [$high getName]"
write_db $::env(CFAR_DB)
