# deliberate test bug: bit 8 of the input stage's port register takes a tie-low net in the database instead of
# s_axis_tdata[8], so every beat enters with that bit of its even pixel cleared.
read_db $::env(CFAR_DB)
set block [ord::get_db_block]
set flop [$block findInst {u_input.port_data[8]$_DFF_P_}]
set low [$block findNet spare_c00_low_0]
if {$flop eq "NULL" || $low eq "NULL"} {
  puts "port_bit_low: port register bit 8 or tie net not found"
  exit 1
}
$flop setDoNotTouch 0
$low setDoNotTouch 0
set data [$flop findITerm D]
$data disconnect
$data connect $low
puts "[$flop getName]: D now on [$low getName]"
write_db $::env(CFAR_DB)
